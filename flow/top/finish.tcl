# clutter_gen final database, parasitics and reports

set design $::env(TOP_ECO_ODB)
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/extract.tcl
set block [ord::get_db_block]
set final $::env(TOP_FINAL)

# Nets apart from cells
# The fanout split gives each new cell and its output net one name, which
# Yosys refuses in the netlist and the extraction's name map can't tell
# apart, so sign-off found those nets without parasitics.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from cells: $renamed"

# Outputs
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
write_db $final.odb
write_def $final.def
write_verilog $final.v

# Parasitics
# The SDC is read again after them, so that the port budgets count from the
# extracted register latencies.
extract_corners $final
read_sdc $::env(TOP_SDC)

# Timing
# The flow's own mode leaves the test pins free. The functional mode holds
# them low, as sign-off does, and is read on top of it.
proc report_slack {mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}
report_slack flow
sta::redirect_file_begin $::env(TOP_REPORTS)/final_timing.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
report_slack func
unset ::env(SIGNOFF_MODE)

# Supply grid and antennas
check_power_grid -net VDD -error_file $::env(TOP_REPORTS)/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(TOP_REPORTS)/grid_vss.rpt
check_antennas -report_file $::env(TOP_REPORTS)/antennas_final.rpt

# Area and hold buffer share
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_design_area
