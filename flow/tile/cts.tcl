# clutter_tile clock tree and repair

set stage_input $::env(TILE_BUILD)/3_place.odb
source flow/tile/load.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)

# Clock wires
# With the platform's clock wire RC, port registers trimmed to within 33 ps
# of the mean came out up to 55 ps from it on the extracted tile. Metal3 and
# Metal4 RC, on which the tree is routed, put every port register within
# 17 ps of its extracted offset.
lassign $::env(TILE_CLOCK_WIRE_RC) h_resistance h_capacitance v_resistance v_capacitance
set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
  -v_resistance $v_resistance -v_capacitance $v_capacitance
estimate_parasitics -placement

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks and the trunk is buffered every TILE_CTS_BUF_DISTANCE um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(TILE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(TILE_CTS_BUF_DISTANCE)

# Root buffer
# The tree builder hangs two branches straight on the clk port: the gated
# datapath tree and the delay chain ahead of the free branch, which holds
# every port register. The port net carries 81 fF of wire to them, so the
# split between the branches followed the port's driver: on the flat
# netlist, driven by the top's tree, the port registers came out 8 ps
# earlier against the tile mean than in the tile's own run with the SDC's
# driving cell (sign-off extraction of the build of 6b14933). One buffer at
# the port drives both branches, so that only its own delay, which every
# sink shares, depends on the driver outside.
set port_box [[[ord::get_db_block] findBTerm clk] getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set root_location [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [ord::dbu_to_microns [$core_box yMin]]]
set root_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell $::env(TILE_CLOCK_ROOT_CELL) -load_pins $root_loads -location $root_location \
  -buffer_name clkbuf_root_clk
puts "Root buffer at the clk port drives [llength $root_loads] branches"
detailed_placement

# Port registers
source flow/tile/port_clock.tcl
set port_registers [find_port_registers]

# replace_cell leaves the reduced parasitics of both nets at the buffer
# stale, which put a downsized leaf 60 ps early, so both are estimated again.
proc resize_clock_buffer {inst cell} {
  replace_cell $inst $cell
  foreach pin_name {A X} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $inst]/$pin_name]]
  }
}

# Port register latency
# The tree builder balances the gated datapath branch against the free clk
# branch only roughly, and hangs a few port registers on drivers that also
# feed the trunk, which leaves port registers up to 0.2 ns ahead of the mean
# of all sinks. Every change below is sized at both corners and kept only
# where it brings the port registers nearer that mean: a leaf buffer of
# their own for registers on a trunk driver, a size for each leaf driver,
# and a delay stage ahead of a leaf still early at its smallest size.
# sg13g2_buf_1 never drives registers, because it breaks the 150 ps clock
# slew limit at the typical corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sinks [dict keys [dict get [::clock_arrival::latencies] clk]]
set port_pins [port_clock_pins $port_registers $sinks]
report_port_clock "Tree built" $sinks $port_pins

proc size_leaves {leaves sinks} {
  set target [mean_latency $sinks]
  set resized 0
  dict for {driver pins} $leaves {
    set inst [get_cells $driver]
    set original [get_property $inst ref_name]
    set best_cell $original
    set best_offset ""
    foreach cell $::env(TILE_CTS_LEAF_SIZES) {
      resize_clock_buffer $inst $cell
      set offset [offset_from $pins $target]
      if {$best_offset eq "" || $offset < $best_offset} {
        set best_offset $offset
        set best_cell $cell
      }
    }
    resize_clock_buffer $inst $best_cell
    if {$best_cell ne $original} { incr resized }
  }
  puts "Leaf drivers of port registers resized: $resized of [dict size $leaves]"
}

# Inserts a buffer ahead of load_pins and tries each of cells on it, with
# each leaf size on leaf_driver if one is named. Returns 1 if it was kept.
proc try_clock_buffer {load_pins location cells name pins target {leaf_driver ""}} {
  set best_offset [offset_from $pins $target]
  set leaf_cells [list ""]
  if {$leaf_driver ne ""} {
    set leaf_cells $::env(TILE_CTS_LEAF_SIZES)
    set original [get_property $leaf_driver ref_name]
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load_pins -location $location -buffer_name $name
  set buffer [clock_driver [lindex $load_pins 0]]
  set best ""
  foreach cell $cells {
    resize_clock_buffer $buffer $cell
    foreach leaf_cell $leaf_cells {
      if {$leaf_cell ne ""} { resize_clock_buffer $leaf_driver $leaf_cell }
      set offset [offset_from $pins $target]
      if {$offset < $best_offset} {
        set best_offset $offset
        set best [list $cell $leaf_cell]
      }
    }
  }
  if {$best eq ""} {
    if {$leaf_driver ne ""} { resize_clock_buffer $leaf_driver $original }
    estimate_parasitics -placement
    remove_buffers $buffer
    return 0
  }
  resize_clock_buffer $buffer [lindex $best 0]
  if {$leaf_driver ne ""} { resize_clock_buffer $leaf_driver [lindex $best 1] }
  return 1
}

set target [mean_latency $sinks]
set trunk_count 0
dict for {driver pins} [leaf_groups $port_pins] {
  set on_trunk 0
  foreach load [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"] {
    if {[get_property [get_lib_cells -of_objects [$load instance]] is_buffer]} { set on_trunk 1 }
  }
  if {!$on_trunk} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] inst_x inst_y
    set x [expr {$x + [ord::dbu_to_microns $inst_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $inst_y] / [llength $pins]}]
  }
  incr trunk_count [try_clock_buffer $pins [list $x $y] $::env(TILE_CTS_LEAF_SIZES) clkbuf_port_$trunk_count $pins $target]
}
estimate_parasitics -placement
puts "Port registers on trunk drivers given leaf buffers: $trunk_count"

set leaves [leaf_groups $port_pins]
size_leaves $leaves $sinks

set target [mean_latency $sinks]
set staged 0
dict for {driver pins} $leaves {
  if {[lead_on $pins $target] < $::env(TILE_CTS_PORT_SPREAD)} continue
  lassign [[sta::sta_to_db_inst [get_cells $driver]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr staged [try_clock_buffer [get_pins $driver/A] $location $::env(TILE_CTS_DELAY_SIZES) clkbuf_delay_$staged \
    $pins $target [get_cells $driver]]
}
estimate_parasitics -placement
puts "Early leaves given a delay stage: $staged"

size_leaves $leaves $sinks
detailed_placement
estimate_parasitics -placement
report_port_clock "Trimmed" $sinks $port_pins

# Port budgets against the built tree
# The SDC is read again with the tree in place, so at_mean_arrival ties every
# port delay to the register nearest the mean latency. Read it once only: a
# third read would delete delays that carry a reference pin.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
puts "After the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# repair_design passes over nets held by case analysis, which left one
# buffer driving every scan enable pin, so the test controls are freed for
# it and set back to their func values.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells [lmap cell $::env(TILE_REPAIR_DONT_USE) {string cat */ $cell}]]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent $::env(TILE_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

# Slack by corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Slack at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# Insertion, skew and port registers
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  foreach corner $::env(CORNERS) {
    set all {}
    set at_ports {}
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners $corner] * 1e9}]
      lappend all $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend at_ports $latency }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set spread 0.0
    foreach latency $at_ports {
      set spread [expr {max($spread, abs($latency - $mean))}]
    }
    puts [format "Clock %s at %s: %d sinks, latency %.3f to %.3f ns, mean %.3f, skew %.3f, %d port registers within %.3f ns of the mean" \
      $clock $corner [llength $all] $low $high $mean [expr {$high - $low}] [llength $at_ports] $spread]
  }
}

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

global_connect
report_design_area
write_db $::env(TILE_BUILD)/4_cts.odb
