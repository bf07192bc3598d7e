# clutter_gen, the top of the clutter generator
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own planned 13,000

[timing]
max_delay_ns = 8.51            # crossings and asynchronous inputs within one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# load port, from a distant neighbour
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# output port, to the adjacent combiner
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan chains at 25 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sustained workload, one ring every 16 cycles
[[goal]]
figure = "bench_ring_interval_cycles"
max = 16.0

# outline at RTL freeze: the tile row, three SRAM rows and the top's own bands from 52%
[[goal]]
figure = "die_area_um2"
max = 5000000
