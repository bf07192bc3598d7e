# clutter_tile, one of four identical tiles of the clutter generator
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000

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

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# outline at RTL freeze: two rows high by one wide at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 590000
