# Settings and procedures of the tile's repair stages on the routed layout

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(TILE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TILE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TILE_ADJUST_METAL4)
set reports $::env(TILE_BUILD)/reports

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s slack at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Extracted parasitics and port budgets against the routed tree
# The reference register of each port delay is picked from the extracted
# latencies, as sign-off picks it. Picked before extraction, it sat 20 ps
# away, enough to hide a hold miss on the feed pins.
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
}

# Leaf drivers of groups still further than TILE_ECO_PORT_SPREAD from the
# mean of all sinks
proc resize_leaves {port_pins sinks} {
  set target [mean_latency $sinks]
  set resized 0
  dict for {driver pins} [leaf_groups $port_pins] {
    set inst [get_cells $driver]
    set original [get_property $inst ref_name]
    if {$original ni $::env(TILE_CTS_LEAF_SIZES)} continue
    set best_offset [offset_from $pins $target]
    if {$best_offset <= $::env(TILE_ECO_PORT_SPREAD)} continue
    set best_cell $original
    foreach cell $::env(TILE_CTS_LEAF_SIZES) {
      replace_cell $inst $cell
      set offset [offset_from $pins $target]
      if {$offset < $best_offset - 0.002} {
        set best_offset $offset
        set best_cell $cell
      }
    }
    replace_cell $inst $best_cell
    if {$best_cell ne $original} { incr resized }
  }
  puts "Leaf drivers of port registers resized on the extracted tree: $resized"
}

# {name {location master}} of every cell
proc placed_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

# Hold repair and the routing of what changed, inside
# global_route -start_incremental, against the cells as placed held before
# the stage's edits
proc repair_hold_and_route {label prefix placed} {
  global reports
  repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) -max_buffer_percent $::env(TILE_HOLD_BUFFER_PERCENT)
  detailed_placement
  check_placement

  # The router keeps the old wires of a net whose pins moved, so they are
  # destroyed for every new, resized or moved cell.
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "$label, nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
  global_connect
  estimate_parasitics -global_routing
  report_slack $label

  detailed_route -output_drc $reports/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(TILE_ANTENNA_CELL) -iterations 1
    global_connect
    detailed_route -output_drc $reports/${prefix}_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $reports/${prefix}_antennas.rpt
}
