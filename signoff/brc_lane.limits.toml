kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# lane outline fixed at RTL freeze, 112.536 x 129.600 um
[[goal]]
figure = "die_area_um2"
max = 14600
