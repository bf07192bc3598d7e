Margins widened at their cause (2026-12-24)
===========================================

The port-register pass (runs/2026-12-24-port-registers) signed off both levels, but left four
thin margins listed in the README: the SRAM clock leads (``u_gain3`` 1 ps inside its bound, with
the margin stage's own figure 59 ps off the flat check's), a load margin taken from the largest
gap seen between the flow's extraction and sign-off's, a tile net at 1.32 ns of slew through two
``sg13g2_buf_1``, and +0.087 ns of func setup at the top against a record tolerance of 0.170 ns.
This pass finds the cause of each, changes the flow or the RTL there, and rebuilds both levels.
The tile comes from the build of commit 8e2b583 (its flow files unchanged since); the top from
the build of commit 81044ef on that tile's views. "Before" figures come from the builds of
4f16c2d (tile) and f5ac62c (top) of the port-register pass.

Status at the end of the pass: the tile is rebuilt and signed off (SIGNOFF PASS, 28 checks with
``--record``). The top on the new tile views has not yet been through its full flow: two
rebuilds stopped in the route and repair stages on congestion and on pins without access
(below). The third rebuild stopped in the repair round too, when the detailed router, run again in
the session in which it had failed on pins without access, aborted at its end.
No top figure of this pass is signed off, so the README's top figures stay those of the
port-register pass, and release 1.1 (one clean rebuild of both levels, signed off) is still to
be made.

Runs
----

=========================================================  ==========================================
Run                                                        Result
=========================================================  ==========================================
tile from an empty build folder to its views, 8e2b583      about 30 min on 15 cores; final slack at
                                                           slow +1.870 ns, hold at fast +0.150 ns
                                                           (flow's own figures)
tile sign-off, 8e2b583                                     SIGNOFF FAIL on ``record`` only: 14 of 15
                                                           figures within tolerance, setup 0.951 to
                                                           1.680 ns outside it
tile sign-off ``--record``, 8e2b583 views                  SIGNOFF PASS, 28 checks
tile sign-off, record compared                             SIGNOFF PASS, 29 checks
top margin stage, three rounds on the top of f5ac62c       closed in round 3 (table below); round 1
(old tile)                                                 ran the stage of 8e2b583, rounds 2 and 3
                                                           later edits, round 3 that of 544ef6b
top from synthesis, 544ef6b                                stopped: the incremental global route after
                                                           repair ran over 40 min; stopped by hand
top from route, 3923956                                    stopped: the full global route after repair
                                                           left 16 gcells over capacity (GRT-0116)
top from placement, 737b439                                route passed (0 gcells over); the repair
                                                           round stopped on DRT-0073 and then DPL-0033
top from the repair round, 42ace32                         stopped: the retry resized the two antenna
                                                           buffers and legalized, and its detailed
                                                           route aborted (signal 6 in
                                                           ``drt::io::Writer::updateDbAccessPoints``)
``.ci/run`` on a clean clone of 544ef6b                     10 passed, 0 failed, 5.7 min
=========================================================  ==========================================

1. SRAM clock lead: one figure
------------------------------

**Why the two figures differed.** The stage and the flat check took the SRAM pin's arrival the
same way, at slow, midway between early and late: a probe on the fix stage's database of
f5ac62c, which ran the new flat session beside the stage's own timing, found them equal to the
picosecond on all ten SRAMs (difference column below). The gap came from two other places:

- The register mean. The stage counted each tile's registers at the mean latency that the tile's
  view session measured, 1.5636 ns at slow on the build of 4f16c2d. That session drives the tile's
  ``clk`` port with an ideal edge (the views are written without a driving cell). Flat, behind the
  top's tree, the tile's registers came 1.581 to 1.598 ns after the tile pin, so the stage's mean
  of both levels (2.776 ns) sat 18 ps before the flat one (2.794 ns).
- Nets the stage had just added. The old margin stage gave ``u_gain3`` one more buffer and sized
  its chain on nets that had no extraction yet; it read 0.310 ns, and the routed result read
  0.251 ns flat. In the new stage's second probe round, ``u_gain2``'s pin came out 71 ps later
  once its new buffer's nets were routed and extracted (2.521 ns estimated, 2.592 ns extracted).

**Change (commits 8e2b583, 544ef6b).** The margin stage now runs in rounds. Each round writes its
input database's netlist, runs ``flow/top/sram_leads.tcl`` in an ``sta`` session of its own on that
netlist and its slow extraction, with the routed tile netlist and its sign-off extraction in each
tile instance, and reads the register mean of both levels and each SRAM's lead from there. The
procedures that time the sinks (``flow/checks/sink_arrivals.tcl``) are the clock sinks check's
own, moved into a file that both source. An SRAM more than 15 ps off its 0.30 ns lead is trimmed
by its flat miss; a buffer added or taken out stays only where it brings the pin nearer. A round
that changes a cell reroutes and extracts, and the next round measures again; the stage ends with
a round that changes nothing, so its last figures are those of the database that goes to the
final stage.

**Table: stage figure and flat figure.** Before: the fix stage's last leads on the build of
f5ac62c (``u_gain3`` from the margin stage, which moved it last) against ``make clock-sinks`` on
that build's sign-off. Probe: the new stage's three rounds on the same fix-stage database (old
tile), with round 3 closed; its stage column is the stage's own timing of the pin on the mean that
the flat session read. That probe shows the method only: the built top of this pass has not
reached the stage.

=============  =========  =========  ==========  ==============  ==============  ==========
SRAM           before:    before:    before:     probe round 3:  probe round 3:  difference
               stage      flat       difference  stage           flat
=============  =========  =========  ==========  ==============  ==============  ==========
u_gain0        0.303      0.314      -0.011      0.314           0.314           0.000
u_gain1        0.300      0.311      -0.011      0.297           0.297           0.000
u_gain2        0.309      0.337      -0.028      0.288           0.288           0.000
u_gain3        0.310      0.251      +0.059      0.273           0.273           0.000
u_record0      0.299      0.309      -0.010      0.308           0.308           0.000
u_record1      0.292      0.307      -0.015      0.309           0.309           0.000
u_record2      0.293      0.311      -0.018      0.312           0.312           0.000
u_record3      0.306      0.323      -0.017      0.296           0.296           0.000
u_rxpattern    0.301      0.319      -0.018      0.303           0.303           0.000
u_txpattern    0.292      0.310      -0.018      0.310           0.310           0.000
register mean  2.776      2.794      -0.018      2.794           2.794           0.000
=============  =========  =========  ==========  ==============  ==============  ==========

In the probe every lead lies within 0.30 +- 0.03 ns, but ``u_gain3`` (0.273) and ``u_gain2``
(0.288) stay outside the stage's 15 ps: ``u_gain3``'s chain is at its fastest sizes and still
late, and ``u_gain2``'s slowest sizes leave it 26 ps early while one more buffer puts it 27 ps
late. The trim cells step by 20 ps and more, which is the residual that stays. Whether the built
top meets 0.30 +- 0.03 in ``make clock-sinks`` is open until it is built.

2. Load margin from a correlated extraction
-------------------------------------------

**Cause.** The flow extracts exactly as sign-off does (the kit's OpenRCX rules, the same corner
capacitance scales; sign-off's via resistances change resistance only). A probe extracted the
top databases of f5ac62c in fresh sessions and compared net by net (``scripts/spef_compare.py``,
capacitance above 0.1 pF):

========================================================  ====  ======  ======  =======
Extraction against sign-off's slow extraction             nets  median  lowest  highest
========================================================  ====  ======  ======  =======
top: fix stage's, as the margin stage judged it (before)  985   1.0000  0.7267  1.2740
top: fresh extraction of 5_fix.odb                        984   1.0000  0.7267  1.1563
top: fresh extraction of 5_margin.odb                     985   1.0000  1.0000  1.0000
top: final stage's (6_final)                              985   1.0000  1.0000  1.0000
tile: ECO stage's, 4f16c2d (before), typical              53    1.0000  0.9854  1.0576
tile: final stage's, 4f16c2d, typical                     53    1.0000  1.0000  1.0000
tile: ECO stage's, 8e2b583 (after), typical               38    1.0000  0.9996  1.0057
tile: final stage's, 8e2b583, typical                     38    1.0000  1.0000  1.0000
========================================================  ====  ======  ======  =======

(Ratios are sign-off's capacitance over the flow's. The tile's flow files are in nominal units, so
they are compared with sign-off's typical extraction, whose scale is 1.)

The flow's extraction of a database equals sign-off's extraction of the same database on every
net. The whole gap was routing: the margin stage judged loads on the fix stage's extraction, then
added buffers and rerouted, and the detailed router moves the neighbours of every net it reroutes
(the lowest ratios are nets that the stage split with a buffer, the highest its neighbours). At the
tile, the ECO stage's extraction is taken before the hold stage's reroute, with the same effect on a
smaller scale; the tile judges no load on it (its worst load is 131.5 fF against 300 at sign-off).

**Change and margin.** The margin stage's rounds judge the extraction of their own input database
and end with a round that changes nothing, so the loads it judges last are the ones that go to
sign-off. ``TOP_LOAD_MARGIN`` went from 7% to 1%: the measured residual on the same database is
0.0000 to four places, and 1% covers the rounding of the extraction's figures with room. The
distribution of the built top after this change is open until it is built.

3. Slews
--------

**Transition limits.** Both SDCs, both modes: ``set_max_transition 1.0 [current_design]`` and
``set_max_transition -clock_path 0.4 [all_clocks]``. Data: about an eighth of the 8.51 ns period,
well inside the cells' characterised 2.5 ns. Clock: under 5% of the period, against a worst clock
pin of 0.33 ns at slow on the builds of the port-register pass; the sinks are also held to the
specification's 150 ps at typical by sign-off. The SRAM pins' own 0.595 ns is tighter and stands.
Sign-off's ``sdc`` and ``electrical`` checks read them: the tile's slew items now say "at most 1".

**The gain register.** The tile netlist of 4f16c2d held ``gain_reg`` only in ``g_lane[2]``:
synthesis had merged the three lanes' equal gain registers into one copy that drove all three
lanes' multipliers, against the RTL's own comment that each lane keeps a copy because one register
cannot drive all the multipliers in time. ``(* keep *)`` on the register's ``always_ff`` in
``rtl/lane.sv`` (commit 8e2b583; its reason is the tile's sign-off setup report at slow of
4f16c2d, whose worst path starts at that register) keeps 16 registers per lane, 48 in all: a
toy design showed that ``keep`` on the variable does not stop the merge and ``keep`` on the block
does. ``sg13g2_buf_1`` is kept out of the tile's setup and electrical repair, and the tile's
``repair_design`` aims 20% inside the limits, as at the top.

Worst lane gain register (``scripts/gain_register_report.tcl``; the stage's database with
placement estimates, or sign-off's extraction once routed):

====================  ===============================  ===============================
Stage, slow           before (4f16c2d, 16 registers)   after (8e2b583, 48 registers)
====================  ===============================  ===============================
placement             Q slew 1.130 ns, setup 1.250 ns  Q slew 0.402 ns, setup 2.381 ns
clock tree            Q slew 1.143 ns, setup 1.127 ns  Q slew 0.399 ns, setup 2.271 ns
final, sign-off's RC  Q slew 1.318 ns, setup 0.951 ns  Q slew 0.416 ns, setup 2.154 ns
====================  ===============================  ===============================

``g_lane[2].u_lane.gain_reg[3]``'s Q now drives 21 fF at 0.158 ns (it drove 211 fF at 1.318 ns,
clock to Q 1.257 ns, now 0.409 ns). The tile's worst setup at sign-off went from +0.951 ns to
+1.680 ns; the worst path no longer starts at a gain register.

Ten worst data input-pin slews at slow (``scripts/worst_slews.tcl`` on sign-off's extraction):

====  ===============================  ===========================
rank  tile before (4f16c2d)            tile after (8e2b583)
====  ===============================  ===========================
1     1.536 u_chain.east_sum[32] D     0.858 _29483_/A_N
2     1.458 u_doppler.increment[15] D  0.832 feed_phase_reg[4] SCD
3     1.395 u_chain.east_sum[31] D     0.831 _25349_/B
4     1.356 u_datapath_gate GATE       0.831 _25195_/B
5     1.356 ANTENNA_1/A                0.831 _25205_/A
6     1.349 u_doppler.increment[8] D   0.831 _26587_/A
7     1.343 u_doppler.increment[19] D  0.827 place3692/A
8     1.331 u_doppler.increment[4] D   0.827 place3691/A
9     1.325 u_chain.east_sum[111] D    0.827 place3657/A
10    1.320 feed_gain_reg[11] SCD      0.827 _34924_/A1
====  ===============================  ===========================

Top before (f5ac62c): 1.985 ``_11641_/A``, 1.944 ``_11635_/A``, 1.711
``u_record2/u_port.read_data[19]`` SCD, 1.711 ``ANTENNA_10/A``, 1.708 ``u_tile2/feed_record[18]``,
1.708 ``tile_diode_431/A``, 1.697 ``u_record3/u_port.read_data[6]`` SCD, 1.692
``u_tile2/feed_record[27]``, 1.692 ``tile_diode_441/A``, 1.688 ``u_record1/_225_/C``; worst clock
pins 0.326 ns (``clkbuf_0_ring_clk/A``), 0.309, 0.298, 0.257. The top after is open until it is
built. Worst clock pins of the tile: 0.154 ns before, 0.127 ns after.

4. The top's setup margin
-------------------------

**The path.** Sign-off's worst func setup path at slow on the build of f5ac62c (+0.087 ns) runs
from ``u_gain_pass.inner[1]`` to ``u_gain_pass.rx_partial[38]``, both on the gain pass's gated
clock. Its launch register (``sg13g2_sdfrbpq_2``, 78.6 fF, 0.565 ns clock to Q) feeds two fanout
buffers from ``repair_design`` (``sg13g2_buf_4`` then ``sg13g2_buf_2``, 0.350 and 0.291 ns), then
28 gates, all but two of drive 1 (``xnor2_1``, ``nand2_1``, ``o21ai_1``, ...), at 0.15 to 0.35 ns
each, with two ``rebuffer`` cells of drive 2. Its cells lie in the channel between ``u_record1``
(y 4 to 195 um) and ``u_record0`` (y 370 to 562 um), at y 238 to 284 um: the path starts beside the
pattern SRAMs' west edge (x 1028 um) and walks west to x 342 um, 686 um in 30 stages, pulled by
its ends toward the gain SRAMs, which span the whole die (x 115 to 2216 um). The next two paths
(+0.155 and +0.160 ns) end at ``u_gain_pass.gain_value[12]`` and ``[11]``, whose last gate, an
``xor2_1``, drives 70.7 and 57.7 fF of wire to the register at 0.93 and 0.78 ns of slew.

**Why repair left it.** The repair after the tree and at global route ran with the test pins free,
so the scan enable's paths into every scan flop, timed there at the func period though shift times
them at 40 ns, were the worst endpoints, and repair reported them as unrepaired
(``u_top_ring.u_node.reg_address[3]`` SCE at -0.219 ns). The repair round on the extraction already
held the test pins low, but reached +0.170 ns on estimates and +0.070 ns once extracted.

**Change (8e2b583, 737b439).** Setup repair after the tree and at global route, and the gate for
detailed routing, hold the test pins low, as the repair round does. ``TOP_SETUP_MARGIN`` went from
0.05 to 0.15 ns and ``TOP_ECO_SETUP_MARGIN`` from 0.15 to 0.30 ns, the round's 0.10 ns loss from
estimates to extraction on top of the 0.17 ns wanted at sign-off. The transition limit also puts a
buffer on the ``gain_value`` registers' long D wires. The built top's figure is open.

Changes the limits brought with them
------------------------------------

- The top's repair at global route added 675 to 867 buffers against the transition limits. The
  incremental global route that followed spent over 40 minutes in maze routing (a stack taken
  with gdb showed ``endIncremental`` in ``mazeRouteMSMD``), so the stage now routes globally from
  scratch after repair (3923956). That route left 16 gcells one horizontal track over at the east
  end of the west record SRAMs, with Metal3 at 41% of its derated capacity, so ``TOP_ADJUST_METAL3``
  went from 0.5 to 0.4, and up to 50 overflowed gcells may pass to the detailed router (737b439).
  The next route had none.
- The repair round's antenna buffers in ``u_feeder2`` had no pin access (DRT-0073). The retry that
  the fix stage had for this moved into the shared reroute procedures (81044ef); its legalization
  with every other cell locked then left three cells off the site grid (DPL-0033), so it now
  legalizes with the neighbours free and reroutes every net whose cells moved (42ace32). With that,
  the router run again in the same session aborted at its end (signal 6 while writing access
  points to the database). Open: a retry in a fresh session, from a database written before the
  route, or antenna buffers placed where their input has access, so that the failure does not
  arise.
- The tile's die is sized from its cell area: the 32 kept registers took it from 585,859 to
  589,990 um2, 10 um2 under the specification's 590,000.
