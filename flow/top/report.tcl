# Placed timing of clutter_gen in one mode

set design $::env(TOP_PLACE_ODB)
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/wire_rc.tcl
set mode $::env(SIGNOFF_MODE)
estimate_parasitics -placement

sta::redirect_file_begin $::env(TOP_REPORTS)/timing_$mode.txt
puts "Mode $mode, setup at slow_1p08V_125C, hold at fast_1p32V_m40C, ideal clocks"
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_wns -min -digits 3
report_tns -min -digits 3

# paths by stage
# A stage is a register name without its bit index, and its unit is the
# instance that holds it. Setup lists every endpoint within 1 ns of failing.
proc by_stage {title delay limit} {
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    foreach pin [lreverse $pins] {
      set name [get_full_name $pin]
      if {$name ni {clk ring_clk} && ([string first / $name] < 0 || [get_property $pin direction] eq "output")} {
        set start $pin
        break
      }
    }
    set names {}
    foreach pin [list $start [lindex $pins 0]] {
      regsub {/[^/]*$} [get_full_name $pin] {} name
      regsub -all {\\?\[[0-9]+\\?\]|\$_.*$} $name {} name
      lappend names $name
    }
    set key [join $names " -> "]
    set slack [expr {[$path_end slack] * 1e9}]
    set worst $slack
    set count 0
    if {[dict exists $stages $key]} {
      lassign [dict get $stages $key] worst count
    }
    dict set stages $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  }
  puts "\n$title (worst slack in ns, endpoints)"
  foreach {key value} [lrange [lsort -real -stride 2 -index {1 0} $stages] 0 39] {
    puts [format "  %8.3f %5d  %s" {*}$value $key]
  }
}
by_stage "Setup endpoints within 1 ns, by stage" max 1.0
by_stage "Failing hold endpoints, by stage" min 0.0

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
sta::redirect_file_end
