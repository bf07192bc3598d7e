# clutter_tile global and detailed routing

set ::clock_tree_built 1
set stage_input $::env(TILE_BUILD)/4_cts.odb
source flow/tile/load.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set reports $::env(TILE_BUILD)/reports

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s slack at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Global routing
# The tile has no Metal5 signals, so Metal3 keeps the light adjustment of
# the layers above it, and Metal2, which the cell pins crowd, the heavy one.
set_global_routing_layer_adjustment Metal2 $::env(TILE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TILE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TILE_ADJUST_METAL4)
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "Global route"

# Repair at global route
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent $::env(TILE_HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "Repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antennas
repair_antennas $::env(TILE_ANTENNA_CELL) -iterations 5 -ratio_margin 10
check_placement
check_antennas -report_file $reports/5_antennas_global.rpt
global_connect
estimate_parasitics -global_routing
report_slack "Antennas repaired"

# Detailed routing starts only from a clean global route with timing nearly met.
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    if {$slack < $::env(TILE_ROUTE_MIN_SLACK)} {
      write_db $::env(TILE_BUILD)/5_1_grt.odb
      error [format "%s slack %.3f ns at %s after global route, below %s ns" $side $slack $corner $::env(TILE_ROUTE_MIN_SLACK)]
    }
  }
}
write_db $::env(TILE_BUILD)/5_1_grt.odb

# Detailed routing
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log \
  -droute_end_iter 64 -verbose 1

# Antennas left by the router
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(TILE_ANTENNA_CELL) -iterations 1
  global_connect
  detailed_route -output_drc $reports/5_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_antennas.rpt

report_design_area
write_db $::env(TILE_BUILD)/5_route.odb

# Extracted parasitics for the hold repair
# Extraction drops the router's patches from the wires in this session, so
# it runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(TILE_BUILD)/5_route.spef
