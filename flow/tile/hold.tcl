# clutter_tile second hold repair, on the extraction of the rerouted layout

# The first repair stage reroutes every net at a new, resized or moved cell,
# and rerouting can change a net's load a great deal: the 830 um feed net
# behind input4126 read 174 fF on the routed tile and 103 fF after the
# reroute, and its register, at 0.164 ns of hold slack in the first repair
# (over the 0.15 ns margin), missed hold by 5 ps at sign-off (build of
# 6b14933 with a root buffer and delay stages). Hold is therefore repaired
# once more on the extraction of the rerouted layout.
set stage_input $::env(TILE_BUILD)/5_eco.odb
source flow/tile/load.tcl
source flow/tile/hold_route.tcl
read_extraction $::env(TILE_BUILD)/5_eco.spef
report_slack "Rerouted"
set placed [placed_cells]
global_route -start_incremental

# Port registers on the rerouted layout
# Rerouting moves the clock nets that the first stage changed, so a leaf
# group that left the spread is sized again here, where every net has its
# extracted wires.
source flow/tile/port_clock.tcl
set sinks [dict keys [dict get [::clock_arrival::latencies] clk]]
set port_pins [port_clock_pins [find_port_registers] $sinks]
report_port_clock "Rerouted" $sinks $port_pins
resize_leaves $port_pins $sinks
report_port_clock "Trimmed again" $sinks $port_pins
repair_hold_and_route "Hold repaired again" 5_hold $placed
report_design_area
write_db $::env(TILE_BUILD)/5_hold.odb
