# SRAM clock leads of a top database, flat, as the clock sinks check reads them
#
# Run by the margin stage in a session of its own (sta), on the netlist and
# slow extraction that the stage has just written, with the tile's routed
# netlist and sign-off extraction in each tile instance. Writes, to
# SRAM_LEADS_OUT, the mean clk arrival of the registers of both levels and,
# for each SRAM, its A_CLK arrival and its lead on that mean, in ns.

set ::check_name sram_leads
set ::env(FLAT_CORNERS) slow
set ::env(FLAT_MODE) func
set checks [file join [file dirname [info script]] .. checks]
source [file join $checks flat_timing.tcl]
source [file join $checks sink_arrivals.tcl]

if {[catch {
  if {[llength $::annotation_failures]} {
    error [join $::annotation_failures {; }]
  }
  sta::worst_slack_cmd max
  set middles {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend middles [middle {*}[lrange [arrival $pin clk] 0 1]]
  }
  set register_mean [mean $middles]
  set srams [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $srams] != 10} {
    error "found [llength $srams] SRAMs, expected ten"
  }
  set file [open $::env(SRAM_LEADS_OUT) w]
  puts $file [format "registers %d mean %.4f" [llength $middles] $register_mean]
  foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/A_CLK]
    set sram_arrival [middle {*}[lrange [arrival $pin clk] 0 1]]
    puts $file [format "sram %s %.4f %.4f" [get_full_name $sram] $sram_arrival [expr {$register_mean - $sram_arrival}]]
  }
  close $file
} message]} {
  puts "FAIL sram_leads: $message"
  exit 1
}
puts "sram_leads: written to $::env(SRAM_LEADS_OUT)"
