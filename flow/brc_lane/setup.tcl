set design brc_lane

# libraries and synthesis
set flavours {L R SL}
set synth_period 941
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*}

# floorplan and routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
set clock_wire_layer M5

# placement and repair
# the placer's target density is the floorplan's utilization and this margin
set place_density_margin 0.03
set hold_margin 10
# Lead of shift mode over functional mode at the write side's first chain bit
# (flow/common/repair.tcl, time_scan_inputs). On the third layout's routed
# lane, from each mode's reference register to the clock pin of
# u_elastic_buffer.g_row[0].stored[19]_reg: 121.5 ps in shift mode against
# 32.5 ps on fclk at SS (89.0 ps of lead), 44.8 against 17.3 ps at FF (27.5).
# One figure serves both corners, so the SS lead is taken, rounded up.
set scan_fclk_lead 90
set setup_margin 0

# Area (runs/lane_utilization_attempt2.rst). The timing-driven rounds of global
# placement weight nets and keep none of their own buffering (7,659 buffers,
# 4.5 points of the core, when kept); the placement stage repairs failing
# paths only. The electrical repair, nearly all of it on the scan_en tree,
# builds from BUFx4f and smaller (401 BUFx16f before).
set keep_resize_below_overflow 0
set electrical_dont_use {BUFx5_* BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}

# The XOR2 and XNOR2 cells of drive xp5 (0.131 against 0.160 um2 for x2) take
# the place of those with slack to spare after the placement repair. They stay
# barred in synthesis and in the repairs.
set downsize_cells {XOR2x1 XOR2xp5 XOR2x2 XOR2xp5 XNOR2x1 XNOR2xp5 XNOR2x2 XNOR2xp5}
set downsize_slack 50
set downsize_slew 250

# views: the slew at the data inputs that the top must keep (ps); the scan and
# test inputs are shift-mode or constant nets, timed by the flat shift run
set view_input_slew 50
set view_slew_exempt {test_mode scan_en scan_in*}

# global route: a second repair pass on the routes of the first. The first
# pass's incremental route detoured some of the read multiplexer's nets
# through the elastic buffer, and the stage ended 180 ps short at SS, where a
# second pass ended within 0.2 ps (runs/release_1_3.rst).
set global_route_repair_passes 2
