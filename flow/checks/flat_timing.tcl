# Flat timing of clutter_gen with every tile read as its routed netlist

if {![info exists ::check_name]} {
  set ::check_name flat_timing
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file readable $path]} {
    error "input $path is missing"
  }
  return $path
}

proc elapsed {step start} {
  puts [format "Run time %-28s %6.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# top, or the tile instance that holds a pin
proc part {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::tiles ? $first : "top"}]
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

set ::session_start [clock milliseconds]
if {[catch {
  set mode [setting FLAT_MODE func]
  set corners [setting FLAT_CORNERS {slow fast}]
  set ::tiles [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3}]
  set tiles $::tiles
  sta::set_thread_count [setting FLAT_THREADS 4]
  puts "Mode $mode, corners $corners, [sta::thread_count] threads"

  # timing libraries
  set stdcell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
  set stdcell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
  set sram_suffix(slow) slow_1p08V_125C
  set sram_suffix(fast) fast_1p32V_m55C
  set tile_parasitics(slow) slow_1p08V_125C
  set tile_parasitics(fast) fast_1p32V_m40C
  set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
  foreach corner $corners {
    if {![info exists stdcell_lib($corner)]} {
      error "unknown corner $corner, expected slow or fast"
    }
    set default_libs [list [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]/lib/$stdcell_lib($corner).lib]
    foreach sram $srams {
      lappend default_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix($corner).lib
    }
    set libs($corner) [setting FLAT_LIBS_[string toupper $corner] $default_libs]
    foreach lib $libs($corner) {
      read_liberty [need $lib]
      puts "Liberty $corner: $lib"
    }
  }

  # netlists
  set start [clock milliseconds]
  set tile_netlist [need [setting FLAT_TILE_NETLIST build/signoff_tile_full/layout/final.v]]
  set top_netlist [need [setting FLAT_TOP_NETLIST build/top/6_final.v]]
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {[catch {link_design -no_black_boxes clutter_gen} linked] || !$linked || ![sta::network_is_linked]} {
    error "the netlists do not link ($tile_netlist, $top_netlist), see the messages above"
  }
  puts "Netlist tile: $tile_netlist"
  puts "Netlist top: $top_netlist"
  foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {$instance eq "" || [get_property $instance ref_name] ne "clutter_tile"} {
      error "$tile is not a clutter_tile instance of the top"
    }
    set count [llength [get_cells -quiet $tile/*]]
    if {$count == 0} {
      error "$tile holds no cells"
    }
    puts "Instance $tile: $count cells"
  }
  elapsed "libraries and netlists" $start

  # parasitics and scenes
  # Each corner gets one named parasitics set: the top's SPEF first, then
  # the tile's SPEF once for every instance path.
  foreach corner $corners {
    set start [clock milliseconds]
    set top_spef [need [setting FLAT_TOP_SPEF_[string toupper $corner] build/top/6_final.spef]]
    set tile_spef [need [setting FLAT_TILE_SPEF_[string toupper $corner] \
      build/signoff_tile_full/parasitics/$tile_parasitics($corner).spef]]
    read_spef -name parasitics_$corner $top_spef
    puts "SPEF $corner top: $top_spef"
    foreach tile $tiles {
      read_spef -name parasitics_$corner -path $tile $tile_spef
      puts "SPEF $corner $tile: $tile_spef"
    }
    define_scene $corner -liberty [lmap lib $libs($corner) {file rootname [file tail $lib]}] -spef parasitics_$corner
    elapsed "parasitics $corner" $start
  }

  # annotation
  # A driver without parasitics fails unless it drives nothing, like the
  # clock tree's dummy loads. So does a net whose parasitics miss a load,
  # which is what a missing tile SPEF leaves of a net across the tile edge.
  set drivers [dict create top [llength [get_ports -filter "direction == input"]]]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[$pin is_leaf]} {
      dict incr drivers [part [get_full_name $pin]]
    }
  }
  set ::annotation_failures {}
  foreach corner $corners {
    set start [clock milliseconds]
    sta::redirect_string_begin
    report_parasitic_annotation -name parasitics_$corner -report_unannotated
    set text [sta::redirect_string_end]
    set split [string first "partially unannotated drivers" $text]
    if {![string match "Found * unannotated drivers.*" $text] || $split < 0} {
      error "no annotation report for $corner"
    }
    set none [string range $text 0 $split]
    set partly [string range $text $split end]
    set counts [dict create]
    foreach line [split $none \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set part [part $name]
      dict incr counts $part,missing
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        continue
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loads
        }
      }
      $connected finish
      if {$loads} {
        dict incr counts $part,loaded
        if {[dict get $counts $part,loaded] <= 3} {
          puts "  no parasitics at $corner: $name"
        }
      }
    }
    foreach line [split $partly \n] {
      if {[regexp {^ (\S+)$} $line -> name]} {
        dict incr counts [part $name],partly
      }
    }
    foreach part [concat top $tiles] {
      foreach key {all missing loaded partly} {
        set $key [expr {[dict exists $counts $part,$key] ? [dict get $counts $part,$key] : 0}]
      }
      set all [dict get $drivers $part]
      puts [format "Parasitics %-5s %-8s %6d of %6d driven nets annotated, %5d not (%d with loads), %d partly" \
        $corner $part [expr {$all - $missing - $partly}] $all $missing $loaded $partly]
      if {$loaded || $partly || $all == $missing} {
        lappend ::annotation_failures "$part at $corner has [expr {$loaded + $partly}] loaded nets without full parasitics"
      }
    }
    elapsed "annotation $corner" $start
  }

  # constraints
  set start [clock milliseconds]
  set sdc [need [setting FLAT_SDC flow/constraints/clutter_gen.sdc]]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "Constraints: $sdc, SIGNOFF_MODE $mode"
  elapsed "constraints" $start
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }

  # clk and ring_clk are asynchronous, so every search warns that they
  # share no period.
  suppress_msg 1010
} message]} {
  puts "FAIL $::check_name: $message"
  exit 1
}

if {$::check_name ne "flat_timing"} {
  return
}

# Worst path end of one check, as {slack start end endpoints}; empty if none.
proc worst {scene side arguments} {
  set ends [find_timing_paths {*}$arguments -scenes $scene -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [$end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [llength $ends]]
}

set failures $::annotation_failures
if {[catch {
  set checks {}
  if {"slow" in $corners} {
    lappend checks {setup slow max}
  }
  foreach corner $corners {
    lappend checks [list hold $corner min]
  }

  # all paths
  set start [clock milliseconds]
  puts "\nAll paths, mode $mode (slack in ns)"
  foreach check $checks {
    lassign $check kind corner side
    lassign [worst $corner $side {}] slack from to
    set violations [llength [find_timing_paths -scenes $corner -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "  %-5s %-4s %8s  %6d failing endpoints  %s -> %s" $kind $corner [ns $slack] $violations $from $to]
  }
  elapsed "all paths" $start

  # boundary paths
  # Every tile edge is registered on both sides, so a path through a tile's
  # pins starts and ends at port registers.
  set groups {}
  foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
    lappend groups "$from to $to" [list -from [get_cells $from/*] -through [get_pins $to/west_*]]
    if {$mode eq "shift"} {
      lappend groups "$from to $to scan" [list -from [get_cells $from/*] -through [get_pins $to/scan_in*]]
    }
  }
  lappend groups "top to [lindex $tiles 0] west" [list -through [get_pins [lindex $tiles 0]/west_*]]
  foreach tile $tiles {
    lappend groups "top to $tile south" [list -through [get_pins $tile/feed_*]]
  }
  lappend groups "[lindex $tiles end] east to top" [list -through [get_pins [lindex $tiles end]/east_*]]
  if {$mode eq "shift"} {
    lappend groups "top to [lindex $tiles 0] scan" [list -through [get_pins [lindex $tiles 0]/scan_in*]]
    lappend groups "[lindex $tiles end] scan to top" [list -through [get_pins [lindex $tiles end]/scan_out*]]
  }

  set start [clock milliseconds]
  puts "\nBoundary paths, mode $mode (slack in ns)"
  set worst_setup {}
  set worst_hold {}
  foreach {group arguments} $groups {
    foreach check $checks {
      lassign $check kind corner side
      set result [worst $corner $side $arguments]
      if {![llength $result]} {
        lappend failures "$group has no constrained $kind path at $corner"
        puts [format "  %-26s %-5s %-4s     none" $group $kind $corner]
        continue
      }
      lassign $result slack from to count
      puts [format "  %-26s %-5s %-4s %8s  %5d endpoints  %s -> %s" $group $kind $corner [ns $slack] $count $from $to]
      if {$slack < 0} {
        lappend failures "$group $kind at $corner [ns $slack] ns"
      }
      set entry [list $slack $group $corner $side $arguments]
      if {$kind eq "setup" && ($worst_setup eq "" || $slack < [lindex $worst_setup 0])} {
        set worst_setup $entry
      }
      if {$kind eq "hold" && ($worst_hold eq "" || $slack < [lindex $worst_hold 0])} {
        set worst_hold $entry
      }
    }
  }
  elapsed "boundary paths" $start

  foreach entry [list $worst_setup $worst_hold] {
    if {$entry eq ""} {
      continue
    }
    lassign $entry slack group corner side arguments
    puts "\nWorst boundary path for [expr {$side eq "max" ? "setup" : "hold"}]: $group at $corner"
    report_checks {*}$arguments -scenes $corner -path_delay $side -format full_clock_expanded -digits 3
  }
} message]} {
  puts "FAIL $::check_name: $message"
  exit 1
}

elapsed "session" $::session_start
if {[llength $failures]} {
  puts "FAIL flat_timing: mode $mode, [join $failures {; }]"
  exit 1
}
puts "PASS flat_timing: mode $mode, every boundary path meets [join [lmap check $checks {lrange $check 0 1}] {, }], every loaded net annotated"
