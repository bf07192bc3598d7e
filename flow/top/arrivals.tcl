# Clock arrivals on clutter_gen

# Arrival of a rising clock edge at one corner, midway between early and
# late as sign-off takes it, in ns
proc arrival {pin corner {update 1}} {
  if {$update} {
    sta::worst_slack_cmd max
  }
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [lindex [$path tag] 3] eq "clk"} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner 0]}]
  }
  return [expr {$sum / [llength $pins]}]
}
