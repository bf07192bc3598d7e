# Core clock of clutter_gen against its clock plan

set max_insertion 5.1
set max_skew 0.7
set max_tile_spread 0.05
set sram_lead 0.3
set sram_lead_tolerance 0.05
set max_after_mean 0.2
set checked_corner slow

set design $::env(TOP_CLOCK_ODB)
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/load.tcl
set block [ord::get_db_block]
if {[info exists ::env(TOP_CLOCK_SPEF_SLOW)]} {
  read_spef -corner slow $::env(TOP_CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(TOP_CLOCK_SPEF_FAST)
} else {
  source $::env(TOP_SCRIPTS)/wire_rc.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    puts [format "FAIL  %-30s %s" $name $detail]
    incr failures
  }
}

# Tile latency from its views
# Each view states the tile's early and late insertion as the clock tree
# path of its clk pin.
set tile_latency [dict create]
foreach corner {slow fast} {
  set view [lsearch -inline [set ::env(TOP_[string toupper $corner]_LIBS)] *clutter_tile*]
  set file [open $view]
  set text [read $file]
  close $file
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "clock_report: no ${side}_clock_tree_path on clk in $view"
    }
    dict set tile_latency $corner $side $value
  }
}

# Rising clock edge at a pin: arrival, in ns, and the clock path's pins
proc clock_path {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk"
        && ($found eq "" || [$path arrival] * 1e9 > [lindex $found 0] == ($side eq "max"))} {
      set found [list [expr {[$path arrival] * 1e9}] [$path pins]]
    }
  }
  $paths finish
  return $found
}

proc pin_arrival {pin corner side} {
  return [lindex [clock_path $pin $corner $side] 0]
}

# Sinks
# Each sink is kind, pin, early, late and the late path from the clock
# port. A tile's registers count as a sink at its clk pin that is shifted
# by the tile's own early and late insertion.
set sinks [dict create]
set register_names {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
  if {[string match sg13g2_* [get_property [$pin instance] ref_name]]} {
    lappend register_names [get_full_name $pin]
  }
}
set sram_names {}
set tile_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "clutter_tile"} {
    lappend tile_names [$inst getName]/clk
  } else {
    lappend sram_names [$inst getName]/A_CLK
  }
}
set tile_names [lsort -dictionary $tile_names]

foreach corner {slow fast} {
  set entries {}
  foreach {kind names} [list register $register_names sram $sram_names tile_pin $tile_names] {
    foreach name $names {
      set pin [get_pins $name]
      lassign [clock_path $pin $corner min] early
      lassign [clock_path $pin $corner max] late path
      lappend entries [list $kind $name $early $late $path]
      if {$kind eq "tile_pin"} {
        set early [expr {$early + [dict get $tile_latency $corner min]}]
        set late [expr {$late + [dict get $tile_latency $corner max]}]
        lappend entries [list tile_registers $name $early $late $path]
      }
    }
  }
  dict set sinks $corner $entries
}

proc middle {entry} {
  return [expr {([lindex $entry 2] + [lindex $entry 3]) / 2.0}]
}

# Skew with OCV
# The latest late arrival against the earliest early one, less the common
# path's own early-late gap, over the sinks that can set either end.
proc skew {entries corner} {
  set latest [lrange [lsort -real -decreasing -index 3 $entries] 0 39]
  set earliest [lrange [lsort -real -index 2 $entries] 0 39]
  set worst 0.0
  set pair {}
  foreach late_entry $latest {
    foreach early_entry $earliest {
      set common ""
      foreach step [lreverse [lindex $late_entry 4]] other [lreverse [lindex $early_entry 4]] {
        if {$step eq "" || $other eq "" || [get_full_name $step] ne [get_full_name $other]} {
          break
        }
        set common $step
      }
      set credit 0.0
      if {$common ne ""} {
        set credit [expr {[pin_arrival $common $corner max] - [pin_arrival $common $corner min]}]
      }
      set value [expr {[lindex $late_entry 3] - [lindex $early_entry 2] - $credit}]
      if {$value > $worst} {
        set worst $value
        set pair [list [lindex $late_entry 1] [lindex $late_entry 0] [lindex $early_entry 1] [lindex $early_entry 0]]
      }
    }
  }
  return [list $worst $pair]
}

foreach corner {slow fast} {
  set entries [dict get $sinks $corner]
  set registers [lsearch -all -inline -index 0 $entries register]
  set srams [lsearch -all -inline -index 0 $entries sram]
  set tile_pins [lsearch -all -inline -index 0 $entries tile_pin]
  set tile_registers [lsearch -all -inline -index 0 $entries tile_registers]
  set top [concat $registers $srams]
  set both [concat $registers $srams $tile_registers]

  set mean 0.0
  foreach entry $registers {
    set mean [expr {$mean + [middle $entry]}]
  }
  set mean [expr {$mean / [llength $registers]}]
  set register_middles [lmap entry $registers {middle $entry}]
  set tile_middles [lmap entry $tile_pins {middle $entry}]
  set tile_register_middles [lmap entry $tile_registers {middle $entry}]
  set tile_register_latest [lmap value $tile_middles {expr {$value + [dict get $tile_latency $corner max]}}]
  set leads [lmap entry $srams {expr {$mean - [middle $entry]}}]
  lassign [skew $top $corner] top_skew top_pair
  lassign [skew $both $corner] both_skew both_pair
  set top_insertion [tcl::mathfunc::max {*}[lmap entry $top {lindex $entry 3}]]
  set both_insertion [tcl::mathfunc::max {*}[lmap entry $both {lindex $entry 3}]]
  set spread [expr {[tcl::mathfunc::max {*}$tile_middles] - [tcl::mathfunc::min {*}$tile_middles]}]
  set after_mean [expr {[tcl::mathfunc::max {*}$register_middles {*}$tile_register_latest] - $mean}]

  puts "\nClock clk at $corner, arrivals midway between early and late unless named"
  puts [format "  top registers       %5d  %.3f to %.3f ns, mean %.3f" [llength $registers] \
    [tcl::mathfunc::min {*}$register_middles] [tcl::mathfunc::max {*}$register_middles] $mean]
  puts [format "  tile clock pins     %5d  %s ns, spread %.3f" [llength $tile_pins] \
    [join [lmap value $tile_middles {format %.3f $value}] " "] $spread]
  puts [format "  tile registers      %5d  %s ns mean, with %.3f to %.3f ns inside each tile" [llength $tile_registers] \
    [join [lmap value $tile_register_middles {format %.3f $value}] " "] \
    [dict get $tile_latency $corner min] [dict get $tile_latency $corner max]]
  foreach entry $srams lead $leads {
    puts [format "  %-28s %.3f ns, lead %.3f" [lindex $entry 1] [middle $entry] $lead]
  }
  puts [format "  top alone:  insertion %.3f ns late, skew with OCV %.3f ns (%s)" $top_insertion $top_skew $top_pair]
  puts [format "  both levels: insertion %.3f ns late, skew with OCV %.3f ns (%s)" $both_insertion $both_skew $both_pair]
  puts [format "  latest register of either level %.3f ns after the mean" $after_mean]

  if {$corner eq $checked_corner} {
    set checks [list $both_insertion $both_skew $spread $leads $after_mean]
  }
}

puts "\nClock plan at $checked_corner"
lassign $checks insertion skew spread leads after_mean
check "insertion, both levels" [expr {$insertion < $max_insertion}] [format "%.3f ns, under %.1f" $insertion $max_insertion]
check "skew with OCV, both levels" [expr {$skew < $max_skew}] [format "%.3f ns, under %.1f" $skew $max_skew]
check "tile clock pin spread" [expr {$spread <= $max_tile_spread}] [format "%.3f ns, at most %.3f" $spread $max_tile_spread]
set low [tcl::mathfunc::min {*}$leads]
set high [tcl::mathfunc::max {*}$leads]
check "SRAM clock lead" [expr {$low >= $sram_lead - $sram_lead_tolerance && $high <= $sram_lead + $sram_lead_tolerance}] \
  [format "%.3f to %.3f ns, %.2f +- %.2f" $low $high $sram_lead $sram_lead_tolerance]
check "registers after the mean" [expr {$after_mean <= $max_after_mean}] [format "%.3f ns, at most %.1f" $after_mean $max_after_mean]

if {$failures} {
  puts "clock_report: $failures failed"
  exit 1
}
puts "clock_report: all passed"
