# Clutter generator

The clutter generator is the bistatic radar clutter engine of a scene emulator, built as one hard macro in IHP SG13G2 at
117.5 MHz (8.51 ns). Four identical tiles (`clutter_tile`) each take one ground patch a cycle, form its Doppler phase for
three pulse lanes, look up sine and cosine, scale by the patch gain and sum over the range ring. The top (`clutter_gen`)
holds ten SRAMs, the load port, the register ring, the gain pass, one feeder a tile and the output FIFO, and sends one
96-bit word of three complex samples for every ring, one ring every 16 cycles.

<img src="runs/2026-12-23-top-rebuild/top_final.png" width="420" alt="routed top: four tiles in a row at the north, SRAM rows below">

The design is not signed off yet. The tile has passed its full sign-off run (SIGNOFF PASS). The top is routed and
meets setup (+0.115 ns) and hold (+0.063 ns) in both modes, and its full sign-off run fails on four pins over the
fanout limit, which leave the electrical check open, and on pending rows that no longer fail. DRC, LVS, IR drop,
the RTL and equivalence comparisons, crossings, clocks, grid and the level check pass.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at slow_1p08V_125C, 5% OCV, 0.25 ns uncertainty | 8.51 ns | tile +0.958 ns; top +0.115 ns (func), +0.260 ns (shift) | tile sign-off 2026-12-22, rebuilt 2026-12-23; top sign-off 2026-12-23 (rebuild) |
| Hold, fast corner | >= 0 with 50 ps uncertainty | tile +0.007 ns; top +0.063 ns | same runs |
| Flat timing across the tiles | setup and hold on every neighbour path | tile-to-tile hold at fast 0.497 ns or more, tile 3 to top 0.154 ns; every boundary path met in func and shift | `make flat-timing`, 2026-12-23 rebuild |
| Clock insertion and skew | at most 5.1 ns and 0.7 ns over every sink of both levels | 2.902 ns and 0.613 ns (flat, slow, OCV, common path credited) | `make clock-sinks`, 2026-12-23 rebuild |
| Tile clock pins | within 50 ps | 10 ps (flow report) | top final stage, same rebuild |
| Tile port registers | within 50 ps of the tile mean | 57 ps (open) | `make clock-sinks`, same rebuild |
| SRAM clock lead | 0.3 ns ahead of the register mean | 0.283 to 0.325 ns (flow report), passes in the flat check | same rebuild |
| Throughput | one ring every 16 cycles | 16.00 cycles over 96 rings, bit-exact | top bench `test=workload`, sign-off goal |
| Scan shift, both clocks | 40 ns, every chain | every chain shifts through (tile 436/437/436/436/35 flops, top 2519/2523/2519/2518/203) | `make scan-sim`, 2026-12-23 rebuild |
| Four-state reset | no control output unknown after reset | none unknown at 463 clk and 98 ring_clk edges | `make four-state` |
| Tile cells | about 17,000 (ceiling 34,000) | 19,467 all, 18,461 without buffers, LANES = 3 | tile synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 12,059 synthesized | top synthesis, 2026-12-23 rebuild |
| Utilization | tile 58%, top's regions 52% at the start | tile 56.6%, feeder band 64.8%, memory band 61.4% routed | `make own-checks`, 2026-12-23 rebuild |
| Channels between tiles | at most 20 um, pins aligned | 19.68 um, 666 pin pairs aligned | same run |
| Hold buffers | under 8% of cell area | tile 4.30%, top 2.98% | same run |
| Static IR drop | 1.0% tile plus 2.0% top, 3% in all | tile 0.258% + top 0.157% = 0.416% | same run, from both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (fanout on 4 pins open; stale pending rows), every miss listed in `signoff/pending` | 2026-12-23 |

Sizes: tile die 541.92 x 1081.08 um, top die 2375.04 x 2101.68 um. The runs behind each figure are in `runs/`.

## Open items

The open items stand in `signoff/pending` with their figures. Four pins of the top drive more than the fanout limit
of 8, among them the root buffer of the ring_clk register tree. The tile's port registers spread 57 ps from the tile
mean against 50, which the tile's own clock tree sets. The stricter antenna deck, which the sign-off command does not
run, flags three gates above a ratio of 220, the two largest beside tile 3's south edge. The tile's fast hold has
only 7 ps to spare. The sign-off run of 2026-12-23 also failed on five pending rows (slack, antenna, equiv, rtl,
crossings) under which nothing fails any more, and those rows were removed after it.

The fix stage counts an antenna diode on a port net as logic, so 33 ports got a second buffer in the rebuild, and
the repair round can still place an `sg13g2_buf_1` in front of a long net, which the fix stage then repairs. Both
are known weaknesses of the flow, not of the design.

## RTL freeze

The RTL is frozen at commit 873fdf6. Its sign-off run passes the bench, gate-level simulation, equivalence, RTL
comparison and crossing checks. Later RTL changes need a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clutter_pkg.sv` holds the shared constants |
| `tb/` | the top testbench and the tile's own bench |
| `model/` | the bit-exact NumPy reference model, which writes the vectors in `tests/cases/` |
| `flow/` | synthesis settings, constraints by mode, OpenROAD stages and floorplan checks for both levels |
| `signoff/` | sign-off configurations and the locked limits of each level |
| `doc/` | specification, interface, arithmetic, integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the landing checks, generators and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off judge), OpenROAD with ORFS, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python needs NumPy, and pytest for the
model's tests.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It checks the model's vectors
and makes them fail once on an edited copy, runs `signoff run --only lock,design,bench,coverage` and then `--only
mutants` at both levels, runs the four-state simulation and its bad-input self-test, takes the tile through placement
with its floorplan check and `signoff run --early`, and places the top on early tile views for its own early run and
floorplan check. Each floorplan check is also shown to fail on a bad settings file. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks: `make scan-sim`
(scan shift through every chain of both routed netlists), `make four-state`, `make flat-timing` and `make clock-sinks`
(the top with all four tiles as netlists and extracted parasitics), and `make own-checks` (pin pairs, channels, hold
buffers, utilization and the added static drop). Each own check has a self-test that makes it fail on a bad copy of its
input (`make selftest-scan-sim selftest-four-state own-checks-selftest`, `scripts/selftest_flat_timing.sh`). The
throughput is judged by the sign-off command's goal on the workload run, so it has no script of its own.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff`.

Stage targets: `make tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-gds
tile-signoff tile-abstract` and `make top-synth top-floorplan top-place top-cts top-route top-eco top-fix top-final
top-gds top-signoff`. A stage reruns only when the content of its inputs changes.
