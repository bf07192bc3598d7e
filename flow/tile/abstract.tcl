# clutter_tile abstract and one corner's timing view

set stage $::env(TILE_VIEW_STAGE)
set stage_input $::env(TILE_BUILD)/$stage.odb
source flow/tile/load.tcl
set corner $::env(CORNERS)

# Parasitics and clocks
# Views of the routed tile carry its extracted wires and its own clock tree,
# with the parasitics that sign-off extracted for this corner, so that the
# top is timed on the same numbers. A placed tile gives an estimate only.
if {$stage eq "6_final"} {
  read_spef -corner $corner $::env(TILE_VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  report_parasitic_annotation
  set origin "Written by 'make tile-abstract' from $stage_input and $::env(TILE_VIEW_SPEF)"
} else {
  estimate_parasitics -placement
  set origin "Written by 'make tile-abstract' from $stage_input: an estimate with ideal clocks and placement wires"
}

set out_dir $::env(TILE_BUILD)/abstract
file mkdir $out_dir

# write_timing_model counts source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(TILE_DESIGN)_$corner $out_dir/$::env(TILE_DESIGN)_$corner.lib

# Register latency of clk
# The view states only the earliest and the latest clock tree path, and the
# registers' mean lies well above their middle (about 0.05 ns at slow), so
# the top reads the mean from here when it sets the SRAM clock lead.
sta::worst_slack_cmd max
set middles {}
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] eq "clk"} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "abstract.tcl: no clk arrival at [get_full_name $pin]"
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  lappend middles [expr {($early + $late) / 2.0}]
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
set file [open $out_dir/$::env(TILE_DESIGN)_${corner}_clock.txt w]
puts $file "# $origin"
puts $file [format "registers %d" [llength $middles]]
puts $file [format "mean %.4f" [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
puts $file [format "earliest %.4f" $earliest]
puts $file [format "latest %.4f" $latest]
close $file
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(TILE_DESIGN).lef

# Stamp both views with their source
set lib_file $out_dir/$::env(TILE_DESIGN)_$corner.lib
set file [open $lib_file]
set text [read $file]
close $file
regsub {comment\s*: "";} $text "comment : \"$origin\";" text
set file [open $lib_file w]
puts -nonewline $file $text
close $file

set lef_file $out_dir/$::env(TILE_DESIGN).lef
set file [open $lef_file]
set text [read $file]
close $file
set file [open $lef_file w]
puts -nonewline $file "# $origin\n$text"
close $file
