# Clutter generator

The clutter generator is the bistatic radar clutter engine of a scene emulator, built as one hard macro in IHP SG13G2 at
117.5 MHz (8.51 ns). Four identical tiles (`clutter_tile`) each take one ground patch a cycle, form its Doppler phase for
three pulse lanes, look up sine and cosine, scale by the patch gain and sum over the range ring. The top (`clutter_gen`)
holds ten SRAMs, the load port, the register ring, the gain pass, one feeder a tile and the output FIFO, and sends one
96-bit word of three complex samples for every ring, one ring every 16 cycles.

<img src="runs/2026-12-23-top-closure/top_final.png" width="420" alt="routed top: four tiles in a row at the north, SRAM rows below">

The design is not signed off yet. The tile has passed its full sign-off run (SIGNOFF PASS). The top is routed and
has been through a full sign-off run, which fails on one setup path (-0.169 ns), three electrical pins, one antenna
net, the RTL and equivalence comparisons and one crossing. DRC, LVS, IR drop, clocks, grid and the level check pass.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at slow_1p08V_125C, 5% OCV, 0.25 ns uncertainty | 8.51 ns | tile +0.958 ns signed off; top -0.169 ns on one endpoint (open) | tile sign-off 2026-12-22, top sign-off 2026-12-23 |
| Hold, fast corner | >= 0 with 50 ps uncertainty | tile +0.007 ns; top +0.062 ns | same runs |
| Flat timing across the tiles | setup and hold on every neighbour path | tile-to-tile hold at fast 0.475 ns or more, setup 4.985 ns or more; every boundary path met in func and shift | `make flat-timing`, 2026-12-23 |
| Clock insertion and skew | at most 5.1 ns and 0.7 ns over every sink of both levels | 2.835 ns and 0.688 ns (flat, slow, OCV, common path credited) | `make clock-sinks`, 2026-12-23 |
| Tile clock pins | within 50 ps | 38 ps | same run |
| Tile port registers | within 50 ps of the tile mean | 57 ps (open) | same run |
| SRAM clock lead | 0.3 ns ahead of the register mean | 0.284 to 0.348 ns on both levels' mean | same run |
| Throughput | one ring every 16 cycles | 16.00 cycles over 96 rings, bit-exact | top bench `test=workload`, sign-off goal |
| Scan shift, both clocks | 40 ns, every chain | every chain shifts through (tile 436/437/436/436/35 flops, top 2521/2525/2521/2520/203) | `make scan-sim`, 2026-12-23 |
| Four-state reset | no control output unknown after reset | none unknown at 463 clk and 98 ring_clk edges | `make four-state` |
| Tile cells | about 17,000 (ceiling 34,000) | 19,467 all, 18,461 without buffers, LANES = 3 | tile synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 12,134 all, 11,413 without buffers; 85,223 over both levels | top synthesis, top sign-off |
| Utilization | tile 58%, top's regions 52% at the start | tile 56.6%, feeder band 64.3%, memory band 63.8% routed | `make own-checks`, 2026-12-23 |
| Channels between tiles | at most 20 um, pins aligned | 19.68 um, 666 pin pairs aligned | same run |
| Hold buffers | under 8% of cell area | tile 4.30%, top 2.68% | same run |
| Static IR drop | 1.0% tile plus 2.0% top, 3% in all | tile 0.258% + top 0.157% = 0.416% | same run, from both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL, with every failing check listed in `signoff/pending` | 2026-12-22 and 2026-12-23 |

Sizes: tile die 541.92 x 1081.08 um, top die 2375.04 x 2097.90 um. The runs behind each figure are in `runs/`.

## Open items

The open items stand in `signoff/pending` with their figures. The top's last setup miss is one input path from
`load_valid` whose capturing flop is clocked 0.27 ns before the register mean. The fix stage that put a buffer at every
port left three electrical pins and one antenna net behind. The equivalence check fails on the tile-0 scan inputs,
because the top's own scan flops are stitched ahead of tile 0. The RTL comparison fails on 77 registers of the gain
pass, next to register arrays that synthesis renamed or merged, which is the likely cause but not yet confirmed. The sequencer's decoded state feeds the status synchronizer
through logic, a design fault that the crossing check found. The tile's port registers spread 57 ps from the tile mean
against 50, and the stricter antenna deck flagged two gates above a ratio of 220. The tile's fast hold has only 7 ps
to spare.

The RTL is not frozen yet, because the crossing and RTL comparison faults above call for RTL changes.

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
