# clutter_tile fill, final database and timing

set stage_input $::env(TILE_BUILD)/5_hold.odb
source flow/tile/load.tcl

# Filler cells
# Plain fillers only: the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement

# Final database and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(TILE_BUILD)/6_final.odb
write_def $::env(TILE_BUILD)/6_final.def

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(TILE_BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_BUILD)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Final slack at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold buffer share
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area
