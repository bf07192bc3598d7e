Release 1.0
===========

Release 1.0 was built from commit 0354451 in a clean clone of the repository,
with ``build`` linked to an empty folder. One ``make signoff`` run at the
pinned thread counts (OpenROAD 4 threads, top sign-off ``-j 8``) rebuilt both
levels from synthesis to GDS, signed each off, wrote the hand-off and ran the
project's own checks. ``signoff run --release`` was then run at each level on
the same build.

Commands::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff
    signoff run signoff/clutter_tile.toml --release --out build/signoff_tile_release -j 4
    signoff run signoff/clutter_gen.toml --release --out build/signoff_top_release -j 6

The first tile ``--release`` run was started with ``--record`` and stopped
at once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``). It was started again without it.

Time
----

==============================================  ========  ========
Step (``make signoff``)                         Started   Took
==============================================  ========  ========
tile, synthesis to GDS                          19:26:47  38 min
tile sign-off                                   20:04:51  7 min
tile timing views                               20:11:37  1 min
top, synthesis to GDS                           20:12:13  120 min
top sign-off                                    22:12:45  45 min
hand-off and own checks, side by side           22:58:11  20 min
whole run                                                 232 min
==============================================  ========  ========

The tile's ``--release`` run took 10 minutes while the top was built, and the
top's took 17 minutes beside the own checks. Within the top's 120 minutes,
the clock tree took 17, routing 37, the repair round 25 and the fix stage 38 (with its two SRAM
clock rounds).

Verdicts
--------

==============  ============================================================
level           ``signoff run`` (1.6d)
==============  ============================================================
clutter_tile    SIGNOFF PASS, 29 checks, in the ``make signoff`` run and
                with ``--release``
clutter_gen     SIGNOFF PASS, 31 checks, in the ``make signoff`` run and
                with ``--release``
==============  ============================================================

::

    SIGNOFF PASS clutter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS clutter_gen: 31 passed; not applicable: frozen, rebuilt, faults

The tile came out identical to the closure pass (same slack to the last
digit), and the top's stages up to the repair round gave the same figures as
there. Only the top's fix stage changed.

==============  ======  ======  =====  ======  ======  ======
level, mode     setup                  hold
--------------  ---------------------  ----------------------
                slow    typ     fast   slow    typ     fast
==============  ======  ======  =====  ======  ======  ======
tile, func      +1.149  +2.715  +3.283 +0.402  +0.248  +0.040
tile, shift     +6.822  +7.510  +7.891 +0.402  +0.248  +0.040
top, func       +0.102  +1.700  +2.435 +0.116  +0.079  +0.041
top, shift      +0.939  +4.110  +5.824 +0.116  +0.079  +0.041
==============  ======  ======  =====  ======  ======  ======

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
        0.1017  u_sequencer.pass_owns$_SDFFE_PN0P_ -> u_loader.space_reg$_SDFF_PN1_
        0.1717  u_gain_pass.tx_partial[4]$_DFF_P_ -> u_gain_pass.inner[15]$_DFF_P_
        0.1832  u_gain_pass.rx_second[1]$_DFF_P_ -> u_gain_pass.rx_partial[19]$_DFF_P_
    top hold, fast:
        0.0408  u_record3/u_port.mem_read$_SDFF_PN0_ -> u_record3/u_macro
        0.0495  u_sequencer.west_velocity[16]$_SDFF_PN0_ -> u_sequencer.west_pulse[16]$_SDFFE_PN0P_
        0.0506  u_sequencer.west_velocity[20]$_SDFF_PN0_ -> u_sequencer.west_pulse[15]$_SDFFE_PN0P_

The least hold moved to u_record3's inputs, whose clock pin the fix stage
now delays to its lead. Other figures: worst slew 0.472 ns against 0.595, no
pin over a fanout of 8, DRC and LVS clean, 146.2 mW on the workload at
typical, static drop 0.158% on VDD and 0.155% on VSS at the top and 0.246%
and 0.215% in the tile.

Own checks
----------

::

    PASS handoff
    PASS scan_shift
    PASS four_state
    PASS flat_timing
    FAIL clock_sinks (log: build/signoff_all/clock_sinks.log)
    PASS antenna_strict
    FAIL own_checks (log: build/signoff_all/own_checks.log)
    10 passed, 2 failed

================  ======================================================================
check             result
================  ======================================================================
flat_timing       PASS in func and shift. Least hold at fast between tiles 0.488 ns,
                  feeders to tiles 0.410 ns, tile 3 to the top 0.236 ns
clock_sinks       FAIL on the tile's port registers only: -0.059 to +0.026 ns from
                  their tile's mean against 0.050. Skew 0.671 ns (0.7), insertion
                  2.885 ns (5.1), tile pin spread 0.024 ns (0.050) and SRAM lead 0.280
                  to 0.350 ns (0.30 +- 0.05) pass. The lead of u_gain2 sits at the
                  upper edge of its tolerance
scan_shift        PASS, tile chains 436/437/436/436/35 and top chains
                  2519/2523/2519/2518/203 flops, 0 mismatches
four_state        PASS, no control output unknown after both resets held 160 ns
antenna_strict    PASS, 3 gate polygons flagged, worst ratio 200.3, none over 220
own checks        4 of 5. Pins (666 pairs), channels (19.68 um), hold buffers (tile
                  4.45%, top 2.70%) and drop (0.403% of 3%) pass. Area fails: the
                  feeder band fills 66.8% of its rows against its ceiling of 66.7%
hand-off          PASS, 32 files. Both LEFs and netlists loaded into OpenROAD, each
                  GDS matched its LEF in KLayout, each level's Liberty at slow,
                  typical and fast linked in a wrapper, and the netlists with each
                  corner's Liberty, SPEF and SDC timed in OpenSTA with the same worst
                  setup and hold slack as sign-off in both modes
================  ======================================================================

Not signed off
--------------

Both levels pass sign-off, but the design is not signed off, because two of
the project's own checks fail. Both stay in ``signoff/pending``:

* The tile's ``clk`` port registers spread 59 ps from their tile's mean in
  the flat check against 50 ps, after three attempts (runs/2026-12-23-closure).
* The top's feeder band is 0.1 point over its utilization ceiling after
  routing. The ceiling is the plan's 52% plus the placement tolerance, with
  15% of growth, and the closure pass's antenna diodes and fanout buffers
  took the band over it.

Nothing else failed or was skipped. The DRC of the top's sign-off checks
the tiles and SRAMs as black boxes (each tile passes DRC in its own run).

Layout
------

.. image:: top_final.png

.. image:: tile_final.png
