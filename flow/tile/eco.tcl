# clutter_tile port register trim and hold repair on extracted parasitics

set stage_input $::env(TILE_BUILD)/5_route.odb
source flow/tile/load.tcl
source flow/tile/hold_route.tcl
read_extraction $::env(TILE_BUILD)/5_route.spef
report_slack "Routed"
set placed [placed_cells]
global_route -start_incremental

# Port register latency on the extracted tree
# Routing moved the port registers' leaf groups 10 to 40 ps against the mean
# of all sinks from where the tree stage left them on estimated wires
# (build of 6b14933 with a root buffer), so they are trimmed again on the
# extraction: a size or a delay stage for each leaf group still more than
# TILE_ECO_PORT_SPREAD early, then a size for the buffers that all of them
# share, twice, and a size for each leaf still further than the spread. The
# extracted wires stay on both nets of a resized driver, and the changed
# nets are rerouted with the hold buffers below.
source flow/tile/port_clock.tcl
set sinks [dict keys [dict get [::clock_arrival::latencies] clk]]
set port_pins [port_clock_pins [find_port_registers] $sinks]
report_port_clock "Routed" $sinks $port_pins

# Port branch on the extracted tree
# Every port register hangs behind the delay chain of the free clk branch,
# and routing moves that branch as a whole against the gated one: the port
# registers went from -0.031 to +0.040 ns around the mean of all sinks at the
# tree stage to -0.045 to +0.026 on the extraction (build of 6b14933). Each
# buffer that every port register shares, but not every sink, is sized
# again on the extracted tree, one at a time, and kept at the size that
# brings the port registers nearest the mean of all sinks, which moves with
# it. A size that leaves a load of that buffer slower than
# TILE_ECO_CLOCK_SLEW at any corner is not tried further.
proc port_branch_drivers {port_pins sinks} {
  set counts [dict create]
  foreach pin $sinks {
    set port [expr {$pin in $port_pins}]
    foreach name [clock_ancestors [clock_driver $pin]] {
      dict incr counts $name,all
      if {$port} { dict incr counts $name,port }
    }
  }
  set shared {}
  foreach name [clock_ancestors [clock_driver [lindex $port_pins 0]]] {
    if {[dict exists $counts $name,port] && [dict get $counts $name,port] == [llength $port_pins]
        && [dict get $counts $name,all] < [llength $sinks]} {
      lappend shared $name
    }
  }
  return $shared
}

# The driver and the clock drivers above it, memoised by name
proc clock_ancestors {driver} {
  global clock_ancestor_cache
  if {$driver eq ""} { return {} }
  set name [get_full_name $driver]
  if {![info exists clock_ancestor_cache($name)]} {
    set chain [list $name]
    foreach input {A CLK} {
      set pin [get_pins -quiet $name/$input]
      if {$pin ne ""} {
        lappend chain {*}[clock_ancestors [clock_driver $pin]]
        break
      }
    }
    set clock_ancestor_cache($name) $chain
  }
  return $clock_ancestor_cache($name)
}

proc load_slew {inst} {
  sta::worst_slack_cmd max
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc trim_branch {branch port_pins sinks} {
  set resized 0
  foreach driver $branch {
    set inst [get_cells $driver]
    set original [get_property $inst ref_name]
    if {$original ni $::env(TILE_CTS_LEAF_SIZES)} continue
    set best_cell $original
    set best_offset [offset_from $port_pins [mean_latency $sinks]]
    foreach cell $::env(TILE_CTS_LEAF_SIZES) {
      replace_cell $inst $cell
      if {[load_slew $inst] > $::env(TILE_ECO_CLOCK_SLEW)} continue
      set offset [offset_from $port_pins [mean_latency $sinks]]
      if {$offset < $best_offset - 0.002} {
        set best_offset $offset
        set best_cell $cell
      }
    }
    replace_cell $inst $best_cell
    if {$best_cell ne $original} {
      incr resized
      puts [format "Port branch buffer %s: %s to %s, port registers within %.3f ns of the mean" $driver $original \
        $best_cell $best_offset]
    }
  }
  puts "Port branch buffers resized on the extracted tree: $resized"
}

# Delay stage on the extracted tree
# A leaf group more than TILE_ECO_PORT_SPREAD ahead of the mean gets the
# leaf size that brings it nearest the mean, or a buffer ahead of its leaf
# driver, beside it, sized together with the leaf as in the tree stage,
# where that brings it nearer still. The new net spans one cell and goes without parasitics until the
# stage's routing; the net above keeps its extracted wires to every other
# load. In the build of 6b14933 with a root buffer, routing left 31 leaf
# groups 38 to 60 ps early, 21 of them at their smallest size.
proc delay_early_leaves {port_pins sinks} {
  global staged_leaves
  set staged 0
  set target [mean_latency $sinks]
  dict for {driver pins} [leaf_groups $port_pins] {
    if {[lead_on $pins $target] <= $::env(TILE_ECO_PORT_SPREAD) || [dict exists $staged_leaves $driver]} continue
    set leaf [get_cells $driver]
    set original [get_property $leaf ref_name]
    if {$original ni $::env(TILE_CTS_LEAF_SIZES)} continue
    # The leaf's best size alone is the figure to beat.
    set best_offset [offset_from $pins $target]
    set sized $original
    foreach cell $::env(TILE_CTS_LEAF_SIZES) {
      replace_cell $leaf $cell
      set offset [offset_from $pins $target]
      if {$offset < $best_offset - 0.002} {
        set best_offset $offset
        set sized $cell
      }
    }
    replace_cell $leaf $sized
    # The session has no extracted wire from the net above to the new
    # buffer's input, and drops that net's wire to the leaf's input: 14 ps
    # at slow for clkbuf_leaf_5_clk_regs, which put the group 21 ps later
    # after routing than the stage had judged it. The new buffer sits at the
    # leaf, so every load of the leaf is counted with the extracted wire
    # delay to the leaf's input added back, here and in the steps after.
    set above [pin_latency [get_pins -of_objects [get_nets -of_objects [get_pins $driver/A]] -filter "direction == output"]]
    set wire_delay [dict map {corner latency} [pin_latency [get_pins $driver/A]] {
      expr {$latency - [dict get $above $corner]}
    }]
    set leaf_loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver/X]] -filter "direction == input"]
    foreach pin $leaf_loads {
      dict set ::latency_correction [get_full_name $pin] $wire_delay
    }
    lassign [[sta::sta_to_db_inst $leaf] getLocation] x y
    set name clkbuf_eco_delay_$staged
    insert_buffer -buffer_cell [lindex $::env(TILE_CTS_DELAY_SIZES) 0] -load_pins [get_pins $driver/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
    set buffer [clock_driver [get_pins $driver/A]]
    set best ""
    foreach cell $::env(TILE_CTS_DELAY_SIZES) {
      replace_cell $buffer $cell
      foreach leaf_cell $::env(TILE_CTS_LEAF_SIZES) {
        replace_cell $leaf $leaf_cell
        if {[load_slew $buffer] > $::env(TILE_ECO_CLOCK_SLEW) || [load_slew $leaf] > $::env(TILE_ECO_CLOCK_SLEW)} continue
        set offset [offset_from $pins $target]
        if {$offset < $best_offset - 0.002} {
          set best_offset $offset
          set best [list $cell $leaf_cell]
        }
      }
    }
    if {$best eq ""} {
      foreach pin $leaf_loads {
        dict unset ::latency_correction [get_full_name $pin]
      }
      replace_cell $leaf $sized
      remove_buffers $buffer
      puts [format "Leaf %s (%s to %s): no delay stage brings it nearer the mean, %d registers within %.3f ns of it" \
        $driver $original $sized [llength $pins] $best_offset]
      continue
    }
    replace_cell $buffer [lindex $best 0]
    replace_cell $leaf [lindex $best 1]
    dict set staged_leaves $driver 1
    incr staged
    puts [format "Leaf %s (%s to %s): delay stage %s, %d registers within %.3f ns of the mean" $driver $original \
      [lindex $best 1] [lindex $best 0] [llength $pins] $best_offset]
  }
  puts "Early leaves given a delay stage on the extracted tree: $staged"
}

# The delay stages move the mean, so a second round takes the groups that
# the first one left early against it.
set branch [port_branch_drivers $port_pins $sinks]
puts "Buffers that every port register shares, not every sink: [llength $branch] ([join $branch {, }])"
set staged_leaves [dict create]
foreach round {1 2} {
  delay_early_leaves $port_pins $sinks
  report_port_clock "Delay staged, round $round," $sinks $port_pins
  trim_branch $branch $port_pins $sinks
  report_port_clock "Branch trimmed, round $round," $sinks $port_pins
}
resize_leaves $port_pins $sinks
report_port_clock "Trimmed" $sinks $port_pins
report_slack "Trimmed"

# Hold repair and routing of what changed
repair_hold_and_route "Hold repaired" 5_eco $placed
report_design_area
write_db $::env(TILE_BUILD)/5_eco.odb

# Extracted parasitics for the second hold repair
# Extraction drops the router's patches from the wires in this session, so
# it runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(TILE_BUILD)/5_eco.spef
