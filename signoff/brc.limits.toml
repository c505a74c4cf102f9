kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk*"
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

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "adc*_data*"
modes = ["func"]
input_ns = [0.450, 0.883]
against = "pin"
both_edges = true

[[timing.port]]
name = "adc*_frame"
modes = ["func"]
input_ns = [0.450, 0.883]
against = "pin"
both_edges = true

[[timing.port]]
name = "acq*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeram7_64x256 = 7.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_capacity_gsps"
min = 3.718

# die outline fixed at RTL freeze, 533.736 x 178.470 um
[[goal]]
figure = "die_area_um2"
max = 95300
