# Ten worst data and ten worst clock input-pin slews of a routed level at slow
#
#   LIB_STD=<stdcell slow .lib> LIB_EXTRA="<more .lib files>" ODB=<database> SDC=<constraints>
#   SPEF=<slow extraction> openroad -no_init -no_splash -exit -threads 4 scripts/worst_slews.tcl
#
# A pin counts as a clock pin when a clock arrives at it as a clock. Used for
# the slew tables of the run records; it judges nothing.
read_liberty $::env(LIB_STD)
foreach lib $::env(LIB_EXTRA) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set rows {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  lappend rows [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [expr {[llength [get_property $pin clocks]] > 0}]]
}
if {![llength $rows]} {
  error "worst_slews.tcl: no input pin has a slew"
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach kind {0 1} title {data clock} {
  puts "Ten worst $title input-pin slews (ns):"
  set count 0
  foreach row $rows {
    if {[lindex $row 3] != $kind} {
      continue
    }
    puts [format "  %.3f %s (%s)" {*}[lrange $row 0 2]]
    if {[incr count] >= 10} {
      break
    }
  }
}
