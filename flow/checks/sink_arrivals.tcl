# Clock arrivals at sinks, flat, as the clock sinks check reads them

# Early and late arrival in ns of the rising clock edge at a pin, the late
# path, and whether the pin sees the clock as ideal. A latency set on a pin
# makes it ideal there, and the checks then use that latency instead.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)} [$path tag] -> name kind] || $name ne $clock} {
      error "no $clock edge at [get_full_name $pin]"
    }
    lappend found [expr {[$path arrival] * 1e9}]
  }
  lappend found $path [expr {$kind eq "ideal"}]
  return $found
}

proc middle {early late} {
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
