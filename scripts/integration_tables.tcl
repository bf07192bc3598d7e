# Pin, supply and clock tables of the integration notes, from the top's final database
# openroad -no_init -no_splash -exit -threads 4 scripts/integration_tables.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set odb [setting INTEGRATION_ODB build/top/6_final.odb]
set spefs [dict create \
  slow [setting INTEGRATION_SPEF_SLOW build/signoff_top_full/parasitics/slow_1p08V_125C.spef] \
  fast [setting INTEGRATION_SPEF_FAST build/signoff_top_full/parasitics/fast_1p32V_m40C.spef]]
set tile_views [setting INTEGRATION_TILE_VIEWS build/tile/abstract]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
foreach path [list $odb {*}[dict values $spefs] $tile_views/clutter_tile_slow.lib $tile_views/clutter_tile_fast.lib] {
  if {![file readable $path]} {
    puts "integration_tables: cannot read $path"
    exit 1
  }
}

# libraries and database
define_corners slow fast
set libraries [dict create \
  slow [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap sram $srams {string cat $sram_dir/$sram _slow_1p08V_125C.lib}] $tile_views/clutter_tile_slow.lib] \
  fast [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap sram $srams {string cat $sram_dir/$sram _fast_1p32V_m55C.lib}] $tile_views/clutter_tile_fast.lib]]
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Database $odb, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc table {widths header rows} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  puts ""
  puts $rule
  puts [string trimright [format $format {*}$header]]
  puts $rule
  foreach row $rows {
    puts [string trimright [format $format {*}$row]]
  }
  puts $rule
}

# Closest spacing of a list of positions and whether it is the same throughout
proc pitch {positions} {
  set positions [lsort -real -unique $positions]
  if {[llength $positions] < 2} {
    return "n/a"
  }
  set steps {}
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    lappend steps [expr {$high - $low}]
  }
  set smallest [tcl::mathfunc::min {*}$steps]
  set largest [tcl::mathfunc::max {*}$steps]
  if {$largest - $smallest < 0.01} {
    return [format %.2f $smallest]
  }
  return [format "%.2f or more" $smallest]
}

# signal pins by edge and port
set pins [dict create]
set pin_list {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set name [$bterm getName]
  set index 0
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict lappend pins [list $edge $name $layer] [list $index $position]
  lappend pin_list [list [$bterm getName] $edge $layer [format %.2f $position]]
}

set rows {}
dict for {key bits} $pins {
  lassign $key edge name layer
  set positions [lmap bit $bits {lindex $bit 1}]
  set by_index [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  set order "n/a"
  if {[llength $bits] > 1} {
    if {$by_index eq [lsort -real $by_index]} {
      set order "rising"
    } elseif {$by_index eq [lsort -real -decreasing $by_index]} {
      set order "falling"
    } else {
      set order "mixed"
    }
  }
  lappend rows [list $edge $name [llength $bits] $layer \
    [format %.2f [tcl::mathfunc::min {*}$positions]] [format %.2f [tcl::mathfunc::max {*}$positions]] \
    [pitch $positions] $order]
}
set rows [lsort -real -index 4 $rows]
set rows [lsort -index 0 -decreasing $rows]
puts "\nSignal pins, positions in um from the south-west corner of the die along the edge"
table {5 14 4 6 8 8 12 6} {Edge Port Bits Layer Lowest Highest Pitch Order} $rows

if {[info exists ::env(INTEGRATION_PIN_LIST)]} {
  set file [open $::env(INTEGRATION_PIN_LIST) w]
  puts $file "port,edge,layer,position_um"
  foreach pin [lsort -index 0 -dictionary $pin_list] {
    puts $file [join $pin ,]
  }
  close $file
  puts "Pin list written to $::env(INTEGRATION_PIN_LIST)"
}

# supply pins and straps
# A strap counts as a pin where its net has a pin shape on the same layer
# that touches the die edge.
set rows {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {Metal5 TopMetal1 TopMetal2}} {
        continue
      }
      if {[$wire getDX] > [$wire getDY]} {
        dict lappend straps [list $layer horizontal] [list [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}] [$wire getDY] [$wire getDX]]
      } else {
        dict lappend straps [list $layer vertical] [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [$wire getDX] [$wire getDY]]
      }
    }
  }
  set pin_edges [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        foreach {edge touches} [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
          if {$touches} {
            dict set pin_edges $layer $edge 1
          }
        }
      }
    }
  }
  dict for {key wires} $straps {
    lassign $key layer direction
    set centres [lsort -real -unique [lmap wire $wires {lindex $wire 0}]]
    set widths [lsort -unique [lmap wire $wires {um [lindex $wire 1]}]]
    set longest [tcl::mathfunc::max {*}[lmap wire $wires {lindex $wire 2}]]
    set edges "none"
    if {[dict exists $pin_edges $layer]} {
      set edges [join [dict keys [dict get $pin_edges $layer]] " "]
    }
    lappend rows [list $net_name $layer $direction [llength $centres] [format %.2f [lindex $centres 0]] \
      [pitch $centres] [join $widths /] [um $longest] $edges]
  }
}
puts "\nSupply straps on Metal5 and above, first centre in um from the south or west die edge"
table {3 9 10 9 8 12 5 8 11} {Net Layer Direction Positions First Pitch Width Longest "Pins at"} $rows

# clock latency at both corners
# Each tile counts as its clock pin's arrival plus the early and late clock
# tree path of its view, as the top's own clock report does.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/clutter_gen.sdc
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
report_parasitic_annotation
sta::worst_slack_cmd max

proc clock_path {pin corner clock side} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock
        && ($found eq "" || [$path arrival] * 1e9 > [lindex $found 0] == ($side eq "max"))} {
      set found [list [expr {[$path arrival] * 1e9}] [$path pins]]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock edge at [get_full_name $pin] at $corner"
  }
  return $found
}

proc view_latency {file clock} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in $file"
  }
  set text [string range $text $start end]
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no ${side}_clock_tree_path on $clock in $file"
    }
    lappend latency $value
  }
  return $latency
}

# The latest late arrival against the earliest early one, less the early-late
# gap of the clock path that both share.
proc skew {sinks corner clock} {
  set latest [lrange [lsort -real -decreasing -index 2 $sinks] 0 39]
  set earliest [lrange [lsort -real -index 1 $sinks] 0 39]
  set worst 0.0
  foreach late $latest {
    foreach early $earliest {
      set common ""
      foreach step [lreverse [lindex $late 3]] other [lreverse [lindex $early 3]] {
        if {$step eq "" || $other eq "" || [get_full_name $step] ne [get_full_name $other]} {
          break
        }
        set common $step
      }
      set credit 0.0
      if {$common ne ""} {
        set credit [expr {[lindex [clock_path $common $corner $clock max] 0] - [lindex [clock_path $common $corner $clock min] 0]}]
      }
      set worst [expr {max($worst, [lindex $late 2] - [lindex $early 1] - $credit)}]
    }
  }
  return $worst
}

set rows {}
foreach clock {clk ring_clk} {
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {[string match sg13g2_* [get_property [$pin instance] ref_name]]} {
      lappend registers $pin
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "clutter_tile"} {
      lappend macro_pins [list tile [get_pins [$inst getName]/$clock]]
    } elseif {$master in $srams && $clock eq "clk"} {
      lappend macro_pins [list sram [get_pins [$inst getName]/A_CLK]]
    }
  }

  foreach corner {slow fast} {
    lassign [view_latency $tile_views/clutter_tile_$corner.lib $clock] view_early view_late
    set sinks {}
    set register_sum 0.0
    foreach pin $registers {
      set early [lindex [clock_path $pin $corner $clock min] 0]
      lassign [clock_path $pin $corner $clock max] late path
      lappend sinks [list [get_full_name $pin] $early $late $path]
      set register_sum [expr {$register_sum + ($early + $late) / 2.0}]
    }
    set tile_pins {}
    foreach entry $macro_pins {
      lassign $entry kind pin
      set early [lindex [clock_path $pin $corner $clock min] 0]
      lassign [clock_path $pin $corner $clock max] late path
      if {$kind eq "tile"} {
        lappend tile_pins [expr {($early + $late) / 2.0}]
        set early [expr {$early + $view_early}]
        set late [expr {$late + $view_late}]
      }
      lappend sinks [list [get_full_name $pin] $early $late $path]
    }
    set mean [expr {$register_sum / [llength $registers]}]
    set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    lappend rows [list $clock $corner [llength $registers] [format %.3f $mean] \
      [format "%.3f to %.3f" [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins]] \
      [format "%.3f to %.3f" $view_early $view_late] [format %.3f $first] [format %.3f $insertion] \
      [format %.3f [skew $sinks $corner $clock]]]
  }
}
puts "\nClock latency from the clock pin in ns, mode func, 5% OCV, common path credited in the skew"
table {8 6 9 8 14 14 8 9 5} {Clock Corner Registers Mean "Tile pins" "Inside tiles" Earliest Insertion Skew} $rows
