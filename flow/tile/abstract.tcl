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
