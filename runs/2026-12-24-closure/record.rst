Closure pass of 2026-12-24
==========================

Both levels were rebuilt from an empty build folder on a new machine. The tile came out identical
to release 1.0 (same slack to the last digit). The top was rebuilt from synthesis with a new
floorplan for the feeder band, and its last stages were changed and rerun while the pass went
on. The figures below come from the build of commit 6b14933. The top's sign-off run
(``signoff run signoff/clutter_gen.toml -j 8 --record``) and ``make signoff`` were run on that
build. Figures of the build of 0f292e7, one commit earlier, are named as such.

Time
----

==========================================  ========
Step, 15 cores                              Took
==========================================  ========
tile, synthesis to GDS                      17 min
tile sign-off                               5 min
tile timing views (with the clock file)     6 min
top, synthesis to placement                 3 min
top clock tree                              9 min
top routing                                 16 min
top repair round                            9 min
top fix stage                               26 min
top margin stage                            5 min
top final database and GDS                  4 min
top sign-off at 0f292e7 (``--record``)      25 min
``make signoff`` at 0f292e7                 11 min
margin stage again, final and GDS           7 min
top sign-off (``-j 8 --record``)            28 min
``make signoff``                            34 min
==========================================  ========

``make signoff`` at 0f292e7 rebuilt nothing, reported both sign-off runs as passed and ran the
hand-off and the own checks side by side. At 6b14933 only the margin stage and what follows were
rerun. ``make signoff`` there rebuilt no database but ran both sign-off runs again, since its rules
compare dates and the checkout was newer than their reports (tile SIGNOFF PASS with 29 checks, top
SIGNOFF PASS with 31, its record check passing against the new record), and then the hand-off and
the own checks.

Feeder band utilization
-----------------------

The feeder band filled 66.8% of its rows after routing in release 1.0, against a ceiling of
66.7% (the plan's 52% plus the placement tolerance of 6 points, with 15% of growth). The
floorplan sized each band from the cells that synthesis gives it, while the routing stage later
puts an antenna diode beside every tile input that no facing tile drives, beside every gate that a
tile drives and beside every driven SRAM input (712 tile and 672 SRAM diodes in release 1.0). Those
beside the tile south edges and SRAM row 1 land in the feeder band.

The floorplan now counts these diodes into the band that will hold them. It finds 786 for the
feeder band and 358 for the memory band (5.44 um² each), which gives the feeder band a 44th row::

    Antenna diodes: feeder 786, memory 358, strips 222, 5.44 um2 each
    Feeder band: 215.46 um (166.32 of logic and diodes at 52%), memory band: 173.88 um (90.72 of logic and diodes)
    Die: 2375.04 x 2097.90 um, core 2359.68 x 2090.34 um

One more row would have taken the die to 5,000,551 um², over its outline of 5,000,000. The north
and south margins hold no pins, so they were cut from 7.56 um to one row (3.78 um), and the die
shrank to 4,982,597 um².

==============  ==================  ==================
band            release 1.0         this pass
==============  ==================  ==================
feeder band     66.8% of 43 rows    65.2% of 44 rows
memory band     64.0%               64.0%
top placement   not recorded        54.3% and 53.8%
die             2375.04 x 2101.68   2375.04 x 2097.90
==============  ==================  ==================

The fix stage
-------------

The first build of the top stopped in its fix stage::

    [ERROR DRT-0073] No access point for u_rxpattern/antenna_buffer_fix_2_27677/A (sg13g2_buf_8).
    Error: fix.tcl, 339 DRT-0073

Three weaknesses led there. The second electrical round ran only because antenna diodes of the
first round's reroute had taken ``u_feeder2/read_enable`` to 14 loads, and sign-off counts a diode
as capacitance but not as fanout (its own note in the electrical check). In that round
``repair_design`` had only wire load models (``EST-0027``) and buffered 37 nets for load misses
that the extracted wires did not have. The reroute then needed antenna buffers, and one of them was
legalized where the router found no access to its input. The fix stage now

* counts fanout as sign-off does, without antenna diodes,
* runs ``repair_design`` only when the extraction shows a slew or load miss,
* renames the nets of new fanout buffers apart from their cells inside the stage,
* gives a buffer without an access point the next size and routes again, and
* works under its own name, so a stage that stops leaves no ``5_fix.odb`` behind.

The second build, with these changes but the fanout count, finished. Its second electrical round
split four nets, and the reroute's diodes then took ``u_feeder2/patch[3]`` to 9 loads, one of them
a diode, so the flow ended with one fanout miss that sign-off does not count. Sign-off passed that
database but for its record check. After the fanout count was changed, a third build stopped with
``can't read "b"``, because its script was changed on disk while it ran (OpenROAD reads a script
as it goes). That is not a fault of the flow. The fourth build, which also sets the SRAM leads
against both levels (below), finished with one electrical round and no slew, load or fanout miss.

The sign-off run of the fourth build then read ``u_record0/u_macro/A_DOUT[42]`` at
64.22 fF against its limit of 64, where the fix stage's extraction had it at 64.0. A new margin
stage reads the fix stage's extraction with 3% more capacitance and puts a buffer at every driver
that then shows over its limit. It found that pin alone::

    Drivers within 3% of their load limit: 1
    Load buffer on u_record0/u_macro/A_DOUT[42]

Extracting again inside that stage left wires that the router could not read
(``DRT-1010 Unsupported non-orthogonal wire``), so the stage reads the fix stage's extraction.

SRAM clock lead
---------------

The plan puts each SRAM clock pin 0.3 ns ahead of the mean of the registers of both levels. The
fix stage trimmed it against the top's registers only, and the tile registers sit later. The tile
view states the earliest and latest clock tree path (1.307 and 1.464 ns at slow), while the
registers' mean lies at 1.429 ns after the tile pin, 0.043 ns above their middle. The tile views'
session now writes that mean into ``clutter_tile_slow_clock.txt``, and the fix stage counts each
tile's 1,745 registers at it. In the fix log::

    Register mean 2.661 ns on both levels, 2.630 on the top

On the build of 0f292e7 the flat check read nine of the ten leads between 0.290 and 0.309 ns.
``u_gain3`` stayed at 0.362 ns, because its chain was at its slowest size and the fix stage only
resizes. The margin stage now gives a pin that is still more than 20 ps early one more buffer in
its chain, which the trim then sizes::

    u_gain3/u_macro: lead 0.349 ns, 0.307 with one more buffer
    SRAM clock pins given one more buffer: 1, register mean 2.631 ns on both levels

The flat check then reads all ten leads between 0.290 and 0.312 ns, and the skew over every sink
falls from 0.665 to 0.618 ns, since u_gain3's pin was the earliest sink. Release 1.0 read 0.280 to
0.350 ns and 0.671 ns.

Verdicts
--------

==============  ============================================================
level           ``signoff run`` (1.6d)
==============  ============================================================
clutter_tile    SIGNOFF PASS, 29 checks, in this pass's ``make signoff``
clutter_gen     SIGNOFF PASS, 30 checks (``--record``; the record check is
                not applicable in a run that writes the record)
==============  ============================================================

::

    SIGNOFF PASS clutter_gen: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC found no violation (862 rules, 23 minutes), and LVS passed. The worst slew is
0.404 ns at ``u_gain0/u_macro/A_WEN`` against 0.595, and the worst output load 60.82 fF at
``u_record0/u_macro/A_DOUT[37]`` against 64 (63.27 fF on the build of 0f292e7, which the margin
stage did not flag, so the flow's extraction read that net about 2% lower than sign-off's). No
pin is over a fanout of 8, power is 146.0 mW on the workload at typical, and the static drop is
0.158% on VDD and 0.155% on VSS.

The sign-off run of the fourth build before the margin stage failed its electrical check on that
load alone (17 of 19 items) and was stopped there. The run on the second build ended
``SIGNOFF FAIL ... failed: record``, because its figures differed from the record.

Timing by level, mode and corner
--------------------------------

Sign-off figures in ns. The tile's are those of its sign-off run in this pass, equal to release 1.0.

==============  ======  ======  ======  ======  ======  ======
level, mode     setup                   hold
--------------  ----------------------  ----------------------
                slow    typ     fast    slow    typ     fast
==============  ======  ======  ======  ======  ======  ======
tile, func      +1.149  +2.715  +3.283  +0.402  +0.248  +0.040
tile, shift     +6.822  +7.510  +7.891  +0.402  +0.248  +0.040
top, func       +0.152  +1.806  +2.497  +0.143  +0.096  +0.065
top, shift      +0.641  +1.960  +2.682  +0.143  +0.096  +0.065
==============  ======  ======  ======  ======  ======  ======

Worst paths (func), from sign-off's reports::

    tile setup, slow:
        1.1489  g_lane[2].u_lane.gain_reg[2]$_DFF_P_ -> g_lane[0].u_lane.u_imaginary.low_partial_reg[17]$_DFF_P_
        1.2030  g_lane[2].u_lane.gain_reg[3]$_DFF_P_ -> g_lane[0].u_lane.u_real.low_partial_reg[17]$_DFF_P_
        1.2632  g_lane[2].u_lane.gain_reg[12]$_DFF_P_ -> g_lane[2].u_lane.u_imaginary.high_partial_reg[18]$_DFF_P_
    tile hold, fast:
        0.0404  feed_record[31] -> feed_record_reg[31]$_DFF_P_
        0.0571  feed_record[34] -> feed_record_reg[34]$_DFF_P_
        0.0582  feed_record[14] -> feed_record_reg[14]$_DFF_P_
    top setup, slow:
        0.1515  u_sequencer.pass_owns$_SDFFE_PN0P_ -> u_gain_pass.gain_address[5]$_SDFFE_PP0P_
        0.1566  u_sequencer.pass_owns$_SDFFE_PN0P_ -> u_gain_pass.gain_address[7]$_SDFFE_PP0P_
        0.1627  u_gain_pass.tx_partial[4]$_DFF_P_ -> u_gain_pass.inner[15]$_DFF_P_
    top hold, fast:
        0.0645  u_record1/u_port.mem_data[21]$_SDFF_PP0_ -> u_record1/u_macro
        0.0645  u_record1/u_port.mem_data[32]$_SDFF_PP0_ -> u_record1/u_macro
        0.0671  u_record1/u_port.mem_data[26]$_SDFF_PP0_ -> u_record1/u_macro

The worst setup path in ``shift`` is ``rst_n`` to ``load_ready`` at +0.641 ns, which the reset's
``set_max_delay`` of 8.51 ns bounds.

Own checks
----------

``make signoff`` on the build of 6b14933::

    PASS handoff
    PASS scan_shift
    PASS four_state
    PASS flat_timing
    FAIL clock_sinks (log: build/signoff_all/clock_sinks.log)
    PASS antenna_strict
    PASS own_checks
    11 passed, 1 failed

================  ======================================================================
check             result
================  ======================================================================
flat_timing       PASS in func and shift. Least hold at fast between tiles 0.490 ns,
                  feeders to tiles 0.373 ns, tile 3 to the top 0.234 ns
clock_sinks       FAIL on the tile's port registers only (-0.059 to +0.023 ns from
                  their tile's mean against 0.050). Skew 0.618 ns (0.7), insertion
                  2.833 ns (5.1), tile pin spread 0.004 ns (0.050) and SRAM lead
                  0.290 to 0.312 ns (0.30 +- 0.05) pass
scan_shift        PASS, tile chains 436/437/436/436/35 and top chains
                  2519/2523/2519/2518/203 flops, 0 mismatches
four_state        PASS, no control output unknown after both resets held 160 ns
antenna_strict    PASS, no gate polygon flagged
own checks        5 of 5. Pins (666 pairs), channels (19.68 um), hold buffers (tile
                  4.45%, top 2.72%), area (tile 56.6%, feeder band 65.2%, memory band
                  64.0%) and drop (0.403% of 3%)
hand-off          PASS, 32 files, every view loaded and each corner's slack equal to
                  sign-off's
================  ======================================================================

Before and after
----------------

==========================  =========================  =========================
item                        release 1.0                this pass
==========================  =========================  =========================
top setup, slow (func)      +0.102 ns                  +0.152 ns
top hold, fast              +0.041 ns                  +0.065 ns
fanout over 8               none                       none
worst slew                  0.472 ns                   0.404 ns
strict antenna deck         3 gates, worst 200.3       no gate flagged
feeder band                 66.8% (FAIL)               65.2%
port register spread        0.059 ns (FAIL)            0.059 ns (FAIL)
SRAM lead                   0.280 to 0.350 ns          0.290 to 0.312 ns
skew                        0.671 ns                   0.618 ns
die                         4,991,574 um²              4,982,597 um²
top cell area               396,499 um²                396,325 um²
power, typical              146.2 mW                   146.0 mW
==========================  =========================  =========================

Still open
----------

``clock_sinks`` stays in ``signoff/pending``. The tile's ``clk`` port registers spread up to
0.059 ns from their tile's mean in the flat check against 0.050, as in release 1.0, after three
attempts in the tile's tree. A probe of the routed tile on sign-off's own extraction read
-0.050 to +0.032 ns, against -0.045 to +0.026 on the flow's extraction, so the two extractions
account for 5 ps of the 14 between the tile's figure and the flat one. The early groups already
have their smallest leaf, and the next step is a delay stage in front of them on the extracted
tile, as the margin stage now does for an early SRAM clock pin.

Layout
------

.. image:: top_final.png

.. image:: tile_final.png
