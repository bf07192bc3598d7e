# Clock arrival at every sink of both levels, flat, at the slow corner in func

set ::check_name clock_sinks
set ::env(FLAT_CORNERS) slow
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_timing.tcl]

set max_insertion 5.1
set max_skew 0.7
set max_tile_spread 0.05
set max_port_offset 0.05
# The SRAM lead may stray 50 ps either way: more eats the skew budget, less
# the SRAM input hold margin that the lead is there for.
set sram_lead 0.3
set sram_lead_tolerance 0.05

# arrival, middle and mean are shared with the top's margin stage, which
# sets the SRAM clock leads by the same figures.
source [file join [file dirname [info script]] sink_arrivals.tcl]

proc check {passed text} {
  global failures
  puts "  [expr {$passed ? "pass" : "FAIL"}]  $text"
  if {!$passed} {
    lappend failures $text
  }
}

set failures $::annotation_failures
if {[catch {
  sta::worst_slack_cmd max
  set srams [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $srams] != 10} {
    error "found [llength $srams] SRAMs, expected ten"
  }
  if {[llength [all_registers -clock_pins -fall_clock [all_clocks]]]} {
    error "falling-edge registers are not handled"
  }

  # sinks and port registers of each clock
  # A port register is the first register behind a tile input or the last
  # one ahead of a tile output.
  set clock_port(clk) clk
  set clock_port(ring_clk) ring_clk
  set port_inputs(clk) {west_sum* west_velocity* west_pulse* feed_*}
  set port_inputs(ring_clk) {west_ring_*}
  set port_outputs(clk) {east_sum* east_velocity* east_pulse*}
  set port_outputs(ring_clk) {east_ring_*}

  foreach clock {clk ring_clk} {
    set start [clock milliseconds]
    array unset register_middle
    set ideal {}
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lassign [arrival $pin $clock] early late path is_ideal
      set name [get_full_name $pin]
      if {$is_ideal} {
        lappend ideal $name
      }
      lappend sinks [list [part $name] $name $early $late $path]
      set register_middle([get_full_name [$pin instance]]) [middle $early $late]
    }
    if {$clock eq "clk"} {
      foreach sram $srams {
        set pin [get_pins [get_full_name $sram]/A_CLK]
        lassign [arrival $pin $clock] early late path is_ideal
        if {$is_ideal} {
          lappend ideal [get_full_name $pin]
        }
        lappend sinks [list sram [get_full_name $pin] $early $late $path]
      }
    }
    set registers [lsearch -all -inline -exact -not -index 0 $sinks sram]
    set register_mean [mean [lmap sink $registers {middle {*}[lrange $sink 2 3]}]]

    puts "\nClock $clock at slow with OCV, func, arrivals in ns midway between early and late unless named"
    foreach part [concat top $tiles] {
      set members [lsearch -all -inline -exact -index 0 $registers $part]
      if {![llength $members]} {
        error "$part has no $clock registers"
      }
      set middles [lmap sink $members {middle {*}[lrange $sink 2 3]}]
      set part_mean($part) [mean $middles]
      puts [format "  registers %-8s %5d  %.3f to %.3f, mean %.3f" $part [llength $members] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $part_mean($part)]
    }
    puts [format "  registers of both levels %5d, mean %.3f" [llength $registers] $register_mean]

    # insertion and skew over every sink
    set latest [lindex [lsort -real -decreasing -index 3 $sinks] 0]
    set earliest [lindex [lsort -real -index 2 $sinks] 0]
    set insertion [lindex $latest 3]
    set raw_skew [expr {[lindex $latest 3] - [lindex $earliest 2]}]

    # Two sinks share their clock path down to the last driver pin on both
    # paths, and the early-late gap at that pin is not skew. The pair with
    # the largest skew less that credit is found at each branching pin from
    # the latest and earliest sinks of its branches.
    set tree [dict create]
    set pin_of [dict create]
    foreach sink $sinks {
      lassign $sink part name early late path
      set chain {}
      foreach pin [lreverse [$path pins]] {
        if {[$pin is_driver]} {
          set node [get_full_name $pin]
          lappend chain $node
          dict set pin_of $node $pin
        }
      }
      lappend chain $name
      foreach node [lrange $chain 0 end-1] child [lrange $chain 1 end] {
        if {[dict exists $tree $node $child]} {
          lassign [dict get $tree $node $child] late_max late_name early_min early_name
          if {$late > $late_max} {
            set late_max $late
            set late_name $name
          }
          if {$early < $early_min} {
            set early_min $early
            set early_name $name
          }
          dict set tree $node $child [list $late_max $late_name $early_min $early_name]
        } else {
          dict set tree $node $child [list $late $name $early $name]
        }
      }
    }
    set skew 0.0
    set skew_pair {}
    dict for {node children} $tree {
      if {[dict size $children] < 2} {
        continue
      }
      set branches [dict values $children]
      set by_late [lsort -real -decreasing -index 0 $branches]
      set by_early [lsort -real -index 2 $branches]
      set pairs [list [list [lindex $by_late 0] [lindex $by_early 1]] [list [lindex $by_late 1] [lindex $by_early 0]]]
      if {[lindex $by_late 0] ne [lindex $by_early 0]} {
        lappend pairs [list [lindex $by_late 0] [lindex $by_early 0]]
      }
      lassign [arrival [dict get $pin_of $node] $clock] node_early node_late
      foreach pair $pairs {
        lassign $pair late_branch early_branch
        set value [expr {[lindex $late_branch 0] - [lindex $early_branch 2] - ($node_late - $node_early)}]
        if {$value > $skew} {
          set skew $value
          set skew_pair [list [lindex $late_branch 1] [lindex $early_branch 3] $node]
        }
      }
    }
    puts [format "  insertion %.3f late at %s" $insertion [lindex $latest 1]]
    puts [format "  latest late minus earliest early %.3f (%s late, %s early)" $raw_skew [lindex $latest 1] [lindex $earliest 1]]
    puts [format "  skew with common path credit %.3f (%s late, %s early, branching at %s)" $skew {*}$skew_pair]
    set after_mean [expr {[tcl::mathfunc::max {*}[lmap sink $registers {middle {*}[lrange $sink 2 3]}]] - $register_mean}]
    puts [format "  latest register %.3f after the mean of both levels (reported, not judged)" $after_mean]

    # tile clock pins
    # A hierarchical pin has no arrival of its own, so each tile's clock pin
    # is timed at the cells that it feeds inside the tile.
    set entries {}
    foreach tile $tiles {
      set times {}
      set connected [[get_pins $tile/$clock_port($clock)] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load] && [part [get_full_name $pin]] eq $tile} {
          lappend times {*}[lrange [arrival $pin $clock] 0 1]
        }
      }
      $connected finish
      if {![llength $times]} {
        error "$tile/$clock_port($clock) feeds no cell"
      }
      set entry [middle [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      lappend entries $entry
      puts [format "  tile pin %-18s %.3f, registers of the tile %.3f later" $tile/$clock_port($clock) $entry \
        [expr {$part_mean($tile) - $entry}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries]}]

    # port registers against their tile's mean
    set port_offsets {}
    foreach tile $tiles {
      set ports [dict create]
      set inputs [get_pins [lmap pattern $port_inputs($clock) {string cat $tile/ $pattern}]]
      foreach end [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set ports [get_full_name [[get_property $end endpoint] instance]] 1
      }
      set outputs [get_pins [lmap pattern $port_outputs($clock) {string cat $tile/ $pattern}]]
      foreach end [find_timing_paths -from [get_cells $tile/*] -through $outputs -path_delay max \
          -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        dict set ports [get_full_name [[get_property $end startpoint] instance]] 1
      }
      set offsets {}
      foreach instance [dict keys $ports] {
        if {[part $instance] ne $tile || ![info exists register_middle($instance)]} {
          continue
        }
        lappend offsets [expr {$register_middle($instance) - $part_mean($tile)}]
      }
      if {![llength $offsets]} {
        error "no $clock port registers found in $tile"
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      puts [format "  port registers %-8s %4d  %+.3f to %+.3f from the tile mean" $tile [llength $offsets] $low $high]
      lappend port_offsets [expr {max(-$low, $high)}]
    }
    set port_offset [tcl::mathfunc::max {*}$port_offsets]

    # SRAM clock pins
    set leads {}
    foreach sink [lsearch -all -inline -exact -index 0 $sinks sram] {
      set arrival [middle {*}[lrange $sink 2 3]]
      set lead [expr {$register_mean - $arrival}]
      lappend leads $lead
      puts [format "  SRAM %-28s %.3f, lead %.3f on both levels' mean, %.3f on the top's" [lindex $sink 1] \
        $arrival $lead [expr {$part_mean(top) - $arrival}]]
    }
    elapsed "clock $clock" $start

    puts "Clock $clock against the plan"
    check [expr {![llength $ideal]}] [format "%s sinks with an ideal clock %d%s" $clock [llength $ideal] \
      [expr {[llength $ideal] ? ", first [lindex $ideal 0]" : ""}]]
    check [expr {$insertion <= $max_insertion}] [format "%s insertion %.3f ns, at most %.1f" $clock $insertion $max_insertion]
    check [expr {$skew <= $max_skew}] [format "%s skew %.3f ns with common path credit, at most %.1f" $clock $skew $max_skew]
    check [expr {$spread <= $max_tile_spread}] [format "%s tile pin spread %.3f ns, at most %.3f" $clock $spread $max_tile_spread]
    check [expr {$port_offset <= $max_port_offset}] \
      [format "%s port registers within %.3f ns of their tile's mean, at most %.3f" $clock $port_offset $max_port_offset]
    if {[llength $leads]} {
      set low [tcl::mathfunc::min {*}$leads]
      set high [tcl::mathfunc::max {*}$leads]
      check [expr {abs($low - $sram_lead) <= $sram_lead_tolerance && abs($high - $sram_lead) <= $sram_lead_tolerance}] \
        [format "%s SRAM lead %.3f to %.3f ns, %.2f +- %.2f" $clock $low $high $sram_lead $sram_lead_tolerance]
    }
  }
} message]} {
  puts "FAIL clock_sinks: $message"
  exit 1
}

elapsed "session" $::session_start
if {[llength $failures]} {
  puts "FAIL clock_sinks: [join $failures {; }]"
  exit 1
}
puts "PASS clock_sinks: insertion, skew, tile pins and port registers of clk and ring_clk, and the SRAM lead, within the plan at slow"
