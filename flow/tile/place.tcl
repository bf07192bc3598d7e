# clutter_tile placement

set stage_input $::env(TILE_BUILD)/2_floorplan.odb
source flow/tile/load.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)

# Global placement
# Its timing-driven repair and the repair below leave out
# TILE_REPAIR_DONT_USE.
set_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]
global_placement -density $::env(TILE_PLACE_DENSITY) -timing_driven

# Scan chains
source flow/tile/chains.tcl

# Port buffers
# buffer_ports skips scan_en and scan_mode, which the SDC holds by case
# analysis, so they get their buffers by hand.
buffer_ports -inputs -outputs
foreach port_name {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port_name -buffer_name ${port_name}_buffer
}

# Repair
estimate_parasitics -placement
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
unset_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]

# Detailed placement
detailed_placement
optimize_mirroring
check_placement

# Buffers from repair join the supply nets only by a new global connect.
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(TILE_BUILD)/3_place.odb
