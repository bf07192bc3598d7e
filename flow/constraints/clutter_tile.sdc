# clutter_tile, modes func and shift

if {[info exists ::SIGNOFF_MODE]} {
  set tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
} else {
  set tile_mode func
}
set shift [expr {$tile_mode eq "shift"}]
set core_period 8.51

# clk
create_clock -name clk -period [expr {$shift ? 40.0 : $core_period}] [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
# scan_en and scan_mode are static pins: low in func, high in shift, where the
# chains shift and the reset synchronizers are bypassed.
set_case_analysis $shift [get_ports {scan_en scan_mode}]

# Drivers and loads
# The tile's timing views are written with TILE_VIEWS set, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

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

source /opt/signoff/sdc.tcl

# clk interface: west and east sums and broadcast, south feed
# Every one of these ports is registered at the edge, so 4 ns on each side
# covers a flop-to-flop crossing of a 20 um channel. The -0.2 ns hold budget
# allows for a neighbour clocked up to 0.1 ns early plus OCV, which puts a
# delay cell between each west or feed pin and its port register.
set clk_edge [at_mean_arrival clk]
set clk_inputs [get_ports {west_sum_valid west_sum[*] west_velocity[*] west_pulse[*] feed_*}]
set clk_outputs [get_ports {east_sum_valid east_sum[*] east_velocity[*] east_pulse[*]}]
set_input_delay {*}$clk_edge -max 4.0 $clk_inputs
set_input_delay {*}$clk_edge -min -0.2 $clk_inputs
set_output_delay {*}$clk_edge -max 4.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# ring_clk interface: register ring bytes
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {west_ring_valid west_ring_data[*]}]
set ring_outputs [get_ports {east_ring_valid east_ring_data[*]}]
set_input_delay {*}$ring_edge -max 4.0 $ring_inputs
set_input_delay {*}$ring_edge -min -0.2 $ring_inputs
set_output_delay {*}$ring_edge -max 4.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Scan chains: 0 to 3 on clk, 4 on ring_clk
set scan_budget [expr {$shift ? 20.0 : 4.0}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clk_edge -min -0.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_edge -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min -0.2 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_edge -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[4]}]

# Asynchronous resets
# rst_n and ring_rst_n are asserted at any time and reach only the tile's own
# reset synchronizers (and, in shift, the flops through the bypass), so they
# are bounded by one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Release is timed by the synchronizers, so no hold check on the reset pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing lands on a synchronizer or on a
# data register qualified by one, so its data must settle within one core
# period, whatever the clock latencies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, for the ring-to-core direction (control set, error clear).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The capture edge has no fixed phase to the launch edge, so a hold check
# between the two clocks means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, ring-to-core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
