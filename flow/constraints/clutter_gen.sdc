# clutter_gen constraints, modes func and shift

# The sign-off runs name the mode. Our own flow runs without one and keeps
# scan_en and scan_mode free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "clutter_gen.sdc: unknown mode $mode"
}

# clocks
set core_period 8.51
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode pins
# Functional mode holds both test pins low and shift mode holds both high.
# The flow leaves them free, so that every scan path is timed and repaired.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Transition limits
# Data: 1.0 ns, about an eighth of the 8.51 ns period and well inside the
# cells' characterised 2.5 ns, so that no input spends long enough in its
# switching region to turn delays and power into table extrapolations; the
# builds of 4f16c2d and f5ac62c had data pins at up to 1.54 ns (tile) and
# 1.99 ns (top) at slow. Clock: 0.4 ns, under 5% of the period, against a
# worst clock pin of 0.33 ns at slow on those builds (the ring_clk port
# net). The sinks are also held to the specification's 150 ps at typical by
# sign-off, and the SRAM pins' own 0.595 ns stands where it is tighter.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# port budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# load port
set load_inputs [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -max 4.6 $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max 4.6 [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# output port
set_input_delay {*}$core -max 3.4 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set output_data [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 3.4 $output_data
set_output_delay {*}$core -min 0.0 $output_data

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 [get_ports ring_in_ready]
set_output_delay {*}$ring -min 0.0 [get_ports ring_in_ready]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# scan chains
# Chains 0 to 3 run on clk and chain 4 on ring_clk. Each scan port gets half
# the period of its clock, which is 20 ns in shift.
set core_scan_budget [expr {$core_period / 2.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]
if {$mode eq "flow"} {
  set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer, or on a held data register that such a synchronizer
# qualifies, so the delay is bounded to one core period and hold is not checked.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n are asserted at any time and released through reset
# synchronizers, which scan_mode bypasses. Their delay is bounded to one core
# period and hold is not checked.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
