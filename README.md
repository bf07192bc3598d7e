# Clutter generator

The clutter generator is the bistatic radar clutter engine of a scene emulator, built as one hard macro in IHP SG13G2 at
117.5 MHz (8.51 ns). Four identical tiles (`clutter_tile`) each take one ground patch a cycle, form its Doppler phase for
three pulse lanes, look up sine and cosine, scale by the patch gain and sum over the range ring. The top (`clutter_gen`)
holds ten SRAMs, the load port, the register ring, the gain pass, one feeder a tile and the output FIFO, and sends one
96-bit word of three complex samples for every ring, one ring every 16 cycles.

<img src="runs/2026-12-23-closure/top_final.png" width="420" alt="routed top: four tiles in a row at the north, SRAM rows below">

The design is not signed off. The tile passes its full sign-off run (SIGNOFF PASS). The top is routed and meets setup
(+0.097 ns) and hold (+0.050 ns) in both modes, with DRC 0, LVS clean and no pin over the fanout limit, but its full
sign-off run of the closure pass ends SIGNOFF FAIL. The flow's fanout split had given 30 new cells the names of their
output nets, which sign-off's netlist readers refuse and its extraction cannot annotate, and three flops drive more
than their load limit. Both are fixed in the flow since that run. On the top rebuilt with the fixes (commit 6ae63da), a partial sign-off run
found every net annotated, no electrical miss, setup +0.102 ns and hold +0.049 ns, and the netlist checks passing,
but DRC, LVS, power, IR drop and the own checks were not run on it, so it is not signed off either. The figures below
come from the closure pass (runs/2026-12-23-closure): the tile built at commit f938ecc, the top at c180f46.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at slow_1p08V_125C, 5% OCV, 0.25 ns uncertainty | 8.51 ns | tile +1.149 ns; top +0.097 ns (func), +0.950 ns (shift), 30 top nets unannotated | sign-off, closure pass |
| Hold, fast corner | >= 0 with 50 ps uncertainty | tile +0.040 ns; top +0.050 ns | same runs |
| Flat timing across the tiles | setup and hold on every neighbour path | every path and boundary met in func and shift, least neighbour hold at fast 0.449 ns; the check fails on the 30 unannotated nets | `make flat-timing`, closure pass |
| Clock insertion and skew | at most 5.1 ns and 0.7 ns over every sink of both levels | 2.875 ns and 0.730 ns (flat, slow, OCV, common path credited; open) | `make clock-sinks`, closure pass |
| Tile clock pins | within 50 ps | 24 ps (flat) | same run |
| Tile port registers | within 50 ps of the tile mean | 59 ps flat, 45 ps on the tile's own extraction (open after three attempts) | same run |
| SRAM clock lead | 0.3 ns ahead of the register mean | 0.286 to 0.411 ns (open, u_record3 early) | same run |
| Fanout | at most 8 on every pin | none over at either level | sign-off, closure pass |
| Antennas, kit deck without diode credit | no gate over a ratio of 220 | one gate at 200.3 | `make antenna-strict`, closure pass |
| Throughput | one ring every 16 cycles | 16.00 cycles over 96 rings, bit-exact | top bench `test=workload`, sign-off goal |
| Scan shift, both clocks | 40 ns, every chain | not run on the closure pass; every chain shifted on 2026-12-23 (top-rebuild) | `make scan-sim` |
| Four-state reset | no control output unknown after reset | not run on the closure pass; none unknown on 2026-12-23 (top-rebuild) | `make four-state` |
| Tile cells | about 17,000 (ceiling 34,000) | 19,467 all, 18,461 without buffers, LANES = 3 | tile synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 12,059 synthesized, 21,117 placed | sign-off, closure pass |
| Outline | tile at most 590,000 um2, top at most 5,000,000 um2 | 585,859 and 4,991,574 um2 | sign-off goals, closure pass |
| Utilization, channels, hold buffers, drop | as in the plan | not run on the closure pass; all passed on 2026-12-23 (top-rebuild) | `make own-checks` |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL, every miss listed in `signoff/pending` | closure pass |

Sizes: tile die 541.92 x 1081.08 um, top die 2375.04 x 2101.68 um. The runs behind each figure are in `runs/`.

## Open items

The open items stand in `signoff/pending` with their figures. Closed in the closure pass: the fanout misses (the
ring_clk register root, the gain mask wire buffers and the diode-loaded nets are now split), the strict antenna
gates at the tile edges and SRAM inputs, the port buffers doubled by diodes, and the weak buffers of the repair
round. Open:

- The 30 nets named like their cells and the three load misses. The flow now renames the nets in the fix and final
  stages and buffers any driver still over its limit. The rebuilt top passed a partial sign-off run of the parasitics,
  electrical, slack and netlist checks, and a full run is still to come. The RTL comparison, power and IR drop rows
  stay pending until then.
- The tile's port registers spread 59 ps from the tile mean in the flat check against 50. Three attempts in the
  tile's tree and repair stages brought the tile's own figure to 45 ps, and the flat check's midpoint of early and
  late arrival adds about 14 ps.
- Clock skew 0.730 ns against 0.7 and the SRAM lead of u_record3 (0.411 ns) in the flat check, read with the 30
  unannotated nets, so their cause is not settled.
- Scan shift, four-state and the own checks were not run on the closure databases.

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

Stage targets: `make tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-gds
tile-signoff tile-abstract` and `make top-synth top-floorplan top-place top-cts top-route top-eco top-fix top-final
top-gds top-signoff`. A stage reruns only when the content of its inputs changes.
