include = "signoff/brc.limits.toml"
design = "designs/brc_eco.json"
patience = 4

[files]
synth = "build/brc_eco/1_synth.v"
odb = "build/brc_eco/6_final.odb"
gds = "build/brc_eco/6_final.gds"

# release 1.1's top, over the ECO lane's views and GDS: its own cells, places
# and wires stay as they are. Its logic is kept rather than its netlist, since
# the ECO's top stage swaps cells on paths into the lanes to SLVT cells of the
# same size (flow/eco/swap.tcl); the goals below allow those swaps and nothing
# else, and build/brc_eco/reports/eco_swaps.tsv lists them.
[frozen]
start = "build/brc/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes the lane alone; the top is release 1.1's, timed again on the new lane views, with flavour swaps where those views take setup slack"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the flavour swaps of flow/eco/swap.tcl, which fails when 20 swaps leave
# a path under its target. make does not rebuild the top byte for byte, and
# the count follows the top that it built: 2 on the top of d75cde8's clean
# run, 4 on that of 2d3b822's (runs/release_1_2.rst)
[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 0

# the scan lockup latches are open only while their launch clock is low, in shift
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings of the top (doc/specification.rst, Crossings); those
# inside the lanes are listed and checked in signoff/brc_lane.toml
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.meta_sync_reg", "core_srst_n_sync_reg"]
reason = "the core reset input, asserted at once and released through the top's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc*_rst_n"]
to = ["u_lane*.core_arst_n", "u_lane*.adc_rst_n"]
reason = "the reset inputs go straight to each lane's own reset synchronizers, which the lane's sign-off checks as reset crossings"

# the lanes' scan_out pins are timed from core_clk through the lanes' views,
# so the links behind them to the lockup latches are no crossing
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan chain links, which carry data only in shift mode; scan_en holds them in functional mode"

# scan is inserted after synthesis; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_out is driven after synthesis; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/brc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "brc_lane"
lef = "build/brc_lane_eco/brc_lane.lef"
gds = "build/brc_lane_eco/6_final.gds"
lib = { slow = "build/brc_lane_eco/brc_lane_SS.lib", fast = "build/brc_lane_eco/brc_lane_FF.lib", typical = "build/brc_lane_eco/brc_lane_TT.lib" }

# feed points under the VDD and VSS bumps, 50 um apart on each rail (make brc-bumps)
[power]
sources.VDD = [
  ["M9", 10.868, 8.235], ["M9", 10.868, 12.235], ["M9", 10.868, 16.235], ["M9", 10.868, 20.235], ["M9", 14.868, 8.235], ["M9", 14.868, 12.235], ["M9", 14.868, 16.235], ["M9", 14.868, 20.235], ["M9", 18.868, 8.235], ["M9", 18.868, 12.235], ["M9", 18.868, 16.235], ["M9", 18.868, 20.235], ["M9", 22.868, 8.235], ["M9", 22.868, 12.235], ["M9", 22.868, 16.235], ["M9", 22.868, 20.235],  # bump at 16.868, 14.235
  ["M9", 10.868, 58.235], ["M9", 10.868, 62.235], ["M9", 10.868, 66.235], ["M9", 10.868, 70.235], ["M9", 14.868, 58.235], ["M9", 14.868, 62.235], ["M9", 14.868, 66.235], ["M9", 14.868, 70.235], ["M9", 18.868, 58.235], ["M9", 18.868, 62.235], ["M9", 18.868, 66.235], ["M9", 18.868, 70.235], ["M9", 22.868, 58.235], ["M9", 22.868, 62.235], ["M9", 22.868, 66.235], ["M9", 22.868, 70.235],  # bump at 16.868, 64.235
  ["M9", 10.868, 108.235], ["M9", 10.868, 112.235], ["M9", 10.868, 116.235], ["M9", 10.868, 120.235], ["M9", 14.868, 108.235], ["M9", 14.868, 112.235], ["M9", 14.868, 116.235], ["M9", 14.868, 120.235], ["M9", 18.868, 108.235], ["M9", 18.868, 112.235], ["M9", 18.868, 116.235], ["M9", 18.868, 120.235], ["M9", 22.868, 108.235], ["M9", 22.868, 112.235], ["M9", 22.868, 116.235], ["M9", 22.868, 120.235],  # bump at 16.868, 114.235
  ["M9", 10.868, 158.235], ["M9", 10.868, 162.235], ["M9", 10.868, 166.235], ["M9", 10.868, 170.235], ["M9", 14.868, 158.235], ["M9", 14.868, 162.235], ["M9", 14.868, 166.235], ["M9", 14.868, 170.235], ["M9", 18.868, 158.235], ["M9", 18.868, 162.235], ["M9", 18.868, 166.235], ["M9", 18.868, 170.235], ["M9", 22.868, 158.235], ["M9", 22.868, 162.235], ["M9", 22.868, 166.235], ["M9", 22.868, 170.235],  # bump at 16.868, 164.235
  ["M9", 60.868, 8.235], ["M9", 60.868, 12.235], ["M9", 60.868, 16.235], ["M9", 60.868, 20.235], ["M9", 64.868, 8.235], ["M9", 64.868, 12.235], ["M9", 64.868, 16.235], ["M9", 64.868, 20.235], ["M9", 68.868, 8.235], ["M9", 68.868, 12.235], ["M9", 68.868, 16.235], ["M9", 68.868, 20.235], ["M9", 72.868, 8.235], ["M9", 72.868, 12.235], ["M9", 72.868, 16.235], ["M9", 72.868, 20.235],  # bump at 66.868, 14.235
  ["M9", 60.868, 58.235], ["M9", 60.868, 62.235], ["M9", 60.868, 66.235], ["M9", 60.868, 70.235], ["M9", 64.868, 58.235], ["M9", 64.868, 62.235], ["M9", 64.868, 66.235], ["M9", 64.868, 70.235], ["M9", 68.868, 58.235], ["M9", 68.868, 62.235], ["M9", 68.868, 66.235], ["M9", 68.868, 70.235], ["M9", 72.868, 58.235], ["M9", 72.868, 62.235], ["M9", 72.868, 66.235], ["M9", 72.868, 70.235],  # bump at 66.868, 64.235
  ["M9", 60.868, 108.235], ["M9", 60.868, 112.235], ["M9", 60.868, 116.235], ["M9", 60.868, 120.235], ["M9", 64.868, 108.235], ["M9", 64.868, 112.235], ["M9", 64.868, 116.235], ["M9", 64.868, 120.235], ["M9", 68.868, 108.235], ["M9", 68.868, 112.235], ["M9", 68.868, 116.235], ["M9", 68.868, 120.235], ["M9", 72.868, 108.235], ["M9", 72.868, 112.235], ["M9", 72.868, 116.235], ["M9", 72.868, 120.235],  # bump at 66.868, 114.235
  ["M9", 60.868, 158.235], ["M9", 60.868, 162.235], ["M9", 60.868, 166.235], ["M9", 60.868, 170.235], ["M9", 64.868, 158.235], ["M9", 64.868, 162.235], ["M9", 64.868, 166.235], ["M9", 64.868, 170.235], ["M9", 68.868, 158.235], ["M9", 68.868, 162.235], ["M9", 68.868, 166.235], ["M9", 68.868, 170.235], ["M9", 72.868, 158.235], ["M9", 72.868, 162.235], ["M9", 72.868, 166.235], ["M9", 72.868, 170.235],  # bump at 66.868, 164.235
  ["M9", 110.868, 8.235], ["M9", 110.868, 12.235], ["M9", 110.868, 16.235], ["M9", 110.868, 20.235], ["M9", 114.868, 8.235], ["M9", 114.868, 12.235], ["M9", 114.868, 16.235], ["M9", 114.868, 20.235], ["M9", 118.868, 8.235], ["M9", 118.868, 12.235], ["M9", 118.868, 16.235], ["M9", 118.868, 20.235], ["M9", 122.868, 8.235], ["M9", 122.868, 12.235], ["M9", 122.868, 16.235], ["M9", 122.868, 20.235],  # bump at 116.868, 14.235
  ["M9", 110.868, 58.235], ["M9", 110.868, 62.235], ["M9", 110.868, 66.235], ["M9", 110.868, 70.235], ["M9", 114.868, 58.235], ["M9", 114.868, 62.235], ["M9", 114.868, 66.235], ["M9", 114.868, 70.235], ["M9", 118.868, 58.235], ["M9", 118.868, 62.235], ["M9", 118.868, 66.235], ["M9", 118.868, 70.235], ["M9", 122.868, 58.235], ["M9", 122.868, 62.235], ["M9", 122.868, 66.235], ["M9", 122.868, 70.235],  # bump at 116.868, 64.235
  ["M9", 110.868, 108.235], ["M9", 110.868, 112.235], ["M9", 110.868, 116.235], ["M9", 110.868, 120.235], ["M9", 114.868, 108.235], ["M9", 114.868, 112.235], ["M9", 114.868, 116.235], ["M9", 114.868, 120.235], ["M9", 118.868, 108.235], ["M9", 118.868, 112.235], ["M9", 118.868, 116.235], ["M9", 118.868, 120.235], ["M9", 122.868, 108.235], ["M9", 122.868, 112.235], ["M9", 122.868, 116.235], ["M9", 122.868, 120.235],  # bump at 116.868, 114.235
  ["M9", 110.868, 158.235], ["M9", 110.868, 162.235], ["M9", 110.868, 166.235], ["M9", 110.868, 170.235], ["M9", 114.868, 158.235], ["M9", 114.868, 162.235], ["M9", 114.868, 166.235], ["M9", 114.868, 170.235], ["M9", 118.868, 158.235], ["M9", 118.868, 162.235], ["M9", 118.868, 166.235], ["M9", 118.868, 170.235], ["M9", 122.868, 158.235], ["M9", 122.868, 162.235], ["M9", 122.868, 166.235], ["M9", 122.868, 170.235],  # bump at 116.868, 164.235
  ["M9", 160.868, 8.235], ["M9", 160.868, 12.235], ["M9", 160.868, 16.235], ["M9", 160.868, 20.235], ["M9", 164.868, 8.235], ["M9", 164.868, 12.235], ["M9", 164.868, 16.235], ["M9", 164.868, 20.235], ["M9", 168.868, 8.235], ["M9", 168.868, 12.235], ["M9", 168.868, 16.235], ["M9", 168.868, 20.235], ["M9", 172.868, 8.235], ["M9", 172.868, 12.235], ["M9", 172.868, 16.235], ["M9", 172.868, 20.235],  # bump at 166.868, 14.235
  ["M9", 160.868, 58.235], ["M9", 160.868, 62.235], ["M9", 160.868, 66.235], ["M9", 160.868, 70.235], ["M9", 164.868, 58.235], ["M9", 164.868, 62.235], ["M9", 164.868, 66.235], ["M9", 164.868, 70.235], ["M9", 168.868, 58.235], ["M9", 168.868, 62.235], ["M9", 168.868, 66.235], ["M9", 168.868, 70.235], ["M9", 172.868, 58.235], ["M9", 172.868, 62.235], ["M9", 172.868, 66.235], ["M9", 172.868, 70.235],  # bump at 166.868, 64.235
  ["M9", 160.868, 108.235], ["M9", 160.868, 112.235], ["M9", 160.868, 116.235], ["M9", 160.868, 120.235], ["M9", 164.868, 108.235], ["M9", 164.868, 112.235], ["M9", 164.868, 116.235], ["M9", 164.868, 120.235], ["M9", 168.868, 108.235], ["M9", 168.868, 112.235], ["M9", 168.868, 116.235], ["M9", 168.868, 120.235], ["M9", 172.868, 108.235], ["M9", 172.868, 112.235], ["M9", 172.868, 116.235], ["M9", 172.868, 120.235],  # bump at 166.868, 114.235
  ["M9", 160.868, 158.235], ["M9", 160.868, 162.235], ["M9", 160.868, 166.235], ["M9", 160.868, 170.235], ["M9", 164.868, 158.235], ["M9", 164.868, 162.235], ["M9", 164.868, 166.235], ["M9", 164.868, 170.235], ["M9", 168.868, 158.235], ["M9", 168.868, 162.235], ["M9", 168.868, 166.235], ["M9", 168.868, 170.235], ["M9", 172.868, 158.235], ["M9", 172.868, 162.235], ["M9", 172.868, 166.235], ["M9", 172.868, 170.235],  # bump at 166.868, 164.235
  ["M9", 210.868, 8.235], ["M9", 210.868, 12.235], ["M9", 210.868, 16.235], ["M9", 210.868, 20.235], ["M9", 214.868, 8.235], ["M9", 214.868, 12.235], ["M9", 214.868, 16.235], ["M9", 214.868, 20.235], ["M9", 218.868, 8.235], ["M9", 218.868, 12.235], ["M9", 218.868, 16.235], ["M9", 218.868, 20.235], ["M9", 222.868, 8.235], ["M9", 222.868, 12.235], ["M9", 222.868, 16.235], ["M9", 222.868, 20.235],  # bump at 216.868, 14.235
  ["M9", 210.868, 58.235], ["M9", 210.868, 62.235], ["M9", 210.868, 66.235], ["M9", 210.868, 70.235], ["M9", 214.868, 58.235], ["M9", 214.868, 62.235], ["M9", 214.868, 66.235], ["M9", 214.868, 70.235], ["M9", 218.868, 58.235], ["M9", 218.868, 62.235], ["M9", 218.868, 66.235], ["M9", 218.868, 70.235], ["M9", 222.868, 58.235], ["M9", 222.868, 62.235], ["M9", 222.868, 66.235], ["M9", 222.868, 70.235],  # bump at 216.868, 64.235
  ["M9", 210.868, 108.235], ["M9", 210.868, 112.235], ["M9", 210.868, 116.235], ["M9", 210.868, 120.235], ["M9", 214.868, 108.235], ["M9", 214.868, 112.235], ["M9", 214.868, 116.235], ["M9", 214.868, 120.235], ["M9", 218.868, 108.235], ["M9", 218.868, 112.235], ["M9", 218.868, 116.235], ["M9", 218.868, 120.235], ["M9", 222.868, 108.235], ["M9", 222.868, 112.235], ["M9", 222.868, 116.235], ["M9", 222.868, 120.235],  # bump at 216.868, 114.235
  ["M9", 210.868, 158.235], ["M9", 210.868, 162.235], ["M9", 210.868, 166.235], ["M9", 210.868, 170.235], ["M9", 214.868, 158.235], ["M9", 214.868, 162.235], ["M9", 214.868, 166.235], ["M9", 214.868, 170.235], ["M9", 218.868, 158.235], ["M9", 218.868, 162.235], ["M9", 218.868, 166.235], ["M9", 218.868, 170.235], ["M9", 222.868, 158.235], ["M9", 222.868, 162.235], ["M9", 222.868, 166.235], ["M9", 222.868, 170.235],  # bump at 216.868, 164.235
  ["M9", 260.868, 8.235], ["M9", 260.868, 12.235], ["M9", 260.868, 16.235], ["M9", 260.868, 20.235], ["M9", 264.868, 8.235], ["M9", 264.868, 12.235], ["M9", 264.868, 16.235], ["M9", 264.868, 20.235], ["M9", 268.868, 8.235], ["M9", 268.868, 12.235], ["M9", 268.868, 16.235], ["M9", 268.868, 20.235], ["M9", 272.868, 8.235], ["M9", 272.868, 12.235], ["M9", 272.868, 16.235], ["M9", 272.868, 20.235],  # bump at 266.868, 14.235
  ["M9", 260.868, 58.235], ["M9", 260.868, 62.235], ["M9", 260.868, 66.235], ["M9", 260.868, 70.235], ["M9", 264.868, 58.235], ["M9", 264.868, 62.235], ["M9", 264.868, 66.235], ["M9", 264.868, 70.235], ["M9", 268.868, 58.235], ["M9", 268.868, 62.235], ["M9", 268.868, 66.235], ["M9", 268.868, 70.235], ["M9", 272.868, 58.235], ["M9", 272.868, 62.235], ["M9", 272.868, 66.235], ["M9", 272.868, 70.235],  # bump at 266.868, 64.235
  ["M9", 260.868, 108.235], ["M9", 260.868, 112.235], ["M9", 260.868, 116.235], ["M9", 260.868, 120.235], ["M9", 264.868, 108.235], ["M9", 264.868, 112.235], ["M9", 264.868, 116.235], ["M9", 264.868, 120.235], ["M9", 268.868, 108.235], ["M9", 268.868, 112.235], ["M9", 268.868, 116.235], ["M9", 268.868, 120.235], ["M9", 272.868, 108.235], ["M9", 272.868, 112.235], ["M9", 272.868, 116.235], ["M9", 272.868, 120.235],  # bump at 266.868, 114.235
  ["M9", 260.868, 158.235], ["M9", 260.868, 162.235], ["M9", 260.868, 166.235], ["M9", 260.868, 170.235], ["M9", 264.868, 158.235], ["M9", 264.868, 162.235], ["M9", 264.868, 166.235], ["M9", 264.868, 170.235], ["M9", 268.868, 158.235], ["M9", 268.868, 162.235], ["M9", 268.868, 166.235], ["M9", 268.868, 170.235], ["M9", 272.868, 158.235], ["M9", 272.868, 162.235], ["M9", 272.868, 166.235], ["M9", 272.868, 170.235],  # bump at 266.868, 164.235
  ["M9", 310.868, 8.235], ["M9", 310.868, 12.235], ["M9", 310.868, 16.235], ["M9", 310.868, 20.235], ["M9", 314.868, 8.235], ["M9", 314.868, 12.235], ["M9", 314.868, 16.235], ["M9", 314.868, 20.235], ["M9", 318.868, 8.235], ["M9", 318.868, 12.235], ["M9", 318.868, 16.235], ["M9", 318.868, 20.235], ["M9", 322.868, 8.235], ["M9", 322.868, 12.235], ["M9", 322.868, 16.235], ["M9", 322.868, 20.235],  # bump at 316.868, 14.235
  ["M9", 310.868, 58.235], ["M9", 310.868, 62.235], ["M9", 310.868, 66.235], ["M9", 310.868, 70.235], ["M9", 314.868, 58.235], ["M9", 314.868, 62.235], ["M9", 314.868, 66.235], ["M9", 314.868, 70.235], ["M9", 318.868, 58.235], ["M9", 318.868, 62.235], ["M9", 318.868, 66.235], ["M9", 318.868, 70.235], ["M9", 322.868, 58.235], ["M9", 322.868, 62.235], ["M9", 322.868, 66.235], ["M9", 322.868, 70.235],  # bump at 316.868, 64.235
  ["M9", 310.868, 108.235], ["M9", 310.868, 112.235], ["M9", 310.868, 116.235], ["M9", 310.868, 120.235], ["M9", 314.868, 108.235], ["M9", 314.868, 112.235], ["M9", 314.868, 116.235], ["M9", 314.868, 120.235], ["M9", 318.868, 108.235], ["M9", 318.868, 112.235], ["M9", 318.868, 116.235], ["M9", 318.868, 120.235], ["M9", 322.868, 108.235], ["M9", 322.868, 112.235], ["M9", 322.868, 116.235], ["M9", 322.868, 120.235],  # bump at 316.868, 114.235
  ["M9", 310.868, 158.235], ["M9", 310.868, 162.235], ["M9", 310.868, 166.235], ["M9", 310.868, 170.235], ["M9", 314.868, 158.235], ["M9", 314.868, 162.235], ["M9", 314.868, 166.235], ["M9", 314.868, 170.235], ["M9", 318.868, 158.235], ["M9", 318.868, 162.235], ["M9", 318.868, 166.235], ["M9", 318.868, 170.235], ["M9", 322.868, 158.235], ["M9", 322.868, 162.235], ["M9", 322.868, 166.235], ["M9", 322.868, 170.235],  # bump at 316.868, 164.235
  ["M9", 360.868, 8.235], ["M9", 360.868, 12.235], ["M9", 360.868, 16.235], ["M9", 360.868, 20.235], ["M9", 364.868, 8.235], ["M9", 364.868, 12.235], ["M9", 364.868, 16.235], ["M9", 364.868, 20.235], ["M9", 368.868, 8.235], ["M9", 368.868, 12.235], ["M9", 368.868, 16.235], ["M9", 368.868, 20.235], ["M9", 372.868, 8.235], ["M9", 372.868, 12.235], ["M9", 372.868, 16.235], ["M9", 372.868, 20.235],  # bump at 366.868, 14.235
  ["M9", 360.868, 58.235], ["M9", 360.868, 62.235], ["M9", 360.868, 66.235], ["M9", 360.868, 70.235], ["M9", 364.868, 58.235], ["M9", 364.868, 62.235], ["M9", 364.868, 66.235], ["M9", 364.868, 70.235], ["M9", 368.868, 58.235], ["M9", 368.868, 62.235], ["M9", 368.868, 66.235], ["M9", 368.868, 70.235], ["M9", 372.868, 58.235], ["M9", 372.868, 62.235], ["M9", 372.868, 66.235], ["M9", 372.868, 70.235],  # bump at 366.868, 64.235
  ["M9", 360.868, 108.235], ["M9", 360.868, 112.235], ["M9", 360.868, 116.235], ["M9", 360.868, 120.235], ["M9", 364.868, 108.235], ["M9", 364.868, 112.235], ["M9", 364.868, 116.235], ["M9", 364.868, 120.235], ["M9", 368.868, 108.235], ["M9", 368.868, 112.235], ["M9", 368.868, 116.235], ["M9", 368.868, 120.235], ["M9", 372.868, 108.235], ["M9", 372.868, 112.235], ["M9", 372.868, 116.235], ["M9", 372.868, 120.235],  # bump at 366.868, 114.235
  ["M9", 360.868, 158.235], ["M9", 360.868, 162.235], ["M9", 360.868, 166.235], ["M9", 360.868, 170.235], ["M9", 364.868, 158.235], ["M9", 364.868, 162.235], ["M9", 364.868, 166.235], ["M9", 364.868, 170.235], ["M9", 368.868, 158.235], ["M9", 368.868, 162.235], ["M9", 368.868, 166.235], ["M9", 368.868, 170.235], ["M9", 372.868, 158.235], ["M9", 372.868, 162.235], ["M9", 372.868, 166.235], ["M9", 372.868, 170.235],  # bump at 366.868, 164.235
  ["M9", 410.868, 8.235], ["M9", 410.868, 12.235], ["M9", 410.868, 16.235], ["M9", 410.868, 20.235], ["M9", 414.868, 8.235], ["M9", 414.868, 12.235], ["M9", 414.868, 16.235], ["M9", 414.868, 20.235], ["M9", 418.868, 8.235], ["M9", 418.868, 12.235], ["M9", 418.868, 16.235], ["M9", 418.868, 20.235], ["M9", 422.868, 8.235], ["M9", 422.868, 12.235], ["M9", 422.868, 16.235], ["M9", 422.868, 20.235],  # bump at 416.868, 14.235
  ["M9", 410.868, 58.235], ["M9", 410.868, 62.235], ["M9", 410.868, 66.235], ["M9", 410.868, 70.235], ["M9", 414.868, 58.235], ["M9", 414.868, 62.235], ["M9", 414.868, 66.235], ["M9", 414.868, 70.235], ["M9", 418.868, 58.235], ["M9", 418.868, 62.235], ["M9", 418.868, 66.235], ["M9", 418.868, 70.235], ["M9", 422.868, 58.235], ["M9", 422.868, 62.235], ["M9", 422.868, 66.235], ["M9", 422.868, 70.235],  # bump at 416.868, 64.235
  ["M9", 410.868, 108.235], ["M9", 410.868, 112.235], ["M9", 410.868, 116.235], ["M9", 410.868, 120.235], ["M9", 414.868, 108.235], ["M9", 414.868, 112.235], ["M9", 414.868, 116.235], ["M9", 414.868, 120.235], ["M9", 418.868, 108.235], ["M9", 418.868, 112.235], ["M9", 418.868, 116.235], ["M9", 418.868, 120.235], ["M9", 422.868, 108.235], ["M9", 422.868, 112.235], ["M9", 422.868, 116.235], ["M9", 422.868, 120.235],  # bump at 416.868, 114.235
  ["M9", 410.868, 158.235], ["M9", 410.868, 162.235], ["M9", 410.868, 166.235], ["M9", 410.868, 170.235], ["M9", 414.868, 158.235], ["M9", 414.868, 162.235], ["M9", 414.868, 166.235], ["M9", 414.868, 170.235], ["M9", 418.868, 158.235], ["M9", 418.868, 162.235], ["M9", 418.868, 166.235], ["M9", 418.868, 170.235], ["M9", 422.868, 158.235], ["M9", 422.868, 162.235], ["M9", 422.868, 166.235], ["M9", 422.868, 170.235],  # bump at 416.868, 164.235
  ["M9", 460.868, 8.235], ["M9", 460.868, 12.235], ["M9", 460.868, 16.235], ["M9", 460.868, 20.235], ["M9", 464.868, 8.235], ["M9", 464.868, 12.235], ["M9", 464.868, 16.235], ["M9", 464.868, 20.235], ["M9", 468.868, 8.235], ["M9", 468.868, 12.235], ["M9", 468.868, 16.235], ["M9", 468.868, 20.235], ["M9", 472.868, 8.235], ["M9", 472.868, 12.235], ["M9", 472.868, 16.235], ["M9", 472.868, 20.235],  # bump at 466.868, 14.235
  ["M9", 460.868, 58.235], ["M9", 460.868, 62.235], ["M9", 460.868, 66.235], ["M9", 460.868, 70.235], ["M9", 464.868, 58.235], ["M9", 464.868, 62.235], ["M9", 464.868, 66.235], ["M9", 464.868, 70.235], ["M9", 468.868, 58.235], ["M9", 468.868, 62.235], ["M9", 468.868, 66.235], ["M9", 468.868, 70.235], ["M9", 472.868, 58.235], ["M9", 472.868, 62.235], ["M9", 472.868, 66.235], ["M9", 472.868, 70.235],  # bump at 466.868, 64.235
  ["M9", 460.868, 108.235], ["M9", 460.868, 112.235], ["M9", 460.868, 116.235], ["M9", 460.868, 120.235], ["M9", 464.868, 108.235], ["M9", 464.868, 112.235], ["M9", 464.868, 116.235], ["M9", 464.868, 120.235], ["M9", 468.868, 108.235], ["M9", 468.868, 112.235], ["M9", 468.868, 116.235], ["M9", 468.868, 120.235], ["M9", 472.868, 108.235], ["M9", 472.868, 112.235], ["M9", 472.868, 116.235], ["M9", 472.868, 120.235],  # bump at 466.868, 114.235
  ["M9", 460.868, 158.235], ["M9", 460.868, 162.235], ["M9", 460.868, 166.235], ["M9", 460.868, 170.235], ["M9", 464.868, 158.235], ["M9", 464.868, 162.235], ["M9", 464.868, 166.235], ["M9", 464.868, 170.235], ["M9", 468.868, 158.235], ["M9", 468.868, 162.235], ["M9", 468.868, 166.235], ["M9", 468.868, 170.235], ["M9", 472.868, 158.235], ["M9", 472.868, 162.235], ["M9", 472.868, 166.235], ["M9", 472.868, 170.235],  # bump at 466.868, 164.235
  ["M9", 510.868, 8.235], ["M9", 510.868, 12.235], ["M9", 510.868, 16.235], ["M9", 510.868, 20.235], ["M9", 514.868, 8.235], ["M9", 514.868, 12.235], ["M9", 514.868, 16.235], ["M9", 514.868, 20.235], ["M9", 518.868, 8.235], ["M9", 518.868, 12.235], ["M9", 518.868, 16.235], ["M9", 518.868, 20.235], ["M9", 522.868, 8.235], ["M9", 522.868, 12.235], ["M9", 522.868, 16.235], ["M9", 522.868, 20.235],  # bump at 516.868, 14.235
  ["M9", 510.868, 58.235], ["M9", 510.868, 62.235], ["M9", 510.868, 66.235], ["M9", 510.868, 70.235], ["M9", 514.868, 58.235], ["M9", 514.868, 62.235], ["M9", 514.868, 66.235], ["M9", 514.868, 70.235], ["M9", 518.868, 58.235], ["M9", 518.868, 62.235], ["M9", 518.868, 66.235], ["M9", 518.868, 70.235], ["M9", 522.868, 58.235], ["M9", 522.868, 62.235], ["M9", 522.868, 66.235], ["M9", 522.868, 70.235],  # bump at 516.868, 64.235
  ["M9", 510.868, 108.235], ["M9", 510.868, 112.235], ["M9", 510.868, 116.235], ["M9", 510.868, 120.235], ["M9", 514.868, 108.235], ["M9", 514.868, 112.235], ["M9", 514.868, 116.235], ["M9", 514.868, 120.235], ["M9", 518.868, 108.235], ["M9", 518.868, 112.235], ["M9", 518.868, 116.235], ["M9", 518.868, 120.235], ["M9", 522.868, 108.235], ["M9", 522.868, 112.235], ["M9", 522.868, 116.235], ["M9", 522.868, 120.235],  # bump at 516.868, 114.235
  ["M9", 510.868, 158.235], ["M9", 510.868, 162.235], ["M9", 510.868, 166.235], ["M9", 510.868, 170.235], ["M9", 514.868, 158.235], ["M9", 514.868, 162.235], ["M9", 514.868, 166.235], ["M9", 514.868, 170.235], ["M9", 518.868, 158.235], ["M9", 518.868, 162.235], ["M9", 518.868, 166.235], ["M9", 518.868, 170.235], ["M9", 522.868, 158.235], ["M9", 522.868, 162.235], ["M9", 522.868, 166.235], ["M9", 522.868, 170.235],  # bump at 516.868, 164.235
]
sources.VSS = [
  ["M9", 35.868, 8.235], ["M9", 35.868, 12.235], ["M9", 35.868, 16.235], ["M9", 35.868, 20.235], ["M9", 39.868, 8.235], ["M9", 39.868, 12.235], ["M9", 39.868, 16.235], ["M9", 39.868, 20.235], ["M9", 43.868, 8.235], ["M9", 43.868, 12.235], ["M9", 43.868, 16.235], ["M9", 43.868, 20.235], ["M9", 47.868, 8.235], ["M9", 47.868, 12.235], ["M9", 47.868, 16.235], ["M9", 47.868, 20.235],  # bump at 41.868, 14.235
  ["M9", 35.868, 58.235], ["M9", 35.868, 62.235], ["M9", 35.868, 66.235], ["M9", 35.868, 70.235], ["M9", 39.868, 58.235], ["M9", 39.868, 62.235], ["M9", 39.868, 66.235], ["M9", 39.868, 70.235], ["M9", 43.868, 58.235], ["M9", 43.868, 62.235], ["M9", 43.868, 66.235], ["M9", 43.868, 70.235], ["M9", 47.868, 58.235], ["M9", 47.868, 62.235], ["M9", 47.868, 66.235], ["M9", 47.868, 70.235],  # bump at 41.868, 64.235
  ["M9", 35.868, 108.235], ["M9", 35.868, 112.235], ["M9", 35.868, 116.235], ["M9", 35.868, 120.235], ["M9", 39.868, 108.235], ["M9", 39.868, 112.235], ["M9", 39.868, 116.235], ["M9", 39.868, 120.235], ["M9", 43.868, 108.235], ["M9", 43.868, 112.235], ["M9", 43.868, 116.235], ["M9", 43.868, 120.235], ["M9", 47.868, 108.235], ["M9", 47.868, 112.235], ["M9", 47.868, 116.235], ["M9", 47.868, 120.235],  # bump at 41.868, 114.235
  ["M9", 35.868, 158.235], ["M9", 35.868, 162.235], ["M9", 35.868, 166.235], ["M9", 35.868, 170.235], ["M9", 39.868, 158.235], ["M9", 39.868, 162.235], ["M9", 39.868, 166.235], ["M9", 39.868, 170.235], ["M9", 43.868, 158.235], ["M9", 43.868, 162.235], ["M9", 43.868, 166.235], ["M9", 43.868, 170.235], ["M9", 47.868, 158.235], ["M9", 47.868, 162.235], ["M9", 47.868, 166.235], ["M9", 47.868, 170.235],  # bump at 41.868, 164.235
  ["M9", 85.868, 8.235], ["M9", 85.868, 12.235], ["M9", 85.868, 16.235], ["M9", 85.868, 20.235], ["M9", 89.868, 8.235], ["M9", 89.868, 12.235], ["M9", 89.868, 16.235], ["M9", 89.868, 20.235], ["M9", 93.868, 8.235], ["M9", 93.868, 12.235], ["M9", 93.868, 16.235], ["M9", 93.868, 20.235], ["M9", 97.868, 8.235], ["M9", 97.868, 12.235], ["M9", 97.868, 16.235], ["M9", 97.868, 20.235],  # bump at 91.868, 14.235
  ["M9", 85.868, 58.235], ["M9", 85.868, 62.235], ["M9", 85.868, 66.235], ["M9", 85.868, 70.235], ["M9", 89.868, 58.235], ["M9", 89.868, 62.235], ["M9", 89.868, 66.235], ["M9", 89.868, 70.235], ["M9", 93.868, 58.235], ["M9", 93.868, 62.235], ["M9", 93.868, 66.235], ["M9", 93.868, 70.235], ["M9", 97.868, 58.235], ["M9", 97.868, 62.235], ["M9", 97.868, 66.235], ["M9", 97.868, 70.235],  # bump at 91.868, 64.235
  ["M9", 85.868, 108.235], ["M9", 85.868, 112.235], ["M9", 85.868, 116.235], ["M9", 85.868, 120.235], ["M9", 89.868, 108.235], ["M9", 89.868, 112.235], ["M9", 89.868, 116.235], ["M9", 89.868, 120.235], ["M9", 93.868, 108.235], ["M9", 93.868, 112.235], ["M9", 93.868, 116.235], ["M9", 93.868, 120.235], ["M9", 97.868, 108.235], ["M9", 97.868, 112.235], ["M9", 97.868, 116.235], ["M9", 97.868, 120.235],  # bump at 91.868, 114.235
  ["M9", 85.868, 158.235], ["M9", 85.868, 162.235], ["M9", 85.868, 166.235], ["M9", 85.868, 170.235], ["M9", 89.868, 158.235], ["M9", 89.868, 162.235], ["M9", 89.868, 166.235], ["M9", 89.868, 170.235], ["M9", 93.868, 158.235], ["M9", 93.868, 162.235], ["M9", 93.868, 166.235], ["M9", 93.868, 170.235], ["M9", 97.868, 158.235], ["M9", 97.868, 162.235], ["M9", 97.868, 166.235], ["M9", 97.868, 170.235],  # bump at 91.868, 164.235
  ["M9", 135.868, 8.235], ["M9", 135.868, 12.235], ["M9", 135.868, 16.235], ["M9", 135.868, 20.235], ["M9", 139.868, 8.235], ["M9", 139.868, 12.235], ["M9", 139.868, 16.235], ["M9", 139.868, 20.235], ["M9", 143.868, 8.235], ["M9", 143.868, 12.235], ["M9", 143.868, 16.235], ["M9", 143.868, 20.235], ["M9", 147.868, 8.235], ["M9", 147.868, 12.235], ["M9", 147.868, 16.235], ["M9", 147.868, 20.235],  # bump at 141.868, 14.235
  ["M9", 135.868, 58.235], ["M9", 135.868, 62.235], ["M9", 135.868, 66.235], ["M9", 135.868, 70.235], ["M9", 139.868, 58.235], ["M9", 139.868, 62.235], ["M9", 139.868, 66.235], ["M9", 139.868, 70.235], ["M9", 143.868, 58.235], ["M9", 143.868, 62.235], ["M9", 143.868, 66.235], ["M9", 143.868, 70.235], ["M9", 147.868, 58.235], ["M9", 147.868, 62.235], ["M9", 147.868, 66.235], ["M9", 147.868, 70.235],  # bump at 141.868, 64.235
  ["M9", 135.868, 108.235], ["M9", 135.868, 112.235], ["M9", 135.868, 116.235], ["M9", 135.868, 120.235], ["M9", 139.868, 108.235], ["M9", 139.868, 112.235], ["M9", 139.868, 116.235], ["M9", 139.868, 120.235], ["M9", 143.868, 108.235], ["M9", 143.868, 112.235], ["M9", 143.868, 116.235], ["M9", 143.868, 120.235], ["M9", 147.868, 108.235], ["M9", 147.868, 112.235], ["M9", 147.868, 116.235], ["M9", 147.868, 120.235],  # bump at 141.868, 114.235
  ["M9", 135.868, 158.235], ["M9", 135.868, 162.235], ["M9", 135.868, 166.235], ["M9", 135.868, 170.235], ["M9", 139.868, 158.235], ["M9", 139.868, 162.235], ["M9", 139.868, 166.235], ["M9", 139.868, 170.235], ["M9", 143.868, 158.235], ["M9", 143.868, 162.235], ["M9", 143.868, 166.235], ["M9", 143.868, 170.235], ["M9", 147.868, 158.235], ["M9", 147.868, 162.235], ["M9", 147.868, 166.235], ["M9", 147.868, 170.235],  # bump at 141.868, 164.235
  ["M9", 185.868, 8.235], ["M9", 185.868, 12.235], ["M9", 185.868, 16.235], ["M9", 185.868, 20.235], ["M9", 189.868, 8.235], ["M9", 189.868, 12.235], ["M9", 189.868, 16.235], ["M9", 189.868, 20.235], ["M9", 193.868, 8.235], ["M9", 193.868, 12.235], ["M9", 193.868, 16.235], ["M9", 193.868, 20.235], ["M9", 197.868, 8.235], ["M9", 197.868, 12.235], ["M9", 197.868, 16.235], ["M9", 197.868, 20.235],  # bump at 191.868, 14.235
  ["M9", 185.868, 58.235], ["M9", 185.868, 62.235], ["M9", 185.868, 66.235], ["M9", 185.868, 70.235], ["M9", 189.868, 58.235], ["M9", 189.868, 62.235], ["M9", 189.868, 66.235], ["M9", 189.868, 70.235], ["M9", 193.868, 58.235], ["M9", 193.868, 62.235], ["M9", 193.868, 66.235], ["M9", 193.868, 70.235], ["M9", 197.868, 58.235], ["M9", 197.868, 62.235], ["M9", 197.868, 66.235], ["M9", 197.868, 70.235],  # bump at 191.868, 64.235
  ["M9", 185.868, 108.235], ["M9", 185.868, 112.235], ["M9", 185.868, 116.235], ["M9", 185.868, 120.235], ["M9", 189.868, 108.235], ["M9", 189.868, 112.235], ["M9", 189.868, 116.235], ["M9", 189.868, 120.235], ["M9", 193.868, 108.235], ["M9", 193.868, 112.235], ["M9", 193.868, 116.235], ["M9", 193.868, 120.235], ["M9", 197.868, 108.235], ["M9", 197.868, 112.235], ["M9", 197.868, 116.235], ["M9", 197.868, 120.235],  # bump at 191.868, 114.235
  ["M9", 185.868, 158.235], ["M9", 185.868, 162.235], ["M9", 185.868, 166.235], ["M9", 185.868, 170.235], ["M9", 189.868, 158.235], ["M9", 189.868, 162.235], ["M9", 189.868, 166.235], ["M9", 189.868, 170.235], ["M9", 193.868, 158.235], ["M9", 193.868, 162.235], ["M9", 193.868, 166.235], ["M9", 193.868, 170.235], ["M9", 197.868, 158.235], ["M9", 197.868, 162.235], ["M9", 197.868, 166.235], ["M9", 197.868, 170.235],  # bump at 191.868, 164.235
  ["M9", 235.868, 8.235], ["M9", 235.868, 12.235], ["M9", 235.868, 16.235], ["M9", 235.868, 20.235], ["M9", 239.868, 8.235], ["M9", 239.868, 12.235], ["M9", 239.868, 16.235], ["M9", 239.868, 20.235], ["M9", 243.868, 8.235], ["M9", 243.868, 12.235], ["M9", 243.868, 16.235], ["M9", 243.868, 20.235], ["M9", 247.868, 8.235], ["M9", 247.868, 12.235], ["M9", 247.868, 16.235], ["M9", 247.868, 20.235],  # bump at 241.868, 14.235
  ["M9", 235.868, 58.235], ["M9", 235.868, 62.235], ["M9", 235.868, 66.235], ["M9", 235.868, 70.235], ["M9", 239.868, 58.235], ["M9", 239.868, 62.235], ["M9", 239.868, 66.235], ["M9", 239.868, 70.235], ["M9", 243.868, 58.235], ["M9", 243.868, 62.235], ["M9", 243.868, 66.235], ["M9", 243.868, 70.235], ["M9", 247.868, 58.235], ["M9", 247.868, 62.235], ["M9", 247.868, 66.235], ["M9", 247.868, 70.235],  # bump at 241.868, 64.235
  ["M9", 235.868, 108.235], ["M9", 235.868, 112.235], ["M9", 235.868, 116.235], ["M9", 235.868, 120.235], ["M9", 239.868, 108.235], ["M9", 239.868, 112.235], ["M9", 239.868, 116.235], ["M9", 239.868, 120.235], ["M9", 243.868, 108.235], ["M9", 243.868, 112.235], ["M9", 243.868, 116.235], ["M9", 243.868, 120.235], ["M9", 247.868, 108.235], ["M9", 247.868, 112.235], ["M9", 247.868, 116.235], ["M9", 247.868, 120.235],  # bump at 241.868, 114.235
  ["M9", 235.868, 158.235], ["M9", 235.868, 162.235], ["M9", 235.868, 166.235], ["M9", 235.868, 170.235], ["M9", 239.868, 158.235], ["M9", 239.868, 162.235], ["M9", 239.868, 166.235], ["M9", 239.868, 170.235], ["M9", 243.868, 158.235], ["M9", 243.868, 162.235], ["M9", 243.868, 166.235], ["M9", 243.868, 170.235], ["M9", 247.868, 158.235], ["M9", 247.868, 162.235], ["M9", 247.868, 166.235], ["M9", 247.868, 170.235],  # bump at 241.868, 164.235
  ["M9", 285.868, 8.235], ["M9", 285.868, 12.235], ["M9", 285.868, 16.235], ["M9", 285.868, 20.235], ["M9", 289.868, 8.235], ["M9", 289.868, 12.235], ["M9", 289.868, 16.235], ["M9", 289.868, 20.235], ["M9", 293.868, 8.235], ["M9", 293.868, 12.235], ["M9", 293.868, 16.235], ["M9", 293.868, 20.235], ["M9", 297.868, 8.235], ["M9", 297.868, 12.235], ["M9", 297.868, 16.235], ["M9", 297.868, 20.235],  # bump at 291.868, 14.235
  ["M9", 285.868, 58.235], ["M9", 285.868, 62.235], ["M9", 285.868, 66.235], ["M9", 285.868, 70.235], ["M9", 289.868, 58.235], ["M9", 289.868, 62.235], ["M9", 289.868, 66.235], ["M9", 289.868, 70.235], ["M9", 293.868, 58.235], ["M9", 293.868, 62.235], ["M9", 293.868, 66.235], ["M9", 293.868, 70.235], ["M9", 297.868, 58.235], ["M9", 297.868, 62.235], ["M9", 297.868, 66.235], ["M9", 297.868, 70.235],  # bump at 291.868, 64.235
  ["M9", 285.868, 108.235], ["M9", 285.868, 112.235], ["M9", 285.868, 116.235], ["M9", 285.868, 120.235], ["M9", 289.868, 108.235], ["M9", 289.868, 112.235], ["M9", 289.868, 116.235], ["M9", 289.868, 120.235], ["M9", 293.868, 108.235], ["M9", 293.868, 112.235], ["M9", 293.868, 116.235], ["M9", 293.868, 120.235], ["M9", 297.868, 108.235], ["M9", 297.868, 112.235], ["M9", 297.868, 116.235], ["M9", 297.868, 120.235],  # bump at 291.868, 114.235
  ["M9", 285.868, 158.235], ["M9", 285.868, 162.235], ["M9", 285.868, 166.235], ["M9", 285.868, 170.235], ["M9", 289.868, 158.235], ["M9", 289.868, 162.235], ["M9", 289.868, 166.235], ["M9", 289.868, 170.235], ["M9", 293.868, 158.235], ["M9", 293.868, 162.235], ["M9", 293.868, 166.235], ["M9", 293.868, 170.235], ["M9", 297.868, 158.235], ["M9", 297.868, 162.235], ["M9", 297.868, 166.235], ["M9", 297.868, 170.235],  # bump at 291.868, 164.235
  ["M9", 335.868, 8.235], ["M9", 335.868, 12.235], ["M9", 335.868, 16.235], ["M9", 335.868, 20.235], ["M9", 339.868, 8.235], ["M9", 339.868, 12.235], ["M9", 339.868, 16.235], ["M9", 339.868, 20.235], ["M9", 343.868, 8.235], ["M9", 343.868, 12.235], ["M9", 343.868, 16.235], ["M9", 343.868, 20.235], ["M9", 347.868, 8.235], ["M9", 347.868, 12.235], ["M9", 347.868, 16.235], ["M9", 347.868, 20.235],  # bump at 341.868, 14.235
  ["M9", 335.868, 58.235], ["M9", 335.868, 62.235], ["M9", 335.868, 66.235], ["M9", 335.868, 70.235], ["M9", 339.868, 58.235], ["M9", 339.868, 62.235], ["M9", 339.868, 66.235], ["M9", 339.868, 70.235], ["M9", 343.868, 58.235], ["M9", 343.868, 62.235], ["M9", 343.868, 66.235], ["M9", 343.868, 70.235], ["M9", 347.868, 58.235], ["M9", 347.868, 62.235], ["M9", 347.868, 66.235], ["M9", 347.868, 70.235],  # bump at 341.868, 64.235
  ["M9", 335.868, 108.235], ["M9", 335.868, 112.235], ["M9", 335.868, 116.235], ["M9", 335.868, 120.235], ["M9", 339.868, 108.235], ["M9", 339.868, 112.235], ["M9", 339.868, 116.235], ["M9", 339.868, 120.235], ["M9", 343.868, 108.235], ["M9", 343.868, 112.235], ["M9", 343.868, 116.235], ["M9", 343.868, 120.235], ["M9", 347.868, 108.235], ["M9", 347.868, 112.235], ["M9", 347.868, 116.235], ["M9", 347.868, 120.235],  # bump at 341.868, 114.235
  ["M9", 335.868, 158.235], ["M9", 335.868, 162.235], ["M9", 335.868, 166.235], ["M9", 335.868, 170.235], ["M9", 339.868, 158.235], ["M9", 339.868, 162.235], ["M9", 339.868, 166.235], ["M9", 339.868, 170.235], ["M9", 343.868, 158.235], ["M9", 343.868, 162.235], ["M9", 343.868, 166.235], ["M9", 343.868, 170.235], ["M9", 347.868, 158.235], ["M9", 347.868, 162.235], ["M9", 347.868, 166.235], ["M9", 347.868, 170.235],  # bump at 341.868, 164.235
  ["M9", 385.868, 8.235], ["M9", 385.868, 12.235], ["M9", 385.868, 16.235], ["M9", 385.868, 20.235], ["M9", 389.868, 8.235], ["M9", 389.868, 12.235], ["M9", 389.868, 16.235], ["M9", 389.868, 20.235], ["M9", 393.868, 8.235], ["M9", 393.868, 12.235], ["M9", 393.868, 16.235], ["M9", 393.868, 20.235], ["M9", 397.868, 8.235], ["M9", 397.868, 12.235], ["M9", 397.868, 16.235], ["M9", 397.868, 20.235],  # bump at 391.868, 14.235
  ["M9", 385.868, 58.235], ["M9", 385.868, 62.235], ["M9", 385.868, 66.235], ["M9", 385.868, 70.235], ["M9", 389.868, 58.235], ["M9", 389.868, 62.235], ["M9", 389.868, 66.235], ["M9", 389.868, 70.235], ["M9", 393.868, 58.235], ["M9", 393.868, 62.235], ["M9", 393.868, 66.235], ["M9", 393.868, 70.235], ["M9", 397.868, 58.235], ["M9", 397.868, 62.235], ["M9", 397.868, 66.235], ["M9", 397.868, 70.235],  # bump at 391.868, 64.235
  ["M9", 385.868, 108.235], ["M9", 385.868, 112.235], ["M9", 385.868, 116.235], ["M9", 385.868, 120.235], ["M9", 389.868, 108.235], ["M9", 389.868, 112.235], ["M9", 389.868, 116.235], ["M9", 389.868, 120.235], ["M9", 393.868, 108.235], ["M9", 393.868, 112.235], ["M9", 393.868, 116.235], ["M9", 393.868, 120.235], ["M9", 397.868, 108.235], ["M9", 397.868, 112.235], ["M9", 397.868, 116.235], ["M9", 397.868, 120.235],  # bump at 391.868, 114.235
  ["M9", 385.868, 158.235], ["M9", 385.868, 162.235], ["M9", 385.868, 166.235], ["M9", 385.868, 170.235], ["M9", 389.868, 158.235], ["M9", 389.868, 162.235], ["M9", 389.868, 166.235], ["M9", 389.868, 170.235], ["M9", 393.868, 158.235], ["M9", 393.868, 162.235], ["M9", 393.868, 166.235], ["M9", 393.868, 170.235], ["M9", 397.868, 158.235], ["M9", 397.868, 162.235], ["M9", 397.868, 166.235], ["M9", 397.868, 170.235],  # bump at 391.868, 164.235
  ["M9", 435.868, 8.235], ["M9", 435.868, 12.235], ["M9", 435.868, 16.235], ["M9", 435.868, 20.235], ["M9", 439.868, 8.235], ["M9", 439.868, 12.235], ["M9", 439.868, 16.235], ["M9", 439.868, 20.235], ["M9", 443.868, 8.235], ["M9", 443.868, 12.235], ["M9", 443.868, 16.235], ["M9", 443.868, 20.235], ["M9", 447.868, 8.235], ["M9", 447.868, 12.235], ["M9", 447.868, 16.235], ["M9", 447.868, 20.235],  # bump at 441.868, 14.235
  ["M9", 435.868, 58.235], ["M9", 435.868, 62.235], ["M9", 435.868, 66.235], ["M9", 435.868, 70.235], ["M9", 439.868, 58.235], ["M9", 439.868, 62.235], ["M9", 439.868, 66.235], ["M9", 439.868, 70.235], ["M9", 443.868, 58.235], ["M9", 443.868, 62.235], ["M9", 443.868, 66.235], ["M9", 443.868, 70.235], ["M9", 447.868, 58.235], ["M9", 447.868, 62.235], ["M9", 447.868, 66.235], ["M9", 447.868, 70.235],  # bump at 441.868, 64.235
  ["M9", 435.868, 108.235], ["M9", 435.868, 112.235], ["M9", 435.868, 116.235], ["M9", 435.868, 120.235], ["M9", 439.868, 108.235], ["M9", 439.868, 112.235], ["M9", 439.868, 116.235], ["M9", 439.868, 120.235], ["M9", 443.868, 108.235], ["M9", 443.868, 112.235], ["M9", 443.868, 116.235], ["M9", 443.868, 120.235], ["M9", 447.868, 108.235], ["M9", 447.868, 112.235], ["M9", 447.868, 116.235], ["M9", 447.868, 120.235],  # bump at 441.868, 114.235
  ["M9", 435.868, 158.235], ["M9", 435.868, 162.235], ["M9", 435.868, 166.235], ["M9", 435.868, 170.235], ["M9", 439.868, 158.235], ["M9", 439.868, 162.235], ["M9", 439.868, 166.235], ["M9", 439.868, 170.235], ["M9", 443.868, 158.235], ["M9", 443.868, 162.235], ["M9", 443.868, 166.235], ["M9", 443.868, 170.235], ["M9", 447.868, 158.235], ["M9", 447.868, 162.235], ["M9", 447.868, 166.235], ["M9", 447.868, 170.235],  # bump at 441.868, 164.235
  ["M9", 485.868, 8.235], ["M9", 485.868, 12.235], ["M9", 485.868, 16.235], ["M9", 485.868, 20.235], ["M9", 489.868, 8.235], ["M9", 489.868, 12.235], ["M9", 489.868, 16.235], ["M9", 489.868, 20.235], ["M9", 493.868, 8.235], ["M9", 493.868, 12.235], ["M9", 493.868, 16.235], ["M9", 493.868, 20.235], ["M9", 497.868, 8.235], ["M9", 497.868, 12.235], ["M9", 497.868, 16.235], ["M9", 497.868, 20.235],  # bump at 491.868, 14.235
  ["M9", 485.868, 58.235], ["M9", 485.868, 62.235], ["M9", 485.868, 66.235], ["M9", 485.868, 70.235], ["M9", 489.868, 58.235], ["M9", 489.868, 62.235], ["M9", 489.868, 66.235], ["M9", 489.868, 70.235], ["M9", 493.868, 58.235], ["M9", 493.868, 62.235], ["M9", 493.868, 66.235], ["M9", 493.868, 70.235], ["M9", 497.868, 58.235], ["M9", 497.868, 62.235], ["M9", 497.868, 66.235], ["M9", 497.868, 70.235],  # bump at 491.868, 64.235
  ["M9", 485.868, 108.235], ["M9", 485.868, 112.235], ["M9", 485.868, 116.235], ["M9", 485.868, 120.235], ["M9", 489.868, 108.235], ["M9", 489.868, 112.235], ["M9", 489.868, 116.235], ["M9", 489.868, 120.235], ["M9", 493.868, 108.235], ["M9", 493.868, 112.235], ["M9", 493.868, 116.235], ["M9", 493.868, 120.235], ["M9", 497.868, 108.235], ["M9", 497.868, 112.235], ["M9", 497.868, 116.235], ["M9", 497.868, 120.235],  # bump at 491.868, 114.235
  ["M9", 485.868, 158.235], ["M9", 485.868, 162.235], ["M9", 485.868, 166.235], ["M9", 485.868, 170.235], ["M9", 489.868, 158.235], ["M9", 489.868, 162.235], ["M9", 489.868, 166.235], ["M9", 489.868, 170.235], ["M9", 493.868, 158.235], ["M9", 493.868, 162.235], ["M9", 493.868, 166.235], ["M9", 493.868, 170.235], ["M9", 497.868, 158.235], ["M9", 497.868, 162.235], ["M9", 497.868, 166.235], ["M9", 497.868, 170.235],  # bump at 491.868, 164.235
]
