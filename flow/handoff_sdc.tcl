# Resolved constraints of one level, mode and corner

set corner $::env(CORNERS)
foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The SDC places its port budgets on the register nearest the mean clock
# arrival, which differs by corner, so every corner gets a copy of its own.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set sdc_file $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp -digits 6 $sdc_file.body
set body [open $sdc_file.body]
set text [read $body]
close $body
file delete $sdc_file.body

# write_sdc writes values in the session's units and says nothing about them.
if {abs([sta::unit_scale capacitance] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale time] / 1e-9 - 1) > 1e-6} {
  error "units of the first library are not ns and pF"
}
set file [open $sdc_file w]
puts $file "# $::env(HANDOFF_DESIGN), mode $::env(SIGNOFF_MODE), corner $corner ($::env(HANDOFF_CORNER_NAME))"
puts $file "# Resolved from $::env(HANDOFF_SDC_NAME) on $::env(HANDOFF_ODB) and $::env(HANDOFF_SPEF)"
puts $file "set_units -time ns -capacitance pF -resistance kOhm"
puts -nonewline $file $text
close $file
