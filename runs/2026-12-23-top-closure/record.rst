Top closure on the routed tile's views
======================================

The tile's views were rewritten from the routed tile, and the top was rebuilt on them from
placement to GDS (``make tile-abstract``, then ``make top-place top-cts top-route top-final
top-gds``; 4 threads, 8 for detailed routing), and went through two full sign-off runs,
before and after the fix stage. It is not closed: one input path misses setup by 0.169 ns,
and sign-off fails on that, on three electrical pins, one antenna net, the RTL comparison,
the tile-0 scan inputs in the equivalence check and one crossing.

Tile views
----------

The tile views are now written from ``build/tile/6_final.odb`` with the parasitics that the
tile's sign-off run extracted for each corner, one corner a session, from constraints
without a driving cell. They carry the tile's own tree, so the top no longer folds in an
estimate.

==========  =========================  ==========================
Corner      clk tree path, min to max  ring_clk tree path
==========  =========================  ==========================
slow        1.314 to 1.480 ns          0.247 to 0.263 ns
typ         0.860 to 0.969 ns          0.158 to 0.176 ns
fast        0.603 to 0.682 ns          0.109 to 0.129 ns
==========  =========================  ==========================

Wire model and extraction
-------------------------

The last routed top lost 0.95 ns of setup between global route and extraction. Its routed
Metal5 wires had about 2.3 times the capacitance of the platform's table, so the table was
fitted to 720 extracted nets (``flow/top/wire_rc.tcl``) and is scaled by 1.12 at slow and 0.88
at fast, as the extraction corners scale. Each stage now extracts once a corner
(``flow/top/extract.tcl``). Extraction then came within 25 ps of global route.

Clock tree
----------

The tree stage trims every cell of the hand-built chains by size until each clock pin lands
within a few picoseconds of its target, and estimates the wires of a resized cell again after
each change. Without that, resized cells were timed with no wire and the chains came out up
to 0.15 ns off. The repair round trims the chains again on the extracted wires, because
routing moved the tile pins 67 ps apart.

.. code-block:: text

   Clock clk at slow (flow/checks/clock_report.tcl on build/top/6_final.odb)
     top registers        3107  2.478 to 2.676 ns, mean 2.570
     tile clock pins         4  1.142 1.141 1.180 1.184 ns, spread 0.044
     tile registers          4  2.539 2.538 2.577 2.581 ns mean, with 1.313 to 1.480 ns inside each tile
     u_gain3/u_macro/A_CLK        2.324 ns, lead 0.246
     both levels: insertion 2.810 ns late, skew with OCV 0.546 ns
   PASS  insertion, both levels         2.810 ns, under 5.1
   PASS  skew with OCV, both levels     0.546 ns, under 0.7
   PASS  tile clock pin spread          0.044 ns, at most 0.050
   FAIL  SRAM clock lead                0.246 to 0.311 ns, 0.30 +- 0.05
   PASS  registers after the mean       0.106 ns, at most 0.2

Repair on extracted parasitics
------------------------------

The repair round (``make top-eco``) reads the extraction of the routed top, repairs slew and
load, setup with the test pins held low and hold with them free, legalizes only new and
resized cells, reroutes every net whose pins changed and runs up to five antenna passes. It
reached +0.045 ns on estimates and -0.126 ns once extracted, on one path from ``load_valid``
to ``u_loader.space_reg``. The capturing flop is clocked about 0.27 ns before the register
mean, and the path's input budget of 4.6 ns is counted from that mean.

The fix stage (``make top-fix``) then puts a buffer at every port that met logic directly,
repairs slew and load again (the antenna passes had put diodes on long nets after their last
repair), repairs setup, and buffers every net on a failing path whose driver slews over 0.6 ns.
A trial with the slow-net buffer alone took the routed top from -0.126 to +0.089 ns. With the
port buffers, 546 cells changed and 1,918 nets were rerouted, and the same path came back at
-0.170 ns.

======================================  ==============  =========  =========
Stage                                   slow setup      slow hold  fast hold
======================================  ==============  =========  =========
placement, ideal clocks                 +0.058          n/a        -0.613
tree, after repair                      -0.014          +0.045     +0.030
global route, after repair              -0.107          +0.126     +0.030
detailed route, extracted               -0.130          +0.082     +0.034
repair round, extracted                 -0.040          +0.102     +0.070
fix stage, extracted                    -0.170          +0.104     +0.062
======================================  ==============  =========  =========

Global route had no overflow (Metal2 34.9%, Metal3 42.0%, Metal4 17.3%, Metal5 27.9%).
Detailed routing ends with 0 violations and ``check_antennas`` finds none. Hold buffers are
624 cells, 10,190 um2 or 2.68% of 380,391 um2 of cell area.

.. image:: top_final.png
   :width: 420

Stricter antenna deck
---------------------

The kit's antenna deck with the diode credit removed was run once on the repair round's GDS
(before the fix stage). It flags four gates with cumulative ratios of about 342, 236, 206 and
201. The first, near (2085.7, 1021.4) um, is on a tile-edge net. The two above 220 are open.

Sign-off
--------

``signoff run signoff/clutter_gen.toml --out build/signoff_top_full -j 8 --record`` on the fix
stage's database took 26 minutes, 25 of them in DRC, and ended ``SIGNOFF FAIL`` with 24
checks passed. DRC found 0 violations, LVS is clean, static drop is 0.157% against 2.0%,
power 145.8 mW on the workload, and the level check found the tile's run passed.

.. code-block:: text

   slack       setup/func/slow -0.16927 ns, load_valid to u_loader.space_reg$_SDFF_PN1_/D; 1 of 8354 endpoints
   electrical  slew 2 pins over, worst u_record0/u_port.read_data[7]$_DFF_P_/SCD 2.57 ns (at most 2.507)
               capacitance 1 pin over, u_feeder0/feed_record[6]$_DFF_P_/Q 397.4 fF (at most 300)
   antenna     net7269 on Metal2 at u_feeder0/_063_/C (ratio 233.67, at most 200.00)
   equiv       5 of 3164 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0..4]
   rtl         77 of 3495 registers' next states differ from the RTL: u_gain_pass.tile_pipe[0], ...
               407 of 3164 macro inputs differ from the RTL
   crossings   u_sequencer.state[2] (clk) to u_top_ring.u_status_sync.first_sync_reg[1] (ring_clk)

The run before the fix stage had 39 slew pins, 3 load pins and 114 ports without a buffer,
and 17 unlisted crossings, of which the new ``[[crossing]]`` entries cover all but the
sequencer's decoded state. That crossing is a design fault, since the decode sits ahead of the
synchronizer. The equivalence miss comes from the scan order at the top, whose own flops are
stitched ahead of tile 0.

Own checks on the same databases
--------------------------------

.. code-block:: text

   PASS flat_timing: mode func, every boundary path meets setup slow, hold slow, hold fast, every loaded net annotated
     u_tile1 to u_tile2  hold fast 0.475, setup slow 5.002 (222 endpoints)
     u_tile3 east to top hold fast 0.160 (154 endpoints)
   PASS flat_timing: mode shift, ...
   FAIL clock_sinks: clk port registers within 0.057 ns of their tile's mean, at most 0.050
     insertion 2.835, skew 0.688 with common path credit, tile pins 0.038, SRAM lead 0.284 to 0.348
   PASS scan_shift: clutter_tile chains 436/437/436/436/35, clutter_gen chains 2521/2525/2521/2520/203, 0 mismatches
   PASS pins: 666 pairs, worst height offset 0.000 um
   PASS channels: widths 19.68 19.68 19.68 um
   PASS hold: tile 4.30%, top 2.68% of cell area
   PASS area: tile 56.6%, feeder band 64.3%, memory band 63.8%
   PASS drop: tile 0.258% + top 0.157% = 0.416%, budget 3.0%

Not run or open
---------------

A second repair round with the final scripts was not run. The slow path from ``load_valid``
needs its capturing flop's clock moved later or the decode moved next to the port.
