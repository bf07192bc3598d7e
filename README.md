# Clutter generator

The clutter generator is the bistatic radar clutter engine of a scene emulator, built as one hard macro in IHP SG13G2 at
117.5 MHz (8.51 ns). Four identical tiles (`clutter_tile`) each take one ground patch a cycle, form its Doppler phase for
three pulse lanes, look up sine and cosine, scale by the patch gain and sum over the range ring. The top (`clutter_gen`)
holds ten SRAMs, the load port, the register ring, the gain pass, one feeder a tile and the output FIFO, and sends one
96-bit word of three complex samples for every ring, one ring every 16 cycles.

<img src="runs/2026-12-24-closure/top_final.png" width="420" alt="routed top of the closure pass: four tiles in a row at the north, SRAM rows below">

The latest release is 1.0, built from commit 0354451 (runs/2026-12-23-release). The figures below come from the
closure pass of 2026-12-24, built from commit 6b14933 in an empty build folder (runs/2026-12-24-closure). Both
levels pass their full sign-off runs there (SIGNOFF PASS, tile 29 checks, top 30 with `--record` and 31 in `make
signoff`). The design is not signed off, because the flat clock check still fails on the tile's port registers,
which spread 59 ps against 50. Flat timing, scan shift, four-state, the strict antenna deck, the hand-off and the
other own checks pass.

## Targets and results

All figures are from the closure pass at commit 6b14933 (runs/2026-12-24-closure). The tile is identical to release
1.0.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at slow_1p08V_125C, 5% OCV, 0.25 ns uncertainty | 8.51 ns | tile +1.149 ns; top +0.152 ns (func), +0.641 ns (shift) | sign-off |
| Hold, fast corner | >= 0 with 50 ps uncertainty | tile +0.040 ns; top +0.065 ns | sign-off |
| Flat timing across the tiles | setup and hold on every neighbour path | every path and boundary met in func and shift, least hold between tiles at fast 0.490 ns | `make flat-timing` |
| Clock insertion and skew | at most 5.1 ns and 0.7 ns over every sink of both levels | 2.833 ns and 0.618 ns (flat, slow, OCV, common path credited) | `make clock-sinks` |
| Tile clock pins | within 50 ps | 4 ps (flat) | `make clock-sinks` |
| Tile port registers | within 50 ps of the tile mean | 59 ps flat, 45 ps on the tile's own extraction (open after three attempts) | `make clock-sinks` |
| SRAM clock lead | 0.3 +- 0.05 ns ahead of the register mean | 0.290 to 0.312 ns | `make clock-sinks` |
| Fanout | at most 8 on every pin | none over at either level | sign-off |
| Antennas, kit deck without diode credit | no gate over a ratio of 220 | no gate flagged | `make antenna-strict` |
| Static IR drop | 3% per rail, shared between levels | tile 0.246%, top 0.158%, sum 0.403% | sign-off, `make own-checks` |
| Power | reported | 146.0 mW on the workload at typical | top sign-off |
| Throughput | one ring every 16 cycles | 16.00 cycles over 96 rings, bit-exact | top bench `test=workload`, sign-off goal |
| Scan shift, both clocks | 40 ns, every chain | every chain of both netlists, 0 mismatches | `make scan-sim` |
| Four-state reset | no control output unknown after reset | none unknown | `make four-state` |
| Tile cells | about 17,000 (ceiling 34,000) | 19,467 all, 18,461 without buffers, LANES = 3 | tile synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 12,059 synthesized | top sign-off |
| Outline | tile at most 590,000 um2, top at most 5,000,000 um2 | 585,859 and 4,982,597 um2 | sign-off goals |
| Channels, pin pairs, hold buffers | as in the plan | channels 19.68 um, 666 pin pairs aligned, hold buffers tile 4.45% and top 2.72% | `make own-checks` |
| Utilization after routing | plan plus tolerance and 15% growth | tile 56.6%, memory band 64.0%, feeder band 65.2% | `make own-checks` |
| Sign-off | SIGNOFF PASS at both levels | tile and top SIGNOFF PASS | sign-off |

Sizes: tile die 541.92 x 1081.08 um, top die 2375.04 x 2097.90 um. The runs behind each figure are in `runs/`.

## Open items

The open items stand in `signoff/pending` with their figures.

- The tile's port registers spread 59 ps from the tile mean in the flat check against 50. Three attempts in the
  tile's tree and repair stages brought the tile's own figure to 45 ps. Sign-off's extraction of the tile reads
  50 ps, and the rest comes from the flat context. The early groups already have their smallest leaf driver, so
  the next step is a delay stage in front of them.
- The margin stage buffers the drivers within 3% of their load limit on the flow's extraction, which read up to about
  2% lower than sign-off's on one build (u_record0's A_DOUT[37] at 63.27 fF against 64, now 60.82 fF). A larger gap
  would pass the stage and fail sign-off.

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
(the top with all four tiles as netlists and extracted parasitics), `make antenna-strict` (the kit's antenna deck
without its net-wide diode credit, which the sign-off command does not run), and `make own-checks` (pin pairs, channels, hold
buffers, utilization and the added static drop). Each own check has a self-test that makes it fail on a bad copy of its
input (`make selftest-scan-sim selftest-four-state own-checks-selftest`, `scripts/selftest_flat_timing.sh`). The
throughput is judged by the sign-off command's goal on the workload run, so it has no script of its own.
`make handoff` packs the GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner and SDC per mode and corner of both levels into `build/handoff`, with a manifest, from databases that match their sign-off reports, and `make handoff-check` loads each view into OpenROAD, OpenSTA and KLayout.

Stage targets: `make tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-hold tile-final tile-gds
tile-signoff tile-abstract` and `make top-synth top-floorplan top-place top-cts top-route top-eco top-fix top-margin top-final
top-gds top-signoff`. A stage reruns only when the content of its inputs changes.
