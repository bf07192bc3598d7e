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

# SRAM clock pins still early
# The fix stage only resizes the delay chain of an SRAM clock pin, and
# u_gain3's chain was at its slowest size with the pin 0.05 ns early against
# the register mean of both levels. A pin still more than
# TOP_SRAM_LEAD_TOLERANCE early gets one more buffer in front of it, which
# the trim then sizes.
source $::env(TOP_SCRIPTS)/arrivals.tcl
source $::env(TOP_SCRIPTS)/clock_trim.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(TOP_MARGIN_SPEF)]_$corner.spef
}
read_sdc $::env(TOP_SDC)
set register_pins {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
  if {[string match sg13g2_* [get_property [$pin instance] ref_name]]} {
    lappend register_pins $pin
  }
}
set file [open $::env(TOP_TILE_CLOCK)]
set tile_clock [dict create {*}[regsub -all -line {^#.*$} [read $file] {}]]
close $file
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clutter_tile"} {
    lappend tile_pins [get_pins [$inst getName]/clk]
  }
}
set count [llength $register_pins]
set sum [expr {[mean_arrival $register_pins slow] * $count}]
foreach pin $tile_pins {
  set sum [expr {$sum + [dict get $tile_clock registers] * ([arrival $pin slow 0] + [dict get $tile_clock mean])}]
  incr count [dict get $tile_clock registers]
}
set register_mean [expr {$sum / $count}]
set before [snapshot]
set early 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "clutter_tile"} {
    continue
  }
  set pin [get_pins [$inst getName]/A_CLK]
  set lead [expr {$register_mean - [arrival $pin slow]}]
  if {$lead - $::env(TOP_SRAM_LEAD) <= $::env(TOP_SRAM_LEAD_TOLERANCE)} {
    continue
  }
  if {!$early} {
    remove_fillers
  }
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::env(TOP_CLOCK_TRIM_CELLS) end] -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -buffer_name clock_lag_margin_$early -net_name clock_lag_margin_net_$early \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  trim_sram $inst [expr {$register_mean - $::env(TOP_SRAM_LEAD)}]
  puts [format "%s: lead %.3f ns, %.3f with one more buffer" [$inst getName] $lead \
    [expr {$register_mean - [arrival $pin slow]}]]
  incr early
}
puts [format "SRAM clock pins given one more buffer: %d, register mean %.3f ns on both levels" $early $register_mean]

# Extraction with a load margin
# The fix stage's extraction put u_record0's A_DOUT[42] at its limit of
# 64 fF, and the final extraction at 64.22 fF; on a later build sign-off
# read up to 6.3% more than the fix stage on nets over 0.1 pF. Its slow
# corner is read with TOP_LOAD_MARGIN percent more capacitance, so that
# every driver within that margin of its limit shows as a violator. Extracting here instead left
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
if {[llength $drivers] || $early} {
  if {!$early} {
    remove_fillers
  }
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
