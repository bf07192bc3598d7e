# clutter_gen buffers on the slow nets of the last setup misses

set design $::env(TOP_FIX_INPUT).odb
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_thread_count 4
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal Metal2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(TOP_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TOP_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TOP_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(TOP_ADJUST_METAL5)
source $::env(TOP_SCRIPTS)/wire_rc.tcl
source $::env(TOP_SCRIPTS)/extract.tcl
set reports $::env(TOP_REPORTS)

proc report_slack {title} {
  puts $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Extracted parasitics, func mode
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_FIX_INPUT)_$corner.spef
}
read_sdc $::env(TOP_SDC)
set test_pins [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_pins
report_slack "Extracted, test pins low"

# Cells before the edits
# Each cell's master and nets by pin, since repair also swaps like pins.
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] $nets]
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_nets $inst]
}

# Port buffers
# Sign-off wants a buffer between every port and the logic. Inputs under
# case analysis are skipped by buffer_ports, and none is held here.
unset_case_analysis $test_pins
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_FIX_BUFFER)

# Slew and load
# The antenna passes put diodes on long nets after their last repair, so
# slew and load are repaired again on the extracted wires.
# sg13g2_buf_1 is kept out here, because as a repeater on a 2 mm scan
# output it gave slews of over 1 ns once routed.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)

# Setup on the new nets
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100

# Buffers on slow nets
# Repair on estimates places a gate well away from its load where the path
# left it no better move, and the routed wire then gives that gate a slew
# of up to 1 ns. A buffer beside such a driver takes the wire from it.
set buffered {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(TOP_FIX_SLEW)} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $buffered $net_name]} {
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set index [dict size $buffered]
    insert_buffer -buffer_cell $::env(TOP_FIX_BUFFER) -net $net_name -buffer_name fix_buffer_$index \
      -net_name fix_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts [format "Buffered %s (%s, slew %.3f ns)" $net_name [get_full_name $pin] [get_property $pin slew_max]]
    dict set buffered $net_name 1
  }
}
puts "Slow nets buffered: [dict size $buffered]"
report_slack "Edited, on the extracted wires and estimates for new nets"

# Only new and resized cells move
set changed {}
set locked {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_nets $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lappend changed $inst
  foreach {pin net} [lindex $now 1] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 1] {
      dict set touched $net 1
    }
  }
}
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net} [lindex $cell 1] {
      dict set touched $net 1
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "New, resized or rewired cells: [llength $changed]"

# Reroute every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Wires destroyed: $rerouted"
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_fix.rpt
filler_placement $::env(TOP_FILL_CELLS)
global_connect
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas $::env(TOP_DIODE_CELL) -iterations 1 -ratio_margin $::env(TOP_ANTENNA_MARGIN)
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
set_thread_count 4
check_antennas -report_file $reports/antennas_fix.rpt
write_db $::env(TOP_FIX_OUTPUT).odb

# Extracted result
extract_corners $::env(TOP_FIX_OUTPUT)
read_sdc $::env(TOP_SDC)
set_case_analysis 0 $test_pins
report_slack "Buffered, rerouted and extracted, test pins low"
report_check_types -max_slew -max_capacitance -max_fanout
