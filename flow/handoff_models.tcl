# Hand-off check: one level's timing views as a macro in a wrapper, all corners

set dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set scratch $::env(HANDOFF_SCRATCH)
set corners {slow typ fast}
set tag "handoff model $design"
file mkdir $scratch

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $dir/${design}_$corner.lib
}

# Ports of the netlist
set file [open $dir/$design.v]
set text [read $file]
close $file
set start [string first "module $design " $text]
set end [string first ";\n\n" $text [string first ");" $text $start]]
if {$start < 0 || $end < 0} {
  error "$tag: no module $design in $dir/$design.v"
}
set declarations [string range $text $start $end]
set ports {}
set bits {}
foreach {-> direction range name} [regexp -all -inline {(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $declarations] {
  lappend ports "$direction $range $name"
  if {$range eq ""} {
    dict set bits $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set index $low} {$index <= $high} {incr index} {
      dict set bits $name\[$index\] $direction
    }
  }
}

# Wrapper
set wrapper ${design}_wrapper
set file [open $scratch/$wrapper.v w]
puts $file "module $wrapper ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports {
  puts $file "  $port;"
}
puts $file "  $design u_macro ([join [lmap port $ports {format ".%s(%s)" [lindex $port end] [lindex $port end]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $scratch/$wrapper.v
link_design $wrapper

# Liberty pins against the netlist's ports
# The views list the supply pins as plain inputs, which the netlist leaves out.
set mismatches {}
set supplies {}
foreach pin [get_pins u_macro/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {VDD VSS}} {
    lappend supplies $name
    continue
  }
  if {![dict exists $bits $name]} {
    lappend mismatches "$name: Liberty pin without a port"
  } elseif {[dict get $bits $name] ne [get_property $pin direction]} {
    lappend mismatches "$name: [dict get $bits $name] port, [get_property $pin direction] Liberty pin"
  }
  dict unset bits $name
}
foreach name [dict keys $bits] {
  lappend mismatches "$name: port without a Liberty pin"
}
if {[llength $mismatches]} {
  error "$tag: [llength $mismatches] pins differ, first [lrange $mismatches 0 9]"
}

# Clocks and loads as in the func constraints, every port at the edge of its
# clock. The clocks are propagated, as in the level above after its clock tree:
# with ideal clocks OpenSTA takes the macro's clock tree delay from the first
# library read, whatever the corner.
set file [open $dir/${design}_func_slow.sdc]
foreach line [split [read $file] \n] {
  if {[string match "create_clock *" $line] || [string match "set_load *" $line]} {
    eval $line
  }
}
close $file
set clocks [all_clocks]
if {![llength $clocks]} {
  error "$tag: ${design}_func_slow.sdc creates no clock"
}
set_propagated_clock $clocks
set clock_ports [lmap clock $clocks {get_full_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set port
}]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]

# Per corner, and each output's clock to output, which a view written with
# several corners loaded would give the same at every corner
set arrivals {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -digits 3
  report_checks -corner $corner -path_delay min -digits 3
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  if {abs($setup) > 1e10 || abs($hold) > 1e10} {
    error "$tag: no constrained path at $corner"
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -corner $corner -path_delay max -to $port]
    if {[llength $ends]} {
      set points [get_property [lindex $ends 0] points]
      dict set arrivals [get_full_name $port] $corner [get_property [lindex $points end] arrival]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {port times} $arrivals {dict get $times $corner}]]
  puts [format "%s %s: worst setup slack %+.3f ns, hold %+.3f ns with every port at its clock edge,\
    latest clock to output %.3f ns" $tag $corner $setup $hold $latest]
}
set unordered {}
dict for {port times} $arrivals {
  if {!([dict get $times slow] > [dict get $times typ] && [dict get $times typ] > [dict get $times fast])} {
    lappend unordered "$port $times"
  }
}
if {![dict size $arrivals] || [llength $unordered]} {
  error "$tag: clock to output does not fall from slow to typ to fast at [llength $unordered] of\
    [dict size $arrivals] outputs, first [lrange $unordered 0 4]"
}
puts "$tag: linked in $wrapper at [join $corners {, }],\
  [expr {[llength [get_pins u_macro/*]] - [llength $supplies]}] pins equal to the netlist's ports, supplies $supplies;\
  clock to output falls from slow to typ to fast at all [dict size $arrivals] outputs"
