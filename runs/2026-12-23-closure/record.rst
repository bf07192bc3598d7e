Closure pass of 2026-12-23
==========================

Both levels were rebuilt on this machine. The tile was built at commit f938ecc and signed off with
``--record`` at f4228e0. The top was built from synthesis to GDS at commit c180f46 on the new tile
views and signed off once with ``--record``. That run ended SIGNOFF FAIL. Most of its failures had a
single cause, which the fanout split introduced and which was found only at sign-off. The fixes
(8dba413, 6ae63da) were then run from the fix stage on the same repaired top, and that database
passes the full sign-off run (SIGNOFF PASS, 30 checks, at 5a09671).

Verdicts
--------

========================  ==============================================================
level                     ``signoff run`` (1.6d, modes func and shift)
========================  ==============================================================
clutter_tile              SIGNOFF PASS, 28 checks passed
clutter_gen (c180f46)     SIGNOFF FAIL, 21 passed. Errors in gatesim, equiv, rtl,
                          structure, crossings, power and ir, parasitics failed,
                          electrical open
clutter_gen (6ae63da)     SIGNOFF PASS, 30 checks passed (fix, final and GDS rerun)
========================  ==============================================================

The fanout split in the top flow gave each new cell and its output net the same name (30 cells,
for example ``fanout_place_1``). Sign-off's Yosys readers refuse such a netlist::

    ERROR: Cannot add cell `\fanout_diode_0' because a signal with the same name was already created

and its extraction writes both names into one name map, so 30 of 20,838 loaded nets had no
parasitics (``parasitics`` failed at every corner). The flow's own extraction lost the same nets
(``STA-1652 pin fanout_route_6:10 not found``). The final stage and the fix stage now rename such a
net before they write or extract. The slack below is therefore missing those 30 nets. They are
short nets beside their drivers, but their slack was not measured.

Timing by level, mode and corner
--------------------------------

Sign-off figures in ns. The top's omit the 30 nets above.

==============  ======  ======  =====  ======  ======  ======
level, mode     setup                  hold
--------------  ---------------------  ----------------------
                slow    typ     fast   slow    typ     fast
==============  ======  ======  =====  ======  ======  ======
tile, func      +1.149  +2.715  +3.283 +0.402  +0.248  +0.040
tile, shift     +6.822  +7.510  +7.891 +0.402  +0.248  +0.040
top, func       +0.097  +1.696  +2.432 +0.166  +0.095  +0.050
top, shift      +0.950  +2.181  +2.825 +0.166  +0.095  +0.050
==============  ======  ======  =====  ======  ======  ======

Three worst paths of each level, from sign-off's reports (func)::

    tile setup, slow:
        1.1489  g_lane[2].u_lane.gain_reg[2]$_DFF_P_ -> g_lane[0].u_lane.u_imaginary.low_partial_reg[17]$_DFF_P_
        1.2030  g_lane[2].u_lane.gain_reg[3]$_DFF_P_ -> g_lane[0].u_lane.u_real.low_partial_reg[17]$_DFF_P_
        1.2632  g_lane[2].u_lane.gain_reg[12]$_DFF_P_ -> g_lane[2].u_lane.u_imaginary.high_partial_reg[18]$_DFF_P_
    tile hold, fast:
        0.0404  feed_record[31] -> feed_record_reg[31]$_DFF_P_
        0.0571  feed_record[34] -> feed_record_reg[34]$_DFF_P_
        0.0582  feed_record[14] -> feed_record_reg[14]$_DFF_P_
    top setup, slow:
        0.0972  u_sequencer.pass_owns$_SDFFE_PN0P_ -> u_loader.space_reg$_SDFF_PN1_
        0.1717  u_gain_pass.tx_partial[4]$_DFF_P_ -> u_gain_pass.inner[15]$_DFF_P_
        0.1822  u_gain_pass.rx_second[1]$_DFF_P_ -> u_gain_pass.rx_partial[19]$_DFF_P_
    top hold, fast:
        0.0502  u_sequencer.west_velocity[16]$_SDFF_PN0_ -> u_sequencer.west_pulse[16]$_SDFFE_PN0P_
        0.0505  u_sequencer.west_velocity[20]$_SDFF_PN0_ -> u_sequencer.west_pulse[15]$_SDFFE_PN0P_
        0.0594  u_record1/u_port.mem_data[16]$_SDFF_PP0_ -> u_record1/u_macro

Before and after by class
-------------------------

"Before" is the rebuild recorded in runs/2026-12-23-top-rebuild. "After" is this pass.

======================  ===========================================  ===========================================
class                   before                                       after
======================  ===========================================  ===========================================
fanout (top)            6 pins over 8 at sign-off: clkbuf_0_ring_    none over 8 at sign-off, in every mode
                        clk_regs/X 16, u_gain1/wire5127/X,           and corner
                        u_gain2/wire5124/X and u_gain3/wire5121/X
                        13 each, fanout7689/X 10, u_feeder3/
                        patch[3] Q 9
slew (top)              4.63 ns at u_record2/_219_/B_N after the     worst 0.47 ns (u_record2 A_MEN, limit
                        repair round, mended by the fix stage        0.60) after the repair round, none over
load (top)              none over at sign-off                        3 pins over at slow: gain_value[14] Q
                                                                     317.7 fF (300), u_record0 read_data[19]
                                                                     Q 605.5 fF (600), u_feeder2
                                                                     feed_record[14] Q at the limit
setup, slow (top)       +0.115 ns                                    +0.097 ns (30 nets unannotated)
hold, fast (top)        +0.063 ns                                    +0.050 ns (30 nets unannotated)
hold, fast (tile)       +0.007 ns                                    +0.040 ns
strict antenna (top)    5 gates, 683, 480, 233, 218, 201             1 gate at 200.3, none over 220
port-register spread    0.057 ns flat, 0.050 in the tile's own run   0.059 ns flat, 0.045 on the tile's own
                                                                     extraction (limit 0.050)
======================  ===========================================  ===========================================

Fanout
------

The six pins and their fix:

* ``clkbuf_0_ring_clk_regs/X`` (16). The tree builder inserts no buffer on its shortest H-tree
  segments, so the root of the ring_clk register tree drove 16 leaf buffers. The tree stage now
  copies any clock buffer over the limit beside each further group of its loads, so that the path
  keeps its depth (``split_fanout`` in flow/top/fanout.tcl). The CTS log of this pass shows
  ``clknet_0_ring_clk_regs: 16 loads of sg13g2_buf_16 clkbuf_0_ring_clk_regs split into 2 groups``.
* ``u_gain1/wire5127/X``, ``u_gain2/wire5124/X``, ``u_gain3/wire5121/X`` (13). repair_design put
  these wire buffers on the SRAM bit-mask nets at placement and did not hold them to the limit,
  with or without ``set_max_fanout 8`` in the SDC. The placement stage now splits them
  (``13 loads of sg13g2_buf_8 u_gain1/wire5127 split into 2 groups``).
* ``fanout7689/X`` (10) and ``u_feeder3/patch[3]`` Q (9). Antenna diodes count as loads and pushed
  these nets over. The routing stage splits again after its antenna repair, and the repair rounds
  of the later stages split after their own repair. The routing stage of this pass split 11 nets
  after its diodes.

Every repair step now also reads the limit from the SDC (``set_max_fanout 8``).

Slew and the weak buffers
-------------------------

sg13g2_buf_1 is kept out of repair_design and setup repair in every top stage and let back in for
hold repair. Slack and worst slew by stage, before and after:

==========================  ================================  ================================
stage                       before (setup slow / worst slew)  after
==========================  ================================  ================================
tree, after repair          -0.053 ns                         -0.022 ns
global route, after repair  -0.109 ns                         -0.112 ns
routed, extracted           +0.112 ns, 0.59 ns                +0.048 ns, 2.55 ns (wire7082/A)
repair round, rerouted      -1.107 ns, 4.63 ns                -0.015 ns, 0.47 ns
fix stage                   +0.115 ns, 0.44 ns                +0.097 ns, 0.47 ns
==========================  ================================  ================================

The repair round no longer breaks the routed top. It had lost 1.28 ns on one sg13g2_buf_1 that
drove 0.73 pF across the memory band. The routed top still had one slew miss of 0.04 ns before the
repair round, on a wire buffer that the routing stage's repair placed, and the fix stage was still
needed for the last 0.015 ns of setup.

Load
----

Two electrical rounds of the fix stage left ``u_gain_pass.gain_value[14]`` Q at 0.32 pF. There
repair_design works without estimated parasitics (``EST-0027 ... Using wire load models``) and
reported the net as repaired while it was not. The fix stage now puts a buffer beside any driver
still over its load limit. A trial of the new fix stage on this pass's repaired top
(in a scratch folder) buffered the three drivers, left no slew, load or fanout miss
and kept setup at +0.102 ns and hold at +0.049 ns. It was not signed off.

Antennas across the tile edges
------------------------------

The kit's stricter deck builds each layer's partial net from the layers below it and credits a
diode only inside that partial net. The two largest gates of the earlier GDS (683 and 480) were
tile 3's scan inputs behind ``chain_scan[8]`` and ``chain_scan[7]``. Tile 2 drives them directly, so
the old routing stage, which put diodes only where a top cell drove a tile input, gave those nets
none. The other tile-input diodes were pushed 18 to 30 um from their pins, because the tile halo
has no rows, and 142 of them joined their net above the pin's layer. The routing stage now rates
each tile input as a 0.0975 um2 gate, so that the router's own check sees a long top wire on it,
puts a diode on the free site nearest every tile input, tile-to-tile nets included, and holds it
there. The SRAM inputs at 233 and 218 failed on the sum of their own Metal2 ratio (about 95) and the
top's Metal3 wire, which the router checks layer by layer, so every driven SRAM input gets a diode
the same way. This pass placed 712 tile and 672 SRAM diodes.

A trial of the tile-edge part at route stage left no flag at any tile edge, and four SRAM inputs at
206 to 254. On this pass's final GDS the strict check (``make antenna-strict``, about 20 minutes)
passes::

    ratio   200.3 up to TopMetal2 gate at (410.2, 883.6) um
    3 gate polygons flagged
    PASS antenna_strict: 3 gate polygons flagged, none over 220

The one gate left, at 200.3, is near tile 0's south-west corner.

Tile port registers
-------------------

Three attempts, all in the tile's tree and repair stages:

1. The trim sized each leaf by its furthest port register rather than its group's mean. On
   estimates the port registers came out -0.033 to +0.033 ns from the mean at slow, but the routed
   tile read -0.018 to +0.055 ns on its extraction, because the platform's clock wire RC is off by up
   to 50 ps on these nets.
2. The tree stage estimates clock wires with the Metal3 and Metal4 RC, which on the routed tile is
   within 17 ps of extraction at every port register. The tree stage left -0.031 to +0.040 ns and the
   routed tile -0.045 to +0.026 ns.
3. The repair stage on the extracted tile sizes the leaf drivers of groups still over 35 ps again.
   It resized 8 leaves and moved the worst register by 1 ps, because the early groups already have
   their smallest leaf.

The flat check of both levels, slow with OCV, reads -0.059 to +0.026 ns against 0.050. It takes
each register midway between its early and late arrival, which puts the early port registers about
14 ps further out than the tile's own figure. The spread stays pending with this cause. A trim that
judges the same midpoint and can add a delay stage on the extracted tile is the next step.

The tile's fast hold rose from +0.007 to +0.040 ns. Flat neighbour hold at fast is positive in
both modes. The least is 0.449 ns (top to u_tile0 south), and tile to tile it is 0.488 ns. The flat
timing and clock checks both fail on the 30 unannotated nets, so their figures carry that caveat.

Own checks
----------

================  ====================================================================
check             result on the top of c180f46
================  ====================================================================
flat_timing       FAIL, only on the 30 nets without parasitics. func: setup +0.097,
                  hold +0.166 slow and +0.050 fast, every boundary positive
clock_sinks       FAIL: port registers 0.059 ns (limit 0.050), skew 0.730 ns (0.7), SRAM
                  lead 0.286 to 0.411 ns (0.30 +- 0.05, u_record3 early), and the 30 nets.
                  Insertion 2.875 ns and tile pin spread 0.024 ns pass
antenna_strict    PASS, one gate at 200.3, none over 220
scan shift,       not run. They read sign-off's netlist, which has the name fault
four-state
own checks,       not run on this pass
hand-off
================  ====================================================================

The ``antenna_strict`` check was seen to fail on the strict report of the earlier GDS (6 gate
polygons over 220, worst 683.2).

Top rebuilt with the fixes
--------------------------

The fix and final stages and the GDS were run again at commit 6ae63da on the same repaired top. The
fix stage buffered the three heavy drivers and left no slew, load or fanout miss. A partial sign-off
run on it found every loaded net annotated (0 of 20,840 without parasitics). The full run
(``signoff run signoff/clutter_gen.toml -j 8 --record``, 41 minutes, DRC 40 of them) then passed::

    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  slack        39 of 39 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  power        4 of 4 items passed, 588 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  lvs          13 of 13 items passed, 958 s
    PASS  drc          3 of 3 items passed, 2418 s
    SIGNOFF PASS clutter_gen: 30 passed; not applicable: frozen, rebuilt, faults, record

==============  ======  ======  =====  ======  ======  ======
top, mode       setup                  hold
--------------  ---------------------  ----------------------
                slow    typ     fast   slow    typ     fast
==============  ======  ======  =====  ======  ======  ======
func            +0.102  +1.700  +2.435 +0.167  +0.095  +0.049
shift           +0.938  +4.110  +5.824 +0.167  +0.095  +0.049
==============  ======  ======  =====  ======  ======  ======

Worst paths of the top (func), from sign-off's reports::

    setup, slow:
        0.1018  u_sequencer.pass_owns$_SDFFE_PN0P_ -> u_loader.space_reg$_SDFF_PN1_
        0.1717  u_gain_pass.tx_partial[4]$_DFF_P_ -> u_gain_pass.inner[15]$_DFF_P_
        0.1832  u_gain_pass.rx_second[1]$_DFF_P_ -> u_gain_pass.rx_partial[19]$_DFF_P_
    hold, fast:
        0.0495  u_sequencer.west_velocity[16]$_SDFF_PN0_ -> u_sequencer.west_pulse[16]$_SDFFE_PN0P_
        0.0506  u_sequencer.west_velocity[20]$_SDFF_PN0_ -> u_sequencer.west_pulse[15]$_SDFFE_PN0P_
        0.0591  u_record1/u_port.mem_data[16]$_SDFF_PP0_ -> u_record1/u_macro

Other figures of that run: worst slew 0.472 ns at u_record2/u_macro/A_MEN (limit 0.595), no pin over
its fanout of 8, no antenna, routing or DRC marker, 146.2 mW on the workload at typical, and a static
drop of 0.158% on VDD and 0.155% on VSS.

The project's own checks on that database (the tile of f938ecc, the top of 6ae63da):

================  ====================================================================
check             result
================  ====================================================================
flat_timing       PASS in func and shift, every boundary path meets setup at slow and
                  hold at slow and fast, every loaded net annotated
clock_sinks       FAIL: port registers 0.059 ns (limit 0.050), skew 0.724 ns (0.7),
                  SRAM lead 0.281 to 0.406 ns (0.30 +- 0.05, u_record3 early).
                  Insertion 2.885 ns and tile pin spread 0.024 ns pass
scan_shift        PASS, every chain of both netlists shifted with 0 mismatches
four_state        PASS, no control output unknown after both resets
antenna_strict    PASS, 3 gate polygons flagged, the worst at 200.3, none over 220
hand-off          ``make handoff`` PASS: 32 files; every view loaded, and each
                  corner's slack in OpenSTA equalled sign-off's in both modes
own checks        4 of 5: pins, channels (19.68 um), hold buffers (tile 4.45%, top
                  2.70%) and drop (0.403% of 3%) pass. Area fails: the feeder band
                  fills 66.8% of its rows against a ceiling of 66.7%
================  ====================================================================

The feeder band's ceiling is the plan's 52% plus the placement tolerance of 6 points, with 15% of
growth from the tree and repairs. The band's growth since placement now includes the 712 tile-edge
and 672 SRAM-input diodes and the split fanout buffers of this pass, and it is 0.1 point over. It
stays pending.

SRAM clock lead and skew
------------------------

The skew of 0.724 ns is the latest tile register (2.885 ns late) against u_record3's clock pin,
which arrives 0.406 ns ahead of the register mean of both levels. The eco round trims every SRAM
chain to 0.300 ns on the top's register mean (its log read 0.319 for u_record3), but it trims
before it repairs and legalizes, and legalizing the resized delay cells among locked neighbours
moved one of them up to 38 um. On the eco round's own extraction u_record3 was already at 0.373.

The fix stage now measures every SRAM lead on its extraction after routing and trims any pin more
than 20 ps off again, then legalizes, reroutes and extracts, for up to two rounds (commit 71f3079).
A trial on the 6ae63da eco database (in a scratch folder) gave, on the top's register mean:

==============  ======  =======  =======
SRAM            before  round 1  round 2
==============  ======  =======  =======
u_gain1         0.248   0.253    0.292
u_gain2         0.330   0.321    0.317
u_record3       0.373   0.247    0.247
others          0.281 to 0.305, untouched
==============  ======  =======  =======

Round 1 overshot u_record3 by the same legalizing move, and round 2 found no better size for it.
Setup stayed at +0.102 ns; hold fell from +0.162 to +0.116 ns at slow and from +0.048 to +0.041 ns
at fast. The flat clock check on that trial's netlist and extraction read a skew of 0.671 ns and
SRAM leads of 0.280 to 0.350 ns on both levels' mean, both within the plan, and port registers still
at 0.059 ns. The upper lead is at the edge of its tolerance, because the check takes the lead from
the mean of both levels' registers, which sits 33 ps after the top's. The release run carries this
change.

Layout
------

.. image:: top_final.png

.. image:: tile_final.png
