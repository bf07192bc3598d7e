Port registers of the tile, fourth attempt (2026-12-24)
=======================================================

The closure pass of 2026-12-24 (runs/2026-12-24-closure) left one item open: in the flat clock
check, the tile's ``clk`` port registers lay up to 59 ps from their tile's mean against the
specification's 50 ps. This pass finds why the flat figure was 14 ps worse than the tile's own,
changes the tile's tree and its repair stages, rebuilds the tile from its clock tree and the top
from synthesis on the new views, and runs both sign-offs and ``make signoff`` again. The tile
figures come from the build of commit 4f16c2d. The top's final stages were rerun at f5ac62c, which
widened the margin stage's load margin (below); the top's, the flat and the own checks' figures
come from that build.

Time
----

The machine and the build folder of the closure pass were kept. Each tile build started at its
clock tree; the last top was rebuilt from synthesis, since its inputs hash the tile views.

==========================================  ========
Step, 15 cores (last builds)                Took
==========================================  ========
tile clock tree                             3 min
tile routing                                10 min
tile ECO stage (trim, hold, reroute)        6 min
tile second hold repair                     2 min
tile final database and GDS                 1 min
tile sign-off (``--record``)                4 min
tile timing views                           1 min
top, synthesis to placement                 3 min
top clock tree                              7 min
top routing                                 13 min
top repair round                            7 min
top fix stage                               12 min
top margin stage                            4 min
top final database and GDS                  3 min
top sign-off, first build (failed)           17 min
top margin stage, final and GDS again       5 min
top sign-off (``-j 8 --record``)            17 min
``make signoff``                            13 min
top sign-off again, record compared         20 min
tile sign-off again, 4 cores, beside it     13 min
==========================================  ========

Why the flat figure was worse
-----------------------------

A probe timed every clock pin and clock buffer of ``u_tile1`` twice at slow, flat with the top
and alone with the tile's SDC, both on sign-off's extraction of the build of 6b14933. Against
each one's mean, the registers fell into two sets: 508 came out 8.4 ps earlier flat than alone,
and 1,237 came out 3.5 ps later. The 508 are the free ``clk`` branch behind the tree builder's
delay chain (``delaybuf_0_clk`` to ``delaybuf_3_clk``), which holds every port register; the
1,237 are the gated datapath branch behind ``clkbuf_0_clk``. Both chains hung straight on the
``clk`` port, whose net carried 81 fF of wire to them, so the split between the branches followed
the slew that drives the port: the SDC's ``sg13g2_buf_4`` in the tile's run, the top's tree in the
flat one.

Inside the tile, routing moved the port branch as a whole. The tree stage had left the port
registers at -0.031 to +0.040 ns from the mean of all sinks on estimated wires; the extraction of
the routed tile read -0.045 to +0.026, and the ECO stage could only size leaves, most of which
were at their smallest size already.

What changed
------------

* Root buffer (``flow/tile/cts.tcl``). One ``sg13g2_buf_16`` at the ``clk`` port now drives both
  branches, so that only its own delay, which every sink shares, depends on the driver outside.
  The tile alone and the flat top now read the same spread (below).
* Delay stages on the extracted tree (``flow/tile/eco.tcl``). Each leaf group still more than
  35 ps ahead of the mean gets the leaf size that brings it nearest the mean, or a buffer beside
  the leaf, ahead of it, sized together with the leaf, where that brings it nearer still. Then
  the buffers that every port register shares, and not every sink, are sized to centre the
  port registers on the mean, which moves with them. Both steps run twice, since the delay
  stages move the mean.
* The session of that stage has no extracted wire to a new buffer's input and drops the net's
  wire to the leaf's input. For ``clkbuf_leaf_5_clk_regs`` that wire was 13.6 ps at slow, and its
  group came out 21 ps later after routing than the stage had judged. The stage now counts every
  load of a staged leaf with that wire delay added back.
* Second hold repair (new stage ``tile-hold``, ``flow/tile/hold.tcl``). The first repair reroutes
  every net at a new, resized or moved cell. One feed net of 830 um, behind ``input4126``, read
  174 fF on the routed tile and 103 fF once rerouted, and its register, at 0.164 ns of hold slack
  in the first repair (over the 0.15 ns margin), missed hold by 5 ps at sign-off. The ECO stage
  now writes its database and then its extraction, and the new stage repairs hold once more on
  that extraction and sizes again any leaf that left the spread.
* The first attempt of the delay stages inserted its buffers before ``global_route
  -start_incremental``, and 13 of the new nets were never routed (sign-off: 13 opens). The
  incremental session now starts before the first edit.

The tile's port registers at slow, in ns from the mean of its 1,745 ``clk`` sinks, as the stages
report them::

    Routed port registers at slow: 497, -0.060 to +0.028 ns from the mean 1.586 of 1745 sinks
    Early leaves given a delay stage on the extracted tree: 33
    Branch trimmed, round 1, port registers at slow: 497, -0.031 to +0.033 ns from the mean 1.597 of 1745 sinks
    Trimmed port registers at slow: 497, -0.031 to +0.033 ns from the mean 1.597 of 1745 sinks
    Rerouted port registers at slow: 497, -0.036 to +0.032 ns from the mean 1.596 of 1745 sinks

The root buffer made the tile's own routed figure worse, -0.060 to +0.028 against -0.045 to
+0.026, because the split at the root moved; the delay stages then take the early groups. The
tile was built four times in this pass, each from its clock tree, and each was timed flat against
the top of the closure pass:

=====  ============================================  ==============================  ==================
build  change                                        tile sign-off                   flat port registers
=====  ============================================  ==============================  ==================
1      root buffer, port-branch sizing on the        SIGNOFF PASS, 29 checks         -0.050 to +0.041
       extraction
2      and delay stages, inserted ahead of the       SIGNOFF FAIL: 13 opens, hold    not run
       incremental session                           -0.005 ns at fast, record
3      and the session first, the second hold        SIGNOFF FAIL: record only       -0.036 to +0.052
       repair                                        (setup 0.959 against 1.149)
4      and the wire added back, the leaf's size      SIGNOFF PASS, 28 checks         -0.034 to +0.033
       first, two rounds                             (``--record``)
=====  ============================================  ==============================  ==================

In build 3 the late end was the one group of ``clkbuf_leaf_5_clk_regs``, whose delay stage the
stage had judged 21 ps too early. The 33 delay stages of build 4 are 23 ``sg13g2_buf_2``, one
``sg13g2_buf_4`` and nine ``sg13g2_buf_8``; ``clkbuf_0_clk_regs``, the first buffer that every
port register shares, went from ``sg13g2_buf_16`` to ``sg13g2_buf_8``.

==========================================  ==================  ==================
port registers from the tile mean, slow     closure pass        this pass
==========================================  ==================  ==================
tile, flow's extraction of the final tile   -0.045 to +0.026    -0.035 to +0.034
tile, sign-off's extraction                 -0.050 to +0.032    -0.034 to +0.033
flat, ``make clock-sinks``                  -0.059 to +0.023    -0.034 to +0.033
==========================================  ==================  ==================

The tile
--------

``signoff run signoff/clutter_tile.toml --out build/signoff_tile_full -j 8 --record``::

    SIGNOFF PASS clutter_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

``make signoff`` judged that report again (its rules found the report newer than its inputs),
so the tile's verdict there is the same run's. A second tile run without ``--record``, which
compares the record, passed 29 checks (section on the verdicts), and so did a second run of the
top (31 checks).

The delayed port registers capture the feed inputs later, so the first repair put in 268 hold
buffers (5 in the closure pass) and the second one more: 915 hold cells, 4.62% of the tile's cell
area (own check limit 8%). Hold at fast rose from +0.040 to +0.143 ns. Setup at slow fell from
+1.149 to +0.951 ns on the same multiplier path, whose start ``g_lane[2].u_lane.gain_reg[3]``
drives 211 fF through its ``sg13g2_sdfrbpq_1`` output with a slew of 1.32 ns (184 fF and 1.15 ns
in the closure pass). That slow net is listed as a weakness: it passes the electrical check, but
its two placement buffers are ``sg13g2_buf_1``.

The top
-------

The top was rebuilt from synthesis on the new tile views. Its clock tree stage read a skew of
0.526 ns over both levels and SRAM leads of 0.279 to 0.317 ns on the views; the fix stage's
trim and the margin stage's extra buffer for ``u_gain3`` then acted as in the closure pass.

The first sign-off run of this top failed one item::

    FAIL  electrical   17 of 19 items passed, 52 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gain_pass.gain_value[10]$_DFF_P_/Q 302.8 fF (at most 300)
    SIGNOFF FAIL clutter_gen (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The margin stage reads the fix stage's extraction with 3% more capacitance and had this net at
297.9 fF; sign-off's extraction read its wire 4.8% higher. Comparing the two extractions net by
net (984 nets over 0.1 pF at slow), sign-off read from 31% less to 6.3% more than the fix stage,
with a median of 0.0%. The margin is now 7%, the largest gap seen, and the stage buffered five
drivers where it had buffered two::

    Drivers within 7% of their load limit: 5
    Load buffer on u_feeder1/patch[2]$_SDFFE_PP0P_/Q
    Load buffer on u_gain_pass.gain_value[10]$_DFF_P_/Q
    Load buffer on u_feeder2/feed_record[3]$_DFF_P_/Q
    Load buffer on u_record1/u_macro/A_DOUT[48]
    Load buffer on u_record0/u_macro/A_DOUT[37]

Verdicts
--------

==============  ============================================================
level           ``signoff run`` (1.6d)
==============  ============================================================
clutter_tile    SIGNOFF PASS, 28 checks (``--record``), build of 4f16c2d
                and SIGNOFF PASS, 29 checks, record compared
                (``build/signoff_tile_check``, run beside ``make signoff``)
clutter_gen     SIGNOFF PASS, 30 checks (``--record``), build of f5ac62c,
                and SIGNOFF PASS, 31 checks, record compared
                (``build/signoff_top_check``, run after ``make signoff``)
==============  ============================================================

::

    SIGNOFF PASS clutter_gen: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran 862 rules with no violation (19 minutes) and LVS passed (50,239 instances,
20,886 nets, 0 opens and shorts). The worst slew is 0.495 ns at ``u_gain3/u_macro/A_REN``
against 0.595, the worst load 56.99 fF at ``u_record0/u_macro/A_DOUT[44]`` against 64, no pin is
over a fanout of 8, power is 148.4 mW on the workload at typical, and the static drop is 0.161% on
VDD and 0.159% on VSS.

Timing by level, mode and corner
--------------------------------

Sign-off figures in ns, output paths included.

==============  ======  ======  ======  ======  ======  ======
level, mode     setup                   hold
--------------  ----------------------  ----------------------
                slow    typ     fast    slow    typ     fast
==============  ======  ======  ======  ======  ======  ======
tile, func      +0.951  +2.841  +3.367  +0.410  +0.249  +0.143
tile, shift     +6.782  +7.489  +7.879  +0.410  +0.249  +0.143
top, func       +0.087  +1.744  +2.446  +0.108  +0.077  +0.060
top, shift      +0.509  +1.886  +2.634  +0.108  +0.077  +0.060
==============  ======  ======  ======  ======  ======  ======

Worst paths (func), from sign-off's reports::

    tile setup, slow:
        0.9513  g_lane[2].u_lane.gain_reg[3]$_DFF_P_ -> g_lane[0].u_lane.u_real.low_partial_reg[17]$_DFF_P_
        0.9859  g_lane[2].u_lane.gain_reg[2]$_DFF_P_ -> g_lane[0].u_lane.u_imaginary.low_partial_reg[17]$_DFF_P_
        1.1424  g_lane[2].u_lane.gain_reg[3]$_DFF_P_ -> g_lane[0].u_lane.u_real.low_partial_reg[18]$_DFF_P_
    tile hold, fast:
        0.1430  g_lane[2].u_lane.u_real.product[12]$_DFF_P_ -> u_chain.west_sum_reg[120]$_DFF_P_
        0.1449  u_chain.east_sum[0]$_DFF_P_ -> east_sum[0]
        0.1460  west_velocity[36] -> west_velocity_reg[36]$_DFF_P_
    top setup, slow:
        0.0866  u_gain_pass.inner[1]$_DFF_P_ -> u_gain_pass.rx_partial[38]$_DFF_P_
        0.1546  u_gain_pass.rx_partial[6]$_DFF_P_ -> u_gain_pass.gain_value[12]$_DFF_P_
        0.1600  u_gain_pass.rx_partial[6]$_DFF_P_ -> u_gain_pass.gain_value[11]$_DFF_P_
    top hold, fast:
        0.0604  u_record0/u_port.mem_write$_SDFF_PN0_ -> u_record0/u_macro
        0.0617  u_record0/u_port.mem_data[10]$_SDFF_PP0_ -> u_record0/u_macro
        0.0623  u_record1/u_port.mem_data[34]$_SDFF_PP0_ -> u_record1/u_macro

The worst setup path in ``shift`` is ``rst_n`` to ``load_ready`` at +0.509 ns, which the reset's
``set_max_delay`` of 8.51 ns bounds. The top's setup fell from +0.152 to +0.087 ns on the gain
pass, whose paths start at the top's registers and do not cross a tile; it is a different build
of the top from synthesis on, and the gain pass's margin was already the top's smallest.

Own checks
----------

``make signoff`` on the build of f5ac62c::

    PASS tile_gds
    PASS tile_signoff
    PASS tile_views
    PASS top_gds
    PASS top_signoff
    PASS handoff
    PASS scan_shift
    PASS four_state
    PASS flat_timing
    PASS clock_sinks
    PASS antenna_strict
    PASS own_checks

    12 passed, 0 failed

It rebuilt no database and judged the reports of the two ``--record`` runs above, so its
sign-off steps are those runs' verdicts. The strict antenna deck on the top's GDS::

    ratio   201.2 up to TopMetal2 gate at (1497.0, 323.9) um
    ratio   201.2 up to TopMetal2 gate at (1496.1, 322.3) um
    ratio   200.0 up to TopMetal2 gate at (1474.4, 323.9) um
    ratio   200.0 up to TopMetal2 gate at (1473.5, 322.3) um
    4 gate polygons flagged
    PASS antenna_strict: 4 gate polygons flagged, none over 220

================  ======================================================================
check             result
================  ======================================================================
flat_timing       PASS in func and shift. Least hold at fast between tiles 0.624 ns,
                  top to tiles 0.528 ns, tile 3 to the top 0.228 ns
clock_sinks       PASS. Port registers -0.034 to +0.033 ns from their tile's mean
                  (0.050), skew 0.669 ns (0.7), insertion 3.003 ns (5.1), tile pin
                  spread 0.004 ns (0.050), SRAM lead 0.251 to 0.337 ns (0.30 +- 0.05)
scan_shift        PASS, tile chains 436/437/436/436/35 and top chains
                  2519/2523/2519/2518/203 flops, 0 mismatches
four_state        PASS, no control output unknown after both resets held 160 ns
antenna_strict    PASS, four gates at ratios 200.0 to 201.2 near (1474 to 1497,
                  322 to 324) um, none over 220
own checks        5 of 5. Pins (666 pairs), channels (19.68 um), hold buffers (tile
                  4.62%, top 2.55%), area (tile 57.0%, feeder band 64.9%, memory band
                  64.0%) and drop (0.422% of 3%)
hand-off          PASS, 32 files, every view loaded and each corner's slack equal to
                  sign-off's
================  ======================================================================

Before and after
----------------

==========================  =========================  =========================
item                        closure pass (6b14933)     this pass
==========================  =========================  =========================
port register spread        0.059 ns (FAIL)            0.034 ns
skew                        0.618 ns                   0.669 ns
insertion                   2.833 ns                   3.003 ns
SRAM lead                   0.290 to 0.312 ns          0.251 to 0.337 ns
tile setup, slow            +1.149 ns                  +0.951 ns
tile hold, fast             +0.040 ns                  +0.143 ns
top setup, slow (func)      +0.152 ns                  +0.087 ns
top hold, fast              +0.065 ns                  +0.060 ns
least hold tile to tile     0.490 ns                   0.624 ns
fanout over 8               none                       none
worst slew                  0.404 ns                   0.495 ns
worst load against limit    60.82 of 64 fF             56.99 of 64 fF
strict antenna deck         no gate flagged            4 gates, worst 201.2
tile hold buffers           4.45%                      4.62%
top cell area               396,325 um²                394,957 um²
power, typical              146.0 mW                   148.4 mW
==========================  =========================  =========================

Still open and weaknesses
-------------------------

Nothing is left in ``signoff/pending``: the ``clock_sinks`` row came out once ``make clock-sinks``
had passed on this build, before ``make signoff`` ran. Weaknesses found on the way:

* The SRAM leads now span 0.251 to 0.337 ns against 0.30 +- 0.05; ``u_gain3`` is 1 ps inside the
  lower bound. The margin stage gave its chain one more buffer on the flow's figure of 0.310 ns,
  and the flat check reads a lead 59 ps smaller (the other nine differ by up to 30 ps, and the
  register mean by 18 ps), so that stage's figure for an SRAM lead can be off by about 60 ps.
* The tile's ``g_lane[2].u_lane.gain_reg[3]`` drives 211 fF at a slew of 1.32 ns at slow
  through two ``sg13g2_buf_1``; it passes the electrical check and leaves +0.951 ns of setup.
* The margin stage's 7% covers the largest gap seen on one build; a larger gap on another build
  would pass the stage and fail sign-off, as 3% did here.
* The tile's delay stages rest on a correction for the wire that the session loses at a new
  buffer; the remaining error was up to 5 ps between the stage's figure and the extraction of
  the rerouted tile.

Layout
------

.. image:: top_final.png

.. image:: tile_final.png
