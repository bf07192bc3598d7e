# clutter_gen loads near their limit, on the routed database

set design $::env(TOP_MARGIN_INPUT)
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
source $::env(TOP_SCRIPTS)/reroute.tcl
set output $::env(TOP_MARGIN_OUTPUT)

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Extraction with a load margin
# The fix stage's extraction put u_record0's A_DOUT[42] at its limit of
# 64 fF, and the final extraction at 64.22 fF. Its slow corner is read with
# TOP_LOAD_MARGIN percent more capacitance, so that every driver within that
# margin of its limit shows as a violator. Extracting here instead left
# wires that the router could not read again (DRT-1010).
set file [open $::env(TOP_MARGIN_SPEF)]
set text [read $file]
close $file
set scale [expr {[dict get $::env(TOP_CORNER_CAP_SCALE) slow] * (1.0 + $::env(TOP_LOAD_MARGIN) / 100.0)}]
if {![regsub -line {^\*C_UNIT\s+([0-9.]+)\s+(\w+)$} $text "*C_UNIT $scale \\2" text]} {
  error "margin.tcl: no C_UNIT line in $::env(TOP_MARGIN_SPEF)"
}
set file [open ${output}_margin.spef w]
puts -nonewline $file $text
close $file
read_spef -corner slow ${output}_margin.spef
read_sdc $::env(TOP_SDC)
sta::worst_slack_cmd max
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]

# A buffer at each such driver's pin takes its whole net.
set drivers {}
foreach line [split $violators \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]
      && [get_property [get_pins $pin_name] direction] eq "output"} {
    lappend drivers $pin_name
  }
}
puts "Drivers within $::env(TOP_LOAD_MARGIN)% of their load limit: [llength $drivers]"
if {[llength $drivers]} {
  set before [snapshot]
  remove_fillers
  set count 0
  foreach pin_name $drivers {
    set pin [get_pins $pin_name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(TOP_FIX_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
      -buffer_name margin_buffer_$count -net_name margin_net_$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "Load buffer on $pin_name"
    incr count
  }
  legalize_changed $before
  destroy_changed $before
  route_changed margin
}
write_db $output.odb
