# clutter_gen abstract and one corner's timing view

set corner $::env(CORNERS)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

define_corners $corner
foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(TOP_FINAL_ODB)
read_spef -corner $corner $::env(TOP_VIEW_SPEF)
report_parasitic_annotation

# Constraints without a driving cell
# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from a copy of the SDC without set_driving_cell.
set file [open $::env(TOP_SDC)]
set text [read $file]
close $file
set file [open $out_dir/view_constraints.sdc w]
puts $file [regsub -all -line {^\s*set_driving_cell .*$} $text ""]
close $file
set ::clock_tree_built 1
read_sdc $out_dir/view_constraints.sdc
file delete $out_dir/view_constraints.sdc

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name clutter_gen_$corner $out_dir/clutter_gen_$corner.lib
write_abstract_lef -bloat_occupied_layers $out_dir/clutter_gen.lef

# Stamp both views with their source
set origin "Written by 'make handoff' from $::env(TOP_FINAL_ODB) and $::env(TOP_VIEW_SPEF)"
set lib_file $out_dir/clutter_gen_$corner.lib
set file [open $lib_file]
set text [read $file]
close $file
regsub {comment\s*: "";} $text "comment : \"$origin\";" text
set file [open $lib_file w]
puts -nonewline $file $text
close $file

set lef_file $out_dir/clutter_gen.lef
set file [open $lef_file]
set text [read $file]
close $file
set file [open $lef_file w]
puts -nonewline $file "# Written by 'make handoff' from $::env(TOP_FINAL_ODB)\n$text"
close $file
