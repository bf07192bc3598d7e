# Worst Q slew of the tile's lane gain registers and the worst setup path
# from them at slow, on one stage's database
#
#   ODB=<database> SPEF=<slow extraction, or empty for placement estimates>
#   CTS=<1 once the tree is built> TAG=<name> openroad -no_init -no_splash -exit scripts/gain_register_report.tcl
#
# Used for the gain register table of the run records; it judges nothing.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
if {$::env(CTS) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc flow/constraints/clutter_tile.sdc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
if {$::env(CTS) eq "1"} {
  set_propagated_clock [all_clocks]
}
set flops [get_cells -hierarchical {*u_lane.gain_reg*$_DFF_P_}]
if {![llength $flops]} {
  error "gain_register_report.tcl: no gain registers found"
}
set worst_slew 0
set worst_pin ""
foreach flop $flops {
  set pin [get_pins [get_full_name $flop]/Q]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set path [lindex [find_timing_paths -from $flops -path_delay max -group_path_count 1] 0]
puts [format "%s: %d gain registers, worst Q slew %.3f ns at %s, worst setup from them %.3f ns (to %s)" $::env(TAG) \
  [llength $flops] $worst_slew $worst_pin [get_property $path slack] [get_full_name [get_property $path endpoint]]]
report_checks -from $flops -path_delay max -fields {fanout cap slew} -digits 3 -format full
