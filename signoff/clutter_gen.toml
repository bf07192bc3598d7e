# clutter_gen, the top with four hardened clutter_tile instances
include = "signoff/clutter_gen.limits.toml"
design = "designs/clutter_gen.json"

# SRAMs from the PDK
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/clutter_gen.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/clutter_gen.sdc"]

# the routed tile, its views and its own sign-off run
[[macro]]
name = "clutter_tile"
gds = "build/tile/6_final.gds"
report = "build/signoff_tile_full/report.json"
lef = "build/tile/abstract/clutter_tile.lef"
lib = { slow = "build/tile/abstract/clutter_tile_slow.lib", typical = "build/tile/abstract/clutter_tile_typ.lib", fast = "build/tile/abstract/clutter_tile_fast.lib" }

# Budgets in the modes that the specification leaves open. Scan ports in func get
# half a period; the load and output ports keep their func budgets in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.255]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement flow puts the top's own flops on the chains after tile 3, with a buffer in front of each scan_out"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_reset.first_sync_reg", "u_resets.u_core_reset.second_sync_reg", "u_resets.u_core_srst_sync.first_sync_reg"]
reason = "core reset pin, released on clk by u_core_reset, and sampled by u_core_srst_sync for the reset that is asserted and released on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_resets.u_ring_reset.first_sync_reg", "u_resets.u_ring_reset.second_sync_reg"]
reason = "ring reset pin, released on ring_clk by u_ring_reset"

# Levels between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.control_applied", "u_loader.header_pending", "u_resets.core_ready", "u_resets.ring_ready", "u_sequencer.pass_active", "u_sequencer.run_active", "u_top_ring.shift_acknowledge", "u_top_ring.shift_request"]
reason = "status bits, ready flags and the SHIFT handshake, each a register read as a level by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.shift_hold"]
reason = "SHIFT value held on ring_clk while shift_request is up, loaded on clk only when the synchronized request arrives (u_top_ring.u_request_sync)"
