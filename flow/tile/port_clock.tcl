# Port registers of clutter_tile and their clock latency

# The first register behind each west or feed input and the last one ahead
# of each east output.
proc find_port_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -from [get_ports {west_* feed_*}] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to [get_ports east_*] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [[[[$path_end path] start_path] pin] instance]] 1
  }
  return $registers
}

proc port_clock_pins {registers sinks} {
  set pins {}
  foreach pin $sinks {
    if {[dict exists $registers [get_full_name [$pin instance]]]} { lappend pins $pin }
  }
  return $pins
}

# Latency in ns that the timer cannot see, by pin name and corner. The
# tile's ECO stage adds the extracted wire delay that a new buffer's input
# lacks in its session.
set ::latency_correction [dict create]

# {corner ns} of the clk latency at each pin
proc pin_latency {pin} {
  set found {}
  set name [get_full_name $pin]
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    set latency [expr {$seconds * 1e9}]
    if {[dict exists $::latency_correction $name $corner]} {
      set latency [expr {$latency + [dict get $::latency_correction $name $corner]}]
    }
    dict set found $corner $latency
  }
  return $found
}

proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $pins {
    dict for {corner latency} [pin_latency $pin] {
      if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
      dict set sums $corner [expr {[dict get $sums $corner] + $latency}]
    }
  }
  return [dict map {corner sum} $sums { expr {$sum / [llength $pins]} }]
}

# Largest distance of any one pin from the target, over every corner
proc offset_from {pins target} {
  sta::worst_slack_cmd max
  set offset 0.0
  foreach pin $pins {
    dict for {corner latency} [pin_latency $pin] {
      set offset [expr {max($offset, abs($latency - [dict get $target $corner]))}]
    }
  }
  return $offset
}

# The earliest pin's lead on the target, over every corner
proc lead_on {pins target} {
  sta::worst_slack_cmd max
  set lead -1e9
  foreach pin $pins {
    dict for {corner latency} [pin_latency $pin] {
      set lead [expr {max($lead, [dict get $target $corner] - $latency)}]
    }
  }
  return $lead
}

proc clock_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return [$other instance] }
  }
}

proc leaf_groups {port_pins} {
  set leaves {}
  foreach pin $port_pins {
    dict lappend leaves [get_full_name [clock_driver $pin]] $pin
  }
  return $leaves
}

proc report_port_clock {stage sinks port_pins} {
  set target [mean_latency $sinks]
  foreach corner [dict keys $target] {
    set low 1e9
    set high -1e9
    foreach pin $port_pins {
      set offset [expr {[dict get [pin_latency $pin] $corner] - [dict get $target $corner]}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    puts [format "%s port registers at %s: %d, %+.3f to %+.3f ns from the mean %.3f of %d sinks" $stage $corner \
      [llength $port_pins] $low $high [dict get $target $corner] [llength $sinks]]
  }
}
