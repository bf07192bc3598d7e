Rebuild of both levels on a new machine
=======================================

Both levels were rebuilt from a clean build folder (``make tile-abstract``, then ``make top-eco`` and
``make top-gds``; 4 threads, 8 for detailed routing) and went through their full sign-off runs. The tile
came out figure for figure as on 2026-12-22 (SIGNOFF PASS, setup +0.958 ns, hold +0.007 ns, 320,973 um2).
The top now meets timing in both modes. Its sign-off run ends ``SIGNOFF FAIL`` on four pins over the fanout
limit and on five pending rows under which nothing fails any more.

Load port
---------

The last sign-off miss, ``load_valid`` to ``u_loader.space_reg`` at -0.169 ns, ran behind the buffer tree of
``push``, which enables the 64 head register flops, and then through five gates. The prediction now selects on
``load_valid`` itself, between two kept wires (``space_idle``, ``space_taken``), and the synthesized path is an
inverter and one ``o21ai`` ahead of the flop. A Yosys equivalence run of the old against the new loader proved
all 313 points, and failed once with the two mux inputs swapped. The top bench passes on the new RTL.

Global routing across tile 0
----------------------------

The first route of this rebuild stopped on congestion (GRT-0116):

.. code-block:: text

   Metal2   41.64%   overflow 1161
   Metal3   46.18%   overflow 7727
   Metal4   18.94%   overflow 206
   Metal5   26.44%   overflow 15

The 8,238 overflowing gcells lay over tiles 0 and 1, on capacity 0. Placement had moved 197 port buffers,
now inserted before global placement, into the unfenced west strip beside tile 0, up to 270 um north of their
ports, and their nets to the bands crossed the tile. The buffers now join the feeder band's fence, whose
height the ports share. The next route had no overflow (Metal2 35.9%, Metal3 40.9%, Metal4 16.9%,
Metal5 26.8%).

Stages
------

======================================  ==============  =========  =========
Stage                                   slow setup      slow hold  fast hold
======================================  ==============  =========  =========
placement, ideal clocks                 -0.011          n/a        -0.590
tree, after repair                      -0.053          +0.085     +0.029
global route, after repair              -0.109          +0.054     +0.031
detailed route, extracted               +0.112          -0.064     +0.008
repair round, on extraction             +0.169          +0.153     +0.080
repair round, rerouted and extracted    -1.107          +0.126     +0.067
fix stage, rerouted and extracted       +0.115          +0.126     +0.063
sign-off, func                          +0.115          +0.126     +0.063
======================================  ==============  =========  =========

The repair round put an ``sg13g2_buf_1`` (``fanout7434``) in front of an SRAM broadcast net. Routed across the
memory band with 13 diodes, it drove 0.73 pF and slewed 4.63 ns at ``u_record2/_219_/B_N``. The fix stage
resized and buffered it and left no slew or load miss. It also added a second buffer on 33 ports, because it
counts an antenna diode on a port net as logic, and no input path needed a late capture cell. The tree stage
left the top's registers 0.13 ns after the tiles' once its delay chain was legalized. The repair round trimmed
the chain back to -0.004 ns.

.. code-block:: text

   Clock plan at slow (flow/checks/clock_report.tcl on build/top/6_final.odb)
   PASS  insertion, both levels         2.902 ns, under 5.1
   PASS  skew with OCV, both levels     0.542 ns, under 0.7
   PASS  tile clock pin spread          0.010 ns, at most 0.050
   PASS  SRAM clock lead                0.283 to 0.325 ns, 0.30 +- 0.05
   PASS  registers after the mean       0.094 ns, at most 0.2

.. image:: top_final.png
   :width: 420

Sign-off
--------

``signoff run signoff/clutter_gen.toml --out build/signoff_top_full -j 8 --record`` took 33 minutes, most of them
in DRC, and ended ``SIGNOFF FAIL`` with 24 checks passed. DRC found 0 violations, LVS is clean, static drop is
0.157% against 2.0%, power 145.7 mW on the workload.

.. code-block:: text

   slack       setup func slow +0.115, shift slow +0.260; hold func fast +0.063, shift fast +0.063
   electrical  fanout: 4 pins over; worst clkbuf_0_ring_clk_regs/X 16 (at most 8), u_gain1/wire5127/X 13
   equiv, rtl, crossings, antenna, slack: nothing fails under the pending row, remove the row

The five stale rows were removed from ``signoff/pending`` after the run, and the electrical row now holds the
fanout figure.

Own checks on the same databases
--------------------------------

.. code-block:: text

   PASS flat_timing: mode func and mode shift, every boundary path meets setup slow, hold slow, hold fast
     u_tile1 to u_tile2  hold fast 0.497 (222 endpoints); u_tile3 east to top hold fast 0.154 (154 endpoints)
   FAIL clock_sinks: clk port registers within 0.057 ns of their tile's mean, at most 0.050
     insertion 2.902, skew 0.613 with common path credit
   PASS scan_shift: clutter_tile chains 436/437/436/436/35, clutter_gen chains 2519/2523/2519/2518/203, 0 mismatches
   PASS four_state: no control output unknown at 463 clk and 98 ring_clk edges
   PASS pins: 666 pairs; channels 19.68 um; hold buffers tile 4.30%, top 2.98%
   PASS area: tile 56.6%, feeder band 64.8%, memory band 61.4%; drop 0.258% + 0.157% = 0.416%

The kit's antenna deck without the diode credit ran on the final GDS (about 15 minutes). It flags five gates with
ratios of 683, 480, 233, 218 and 201. The two largest lie beside tile 3's south edge, near (1882, 1025) and
(1892, 1029) um.

Not run or open
---------------

The fanout misses and the strict antenna gates were not repaired. A trial of the repair round with
``sg13g2_buf_1`` kept out was stopped during its reroute, so its effect is not known. The tile's port-register
spread is unchanged.
