include = "signoff/brc_lane.limits.toml"
design = "designs/brc_lane_eco.json"

[files]
synth = "build/brc_lane_eco/1_synth.v"
odb = "build/brc_lane_eco/6_final.odb"
gds = "build/brc_lane_eco/6_final.gds"

# release 1.1's routed lane: only the patch's new cells are placed, and only
# the nets whose pins changed are routed again
[frozen]
start = "build/brc_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the inverters between the acq_data registers and their port buffers, which
# the patch's NOR2 gates replace
except = [
  "_49971_",
  "_49972_",
  "_49973_",
  "_49974_",
  "_49975_",
  "_49976_",
  "_49977_",
  "_49978_",
  "_49979_",
  "_49980_",
  "_49981_",
  "_49982_",
  "_49983_",
  "_49984_",
  "_49985_",
  "_49986_",
  "_49987_",
  "_49988_",
  "_49989_",
  "_49990_",
  "_49991_",
  "_49992_",
  "_49993_",
  "_82430_"
]
reason = "release 1.2 is a functional ECO on release 1.1's routed lane; the removed cells are the inverters that the gated outputs replace"

# The patch's size, from the ECO stage's report: 24 NOR2, the 3 buffers of
# acq_valid's fanout from synthesis, 8 buffers beside the drivers of cone
# inputs whose new loads stand over 10 um away and 2 from the repair come in,
# the 24 inverters before the acq_data port buffers go, and the 62 nets on the
# changed pins are routed again.
[[goal]]
figure = "cells_added"
max = 37

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

# lane port budgets, derived from the top's side of each path (doc/integration.rst)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.450, 0.883]
against = "pin"
both_edges = true

[[timing.port]]
name = "adc_frame"
modes = ["func"]
input_ns = [0.450, 0.883]
against = "pin"
both_edges = true

[[timing.port]]
name = "own_data*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "pair_data*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "coef_data*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "bfly_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "*_flip"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "*_zero"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "block_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "core_srst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "lane_index*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "band_enable"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "run"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "bin_*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "corr_data*"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "link_up"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "lane_error"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "acq_*"
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the scan lockup latches are open only while their launch clock is low, in shift
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings of the lane (doc/specification.rst, Crossings): the elastic buffer's
# Gray pointers and its words, the write side's reset state, the two reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_gray[*]_reg", "u_elastic_buffer.u_write_gray_sync.d[*]_reg"]
reason = "Gray-coded pointers of the elastic buffer into two-flop synchronizers, bounded by set_max_delay of one core_clk period"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_rx.rst_n_sync_reg"]
to = ["u_lane_control.u_write_up_sync.meta_sync_reg"]
reason = "the write side's synchronized reset, a level, tells the core_clk side through a two-flop synchronizer that the link side is up"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_row[*].stored[*]_reg"]
to = ["u_block_framer.queue[*][*]_reg"]
reason = "words of the elastic buffer, read only at rows that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "core_arst_n"]
reason = "asynchronous reset inputs, asserted at once and released through the lane's reset synchronizers in fclk and core_clk"

# scan is inserted after synthesis; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_out is driven after synthesis; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/brc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_lane.shift.sdc"]

# the testbench runs the whole top around the lane
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
