# Hand-off check: one level's netlist, parasitics and constraints at one corner

set dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set corner $::env(CORNERS)
set mode $::env(SIGNOFF_MODE)
set tag "handoff timing $design $mode $corner"

# The kit's libraries, and the tile from the hand-off
set libs [lsearch -all -inline -not -glob $::env(TOP_[string toupper $corner]_LIBS) */clutter_tile_*.lib]
if {$design ne "clutter_tile"} {
  lappend libs $dir/clutter_tile_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_verilog $dir/$design.v
link_design $design

# link_design leaves a cell that no library has as a black box, with a warning only.
set cells [get_cells *]
set unbound {}
set macros {}
foreach cell $cells {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell in {"" NULL}} {
    lappend unbound [get_full_name $cell]
  } elseif {[string match RM_* [get_name $lib_cell]] || [get_name $lib_cell] eq "clutter_tile"} {
    dict incr macros [get_name $lib_cell]
  }
}
if {[llength $unbound]} {
  error "$tag: [llength $unbound] instances without a Liberty cell, first [lrange $unbound 0 9]"
}
puts "$tag: linked [llength $cells] instances to [llength $libs] libraries, macros [expr {[dict size $macros] ? [list {*}$macros] : "none"}]"

# Parasitics
# A driver may stay unannotated only when its net has no load (outputs left
# open, dummy clock loads); every loaded net must carry extracted wires.
read_spef $dir/${design}_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.} \
        $annotation -> open_count open_list partial_count]} {
  error "$tag: no parasitic annotation report"
}
set loaded {}
foreach name [split [string trim $open_list] \n] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend loaded "[string trim $name] (not found)"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] || [llength $ports]} {
    lappend loaded [get_full_name $pin]
  }
}
if {[llength $loaded] || $partial_count} {
  error "$tag: parasitics miss [llength $loaded] loaded nets and $partial_count partly, first [lrange $loaded 0 9]"
}
puts "$tag: parasitics on every loaded net ($open_count drivers without wires drive no load)"

read_sdc $dir/${design}_${mode}_$corner.sdc
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -violators

# Worst slack against sign-off's figure for this mode and corner
set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set file [open $dir/${design}_report.json]
set report [read $file]
close $file
set differences {}
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  set figure ${check}_slack_${mode}_[dict get $names $corner]_ns
  if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $report -> signoff]} {
    error "$tag: ${design}_report.json has no $figure"
  }
  puts [format "%s: worst %s slack %+.3f ns, sign-off %+.3f ns" $tag $check $slack $signoff]
  # Sign-off timed the same database, libraries and parasitics, so anything
  # beyond rounding means a view or a constraint file differs.
  if {abs($slack - $signoff) > 0.002} {
    lappend differences $check
  }
}
if {[llength $differences]} {
  error "$tag: worst [join $differences { and }] slack differs from sign-off's"
}
