# clutter_gen repair round on extracted parasitics

set design $::env(TOP_ECO_INPUT).odb
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count 4
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal Metal2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(TOP_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TOP_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TOP_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(TOP_ADJUST_METAL5)
source $::env(TOP_SCRIPTS)/wire_rc.tcl
source $::env(TOP_SCRIPTS)/extract.tcl
set reports $::env(TOP_REPORTS)
set round $::env(TOP_ECO_ROUND)

proc report_slack {title} {
  puts $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Extracted parasitics of the last routing
# The SDC is read after them, so that each port budget counts from the
# register nearest the extracted mean latency, as sign-off takes it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_ECO_INPUT)_$corner.spef
}
read_sdc $::env(TOP_SDC)
report_slack "Round $round, routed and extracted"

# Snapshot for the reroute
# Each cell's master, place and nets, to find every net whose pins change.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}
set before [snapshot]
remove_fillers

# Clock trim
# Routing moves the clock arrivals by tens of picoseconds from their
# estimates, pin by pin. On the extracted wires, the chains that the tree
# stage built are trimmed again by size alone: the trunk buffers in front of
# the tile pins, then the delay in front of the register tree against the
# tiles, then the chain in front of each SRAM clock pin.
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

proc chain_of {iterm} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {(^|/)clock_(lag|tap)_|^clock_[a-z]+_delay_} [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

proc trim_chain {chain target probes sizes} {
  set miss [expr {[mean_arrival $probes slow] - $target}]
  foreach pass {1 2} {
    foreach inst $chain {
      set best [[$inst getMaster] getName]
      foreach cell $sizes {
        if {abs($miss) < 0.005} {
          break
        }
        replace_cell [get_cells [$inst getName]] $cell
        set now [expr {[mean_arrival $probes slow] - $target}]
        if {abs($now) < abs($miss)} {
          set miss $now
          set best $cell
        }
      }
      replace_cell [get_cells [$inst getName]] $best
    }
  }
  return $miss
}

set register_pins {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
  if {[string match sg13g2_* [get_property [$pin instance] ref_name]]} {
    lappend register_pins $pin
  }
}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clutter_tile"} {
    lappend tiles $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set tile_pins [lmap tile $tiles {get_pins [$tile getName]/clk}]

set file [open [lsearch -inline $::env(TOP_SLOW_LIBS) *clutter_tile*]]
set text [read $file]
close $file
set tile_latency 0.0
foreach side {min max} {
  regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" $text -> value
  set tile_latency [expr {$tile_latency + $value / 2.0}]
}

# tile clock pins against the latest one
# A branch buffer feeds each pair of tiles and a leg buffer each tile. The
# earlier pair's branch is sized first, then every leg.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set branches [dict create]
foreach tile $tiles pin $tile_pins {
  set leg [driver_of [$tile findITerm clk]]
  dict lappend branches [[driver_of [$leg findITerm A]] getName] $pin
}
set pair_latest [tcl::mathfunc::max {*}[lmap pins [dict values $branches] {mean_arrival $pins slow}]]
dict for {name pins} $branches {
  trim_chain [list [$block findInst $name]] $pair_latest $pins $::env(TOP_CLOCK_TAP_SIZES)
}
set tile_latest [tcl::mathfunc::max {*}[lmap pin $tile_pins {arrival $pin slow}]]
foreach tile $tiles pin $tile_pins {
  trim_chain [list [driver_of [$tile findITerm clk]]] $tile_latest [list $pin] $::env(TOP_CLOCK_TAP_SIZES)
}
puts "Tile clock pins: [lmap pin $tile_pins {format %.3f [arrival $pin slow]}] ns"

# tiles against the register tree
set tile_registers [expr {[mean_arrival $tile_pins slow] + $tile_latency}]
set core_chain [chain_of [[$block findInst clock_core_root] findITerm A]]
if {[llength $core_chain]} {
  set miss [trim_chain $core_chain $tile_registers $register_pins $::env(TOP_CLOCK_TRIM_CELLS)]
  puts [format "Register tree against the tiles: %+.3f ns" $miss]
}

# SRAM clock pins ahead of the register mean
set register_mean [mean_arrival $register_pins slow]
foreach sram $srams {
  set pin [get_pins [$sram getName]/A_CLK]
  set lags {}
  set taps {}
  foreach inst [chain_of [$sram findITerm A_CLK]] {
    if {[string match *clock_tap_* [$inst getName]]} {
      lappend taps $inst
    } else {
      lappend lags $inst
    }
  }
  set target [expr {$register_mean - $::env(TOP_SRAM_LEAD)}]
  trim_chain $lags $target [list $pin] $::env(TOP_CLOCK_TRIM_CELLS)
  trim_chain $taps $target [list $pin] $::env(TOP_CLOCK_TAP_SIZES)
  puts [format "%s: lead %.3f ns" [$sram getName] [expr {$register_mean - [arrival $pin slow]}]]
}

# Repair
# Slew and load first, with margin for the diodes of the antenna rounds,
# then setup, then hold with a margin against the last extraction. New and
# resized cells are legalized among locked neighbours.
#
# Setup is repaired with the test pins held low. The flow's own mode leaves
# scan_en free, which times it as data into every scan flop, a path that no
# mode has: a trial round spent its buffers there. Slew, load and hold are
# repaired with the pins free, since sign-off holds the test nets to their
# limits in every mode and shift paths need hold repair too.
set test_pins [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
report_slack "Round $round, repaired on the extracted parasitics"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute every net whose pins changed or moved
set after [snapshot]
set touched {}
dict for {name cell} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
    continue
  }
  foreach {pin net} [lindex $cell 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    foreach {pin net} [lindex $cell 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Round $round: [dict size $touched] nets touched, $rerouted wires destroyed"
# A fresh session holds no global routes for the incremental router to start
# from, and it spent over ten minutes in maze routing here. A full global
# route takes about a minute and gives guides to every net, and the detailed
# router starts from the wires that are left.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_eco_$round.rpt
global_connect

# Filler and detailed route
filler_placement $::env(TOP_FILL_CELLS)
global_connect
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1

# Antennas
set rounds 0
while {[check_antennas] && $rounds < $::env(TOP_ECO_ANTENNA_ROUNDS)} {
  remove_fillers
  repair_antennas $::env(TOP_DIODE_CELL) -iterations 1 -ratio_margin $::env(TOP_ANTENNA_MARGIN)
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}

# Pins that diodes don't mend
# A diode legalized away from its pin can leave the first metal of a long net
# unprotected, and the same pin came back after every pass. A strong buffer
# beside each such pin takes the long wire on its larger gate instead.
if {[check_antennas -report_file $reports/antennas_eco_$round.rpt]} {
  set file [open $reports/antennas_eco_$round.rpt]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst_name pin_name]} {
      lappend pins $inst_name $pin_name
    }
  }
  close $file
  remove_fillers
  set fixed_nets {}
  set index 0
  foreach {inst_name pin_name} [lsort -unique -stride 2 $pins] {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend fixed_nets [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::env(TOP_ANTENNA_BUFFER) -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_buffer_${round}_$index -net_name antenna_buffer_${round}_$index
    lappend fixed_nets [[$iterm getNet] getName]
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *antenna_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $fixed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Round $round: [expr {[llength $pins] / 2}] antenna pins buffered"
  global_connect
  global_route -congestion_iterations 100
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count 4
check_antennas -report_file $reports/antennas_eco_$round.rpt
write_db $::env(TOP_ECO_OUTPUT).odb

# Extracted result of the round
extract_corners $::env(TOP_ECO_OUTPUT)
read_sdc $::env(TOP_SDC)
report_slack "Round $round, rerouted and extracted"
report_check_types -max_slew -max_capacitance -max_fanout
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
puts [format "Round %d, test pins low: slow setup %.3f ns" $round [expr {$setup * 1e9}]]
if {$setup >= 0.0 && $hold >= 0.0} {
  puts "ECO closed in round $round"
} else {
  puts [format "ECO open after round %d: setup %.3f ns, hold %.3f ns" $round [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}
