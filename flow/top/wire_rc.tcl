# Wire parasitics of the top for estimates, by corner

# The platform's layer table was fitted on small blocks. Against this top's
# extracted routing it reads Metal5 at less than half its capacitance, so the
# long nets over the SRAM rows looked fast until extraction. The table below
# is fitted on the routed top, and each corner takes the capacitance scale of
# its extraction corner (maximum RC at slow, minimum at fast).
foreach {corner scale} $::env(TOP_CORNER_CAP_SCALE) {
  foreach {layer resistance capacitance} $::env(TOP_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    set rc($layer) [list $resistance [expr {$capacitance * $scale}]]
  }
  lassign $::env(TOP_SIGNAL_WIRE_RC) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner

  # Clock nets run on the upper layers only.
  lassign $::env(TOP_CLOCK_LAYERS_HV) horizontal vertical
  set_wire_rc -clock -corner $corner \
    -h_resistance [lindex $rc($horizontal) 0] -h_capacitance [lindex $rc($horizontal) 1] \
    -v_resistance [lindex $rc($vertical) 0] -v_capacitance [lindex $rc($vertical) 1]
}
