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
reason = "the placement flow puts the top's own flops on the chains ahead of tile 0"
