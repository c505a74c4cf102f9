include = "signoff/brc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/brc/1_synth.v"
odb = "build/brc/6_final.odb"
gds = "build/brc/6_final.gds"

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

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in", "u_lane*.scan_out"]
to = ["u_lane*.scan_in", "scan_lockup_*"]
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
lef = "build/brc_lane/brc_lane.lef"
gds = "build/brc_lane/6_final.gds"
lib = { slow = "build/brc_lane/brc_lane_SS.lib", fast = "build/brc_lane/brc_lane_FF.lib", typical = "build/brc_lane/brc_lane_TT.lib" }

# feed points under the VDD and VSS bumps, 50 um apart on each rail (make brc-bumps)
[power]
sources.VDD = [["M9", 16.868, 8.235], ["M9", 16.868, 12.235], ["M9", 16.868, 16.235], ["M9", 16.868, 20.235], ["M9", 16.868, 58.235], ["M9", 16.868, 62.235], ["M9", 16.868, 66.235], ["M9", 16.868, 70.235], ["M9", 16.868, 108.235], ["M9", 16.868, 112.235], ["M9", 16.868, 116.235], ["M9", 16.868, 120.235], ["M9", 16.868, 158.235], ["M9", 16.868, 162.235], ["M9", 16.868, 166.235], ["M9", 16.868, 170.235], ["M9", 66.868, 8.235], ["M9", 66.868, 12.235], ["M9", 66.868, 16.235], ["M9", 66.868, 20.235], ["M9", 66.868, 58.235], ["M9", 66.868, 62.235], ["M9", 66.868, 66.235], ["M9", 66.868, 70.235], ["M9", 66.868, 108.235], ["M9", 66.868, 112.235], ["M9", 66.868, 116.235], ["M9", 66.868, 120.235], ["M9", 66.868, 158.235], ["M9", 66.868, 162.235], ["M9", 66.868, 166.235], ["M9", 66.868, 170.235], ["M9", 116.868, 8.235], ["M9", 116.868, 12.235], ["M9", 116.868, 16.235], ["M9", 116.868, 20.235], ["M9", 116.868, 58.235], ["M9", 116.868, 62.235], ["M9", 116.868, 66.235], ["M9", 116.868, 70.235], ["M9", 116.868, 108.235], ["M9", 116.868, 112.235], ["M9", 116.868, 116.235], ["M9", 116.868, 120.235], ["M9", 116.868, 158.235], ["M9", 116.868, 162.235], ["M9", 116.868, 166.235], ["M9", 116.868, 170.235], ["M9", 166.868, 8.235], ["M9", 166.868, 12.235], ["M9", 166.868, 16.235], ["M9", 166.868, 20.235], ["M9", 166.868, 58.235], ["M9", 166.868, 62.235], ["M9", 166.868, 66.235], ["M9", 166.868, 70.235], ["M9", 166.868, 108.235], ["M9", 166.868, 112.235], ["M9", 166.868, 116.235], ["M9", 166.868, 120.235], ["M9", 166.868, 158.235], ["M9", 166.868, 162.235], ["M9", 166.868, 166.235], ["M9", 166.868, 170.235], ["M9", 216.868, 8.235], ["M9", 216.868, 12.235], ["M9", 216.868, 16.235], ["M9", 216.868, 20.235], ["M9", 216.868, 58.235], ["M9", 216.868, 62.235], ["M9", 216.868, 66.235], ["M9", 216.868, 70.235], ["M9", 216.868, 108.235], ["M9", 216.868, 112.235], ["M9", 216.868, 116.235], ["M9", 216.868, 120.235], ["M9", 216.868, 158.235], ["M9", 216.868, 162.235], ["M9", 216.868, 166.235], ["M9", 216.868, 170.235], ["M9", 266.868, 8.235], ["M9", 266.868, 12.235], ["M9", 266.868, 16.235], ["M9", 266.868, 20.235], ["M9", 266.868, 58.235], ["M9", 266.868, 62.235], ["M9", 266.868, 66.235], ["M9", 266.868, 70.235], ["M9", 266.868, 108.235], ["M9", 266.868, 112.235], ["M9", 266.868, 116.235], ["M9", 266.868, 120.235], ["M9", 266.868, 158.235], ["M9", 266.868, 162.235], ["M9", 266.868, 166.235], ["M9", 266.868, 170.235], ["M9", 316.868, 8.235], ["M9", 316.868, 12.235], ["M9", 316.868, 16.235], ["M9", 316.868, 20.235], ["M9", 316.868, 58.235], ["M9", 316.868, 62.235], ["M9", 316.868, 66.235], ["M9", 316.868, 70.235], ["M9", 316.868, 108.235], ["M9", 316.868, 112.235], ["M9", 316.868, 116.235], ["M9", 316.868, 120.235], ["M9", 316.868, 158.235], ["M9", 316.868, 162.235], ["M9", 316.868, 166.235], ["M9", 316.868, 170.235], ["M9", 366.868, 8.235], ["M9", 366.868, 12.235], ["M9", 366.868, 16.235], ["M9", 366.868, 20.235], ["M9", 366.868, 58.235], ["M9", 366.868, 62.235], ["M9", 366.868, 66.235], ["M9", 366.868, 70.235], ["M9", 366.868, 108.235], ["M9", 366.868, 112.235], ["M9", 366.868, 116.235], ["M9", 366.868, 120.235], ["M9", 366.868, 158.235], ["M9", 366.868, 162.235], ["M9", 366.868, 166.235], ["M9", 366.868, 170.235], ["M9", 416.868, 8.235], ["M9", 416.868, 12.235], ["M9", 416.868, 16.235], ["M9", 416.868, 20.235], ["M9", 416.868, 58.235], ["M9", 416.868, 62.235], ["M9", 416.868, 66.235], ["M9", 416.868, 70.235], ["M9", 416.868, 108.235], ["M9", 416.868, 112.235], ["M9", 416.868, 116.235], ["M9", 416.868, 120.235], ["M9", 416.868, 158.235], ["M9", 416.868, 162.235], ["M9", 416.868, 166.235], ["M9", 416.868, 170.235], ["M9", 466.868, 8.235], ["M9", 466.868, 12.235], ["M9", 466.868, 16.235], ["M9", 466.868, 20.235], ["M9", 466.868, 58.235], ["M9", 466.868, 62.235], ["M9", 466.868, 66.235], ["M9", 466.868, 70.235], ["M9", 466.868, 108.235], ["M9", 466.868, 112.235], ["M9", 466.868, 116.235], ["M9", 466.868, 120.235], ["M9", 466.868, 158.235], ["M9", 466.868, 162.235], ["M9", 466.868, 166.235], ["M9", 466.868, 170.235], ["M9", 516.868, 8.235], ["M9", 516.868, 12.235], ["M9", 516.868, 16.235], ["M9", 516.868, 20.235], ["M9", 516.868, 58.235], ["M9", 516.868, 62.235], ["M9", 516.868, 66.235], ["M9", 516.868, 70.235], ["M9", 516.868, 108.235], ["M9", 516.868, 112.235], ["M9", 516.868, 116.235], ["M9", 516.868, 120.235], ["M9", 516.868, 158.235], ["M9", 516.868, 162.235], ["M9", 516.868, 166.235], ["M9", 516.868, 170.235]]
sources.VSS = [["M9", 41.868, 8.235], ["M9", 41.868, 12.235], ["M9", 41.868, 16.235], ["M9", 41.868, 20.235], ["M9", 41.868, 58.235], ["M9", 41.868, 62.235], ["M9", 41.868, 66.235], ["M9", 41.868, 70.235], ["M9", 41.868, 108.235], ["M9", 41.868, 112.235], ["M9", 41.868, 116.235], ["M9", 41.868, 120.235], ["M9", 41.868, 158.235], ["M9", 41.868, 162.235], ["M9", 41.868, 166.235], ["M9", 41.868, 170.235], ["M9", 91.868, 8.235], ["M9", 91.868, 12.235], ["M9", 91.868, 16.235], ["M9", 91.868, 20.235], ["M9", 91.868, 58.235], ["M9", 91.868, 62.235], ["M9", 91.868, 66.235], ["M9", 91.868, 70.235], ["M9", 91.868, 108.235], ["M9", 91.868, 112.235], ["M9", 91.868, 116.235], ["M9", 91.868, 120.235], ["M9", 91.868, 158.235], ["M9", 91.868, 162.235], ["M9", 91.868, 166.235], ["M9", 91.868, 170.235], ["M9", 141.868, 8.235], ["M9", 141.868, 12.235], ["M9", 141.868, 16.235], ["M9", 141.868, 20.235], ["M9", 141.868, 58.235], ["M9", 141.868, 62.235], ["M9", 141.868, 66.235], ["M9", 141.868, 70.235], ["M9", 141.868, 108.235], ["M9", 141.868, 112.235], ["M9", 141.868, 116.235], ["M9", 141.868, 120.235], ["M9", 141.868, 158.235], ["M9", 141.868, 162.235], ["M9", 141.868, 166.235], ["M9", 141.868, 170.235], ["M9", 191.868, 8.235], ["M9", 191.868, 12.235], ["M9", 191.868, 16.235], ["M9", 191.868, 20.235], ["M9", 191.868, 58.235], ["M9", 191.868, 62.235], ["M9", 191.868, 66.235], ["M9", 191.868, 70.235], ["M9", 191.868, 108.235], ["M9", 191.868, 112.235], ["M9", 191.868, 116.235], ["M9", 191.868, 120.235], ["M9", 191.868, 158.235], ["M9", 191.868, 162.235], ["M9", 191.868, 166.235], ["M9", 191.868, 170.235], ["M9", 241.868, 8.235], ["M9", 241.868, 12.235], ["M9", 241.868, 16.235], ["M9", 241.868, 20.235], ["M9", 241.868, 58.235], ["M9", 241.868, 62.235], ["M9", 241.868, 66.235], ["M9", 241.868, 70.235], ["M9", 241.868, 108.235], ["M9", 241.868, 112.235], ["M9", 241.868, 116.235], ["M9", 241.868, 120.235], ["M9", 241.868, 158.235], ["M9", 241.868, 162.235], ["M9", 241.868, 166.235], ["M9", 241.868, 170.235], ["M9", 291.868, 8.235], ["M9", 291.868, 12.235], ["M9", 291.868, 16.235], ["M9", 291.868, 20.235], ["M9", 291.868, 58.235], ["M9", 291.868, 62.235], ["M9", 291.868, 66.235], ["M9", 291.868, 70.235], ["M9", 291.868, 108.235], ["M9", 291.868, 112.235], ["M9", 291.868, 116.235], ["M9", 291.868, 120.235], ["M9", 291.868, 158.235], ["M9", 291.868, 162.235], ["M9", 291.868, 166.235], ["M9", 291.868, 170.235], ["M9", 341.868, 8.235], ["M9", 341.868, 12.235], ["M9", 341.868, 16.235], ["M9", 341.868, 20.235], ["M9", 341.868, 58.235], ["M9", 341.868, 62.235], ["M9", 341.868, 66.235], ["M9", 341.868, 70.235], ["M9", 341.868, 108.235], ["M9", 341.868, 112.235], ["M9", 341.868, 116.235], ["M9", 341.868, 120.235], ["M9", 341.868, 158.235], ["M9", 341.868, 162.235], ["M9", 341.868, 166.235], ["M9", 341.868, 170.235], ["M9", 391.868, 8.235], ["M9", 391.868, 12.235], ["M9", 391.868, 16.235], ["M9", 391.868, 20.235], ["M9", 391.868, 58.235], ["M9", 391.868, 62.235], ["M9", 391.868, 66.235], ["M9", 391.868, 70.235], ["M9", 391.868, 108.235], ["M9", 391.868, 112.235], ["M9", 391.868, 116.235], ["M9", 391.868, 120.235], ["M9", 391.868, 158.235], ["M9", 391.868, 162.235], ["M9", 391.868, 166.235], ["M9", 391.868, 170.235], ["M9", 441.868, 8.235], ["M9", 441.868, 12.235], ["M9", 441.868, 16.235], ["M9", 441.868, 20.235], ["M9", 441.868, 58.235], ["M9", 441.868, 62.235], ["M9", 441.868, 66.235], ["M9", 441.868, 70.235], ["M9", 441.868, 108.235], ["M9", 441.868, 112.235], ["M9", 441.868, 116.235], ["M9", 441.868, 120.235], ["M9", 441.868, 158.235], ["M9", 441.868, 162.235], ["M9", 441.868, 166.235], ["M9", 441.868, 170.235], ["M9", 491.868, 8.235], ["M9", 491.868, 12.235], ["M9", 491.868, 16.235], ["M9", 491.868, 20.235], ["M9", 491.868, 58.235], ["M9", 491.868, 62.235], ["M9", 491.868, 66.235], ["M9", 491.868, 70.235], ["M9", 491.868, 108.235], ["M9", 491.868, 112.235], ["M9", 491.868, 116.235], ["M9", 491.868, 120.235], ["M9", 491.868, 158.235], ["M9", 491.868, 162.235], ["M9", 491.868, 166.235], ["M9", 491.868, 170.235]]
