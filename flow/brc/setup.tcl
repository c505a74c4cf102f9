set design brc

# synthesis
set flavours {L R SL}
# ABC's delay target, well under the 941 ps period: the butterfly's paths run
# between long channel wires to and from the lanes
set synth_period 350
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*}
set max_slvt_share 0.32

# macros: the lane's abstract and the two SRAMs
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/brc_lane"}]
set srams {fakeram7_64x28 fakeram7_64x256}
set macro_lefs [list $lane_views/brc_lane.lef]
set macro_gds [list $lane_views/6_final.gds]
foreach sram $srams {
  lappend macro_lefs $kit_lef_dir/$sram.lef
}

# The SRAMs have a typical view only, which every corner reads.
proc macro_libs {corner} {
  global lane_views srams kit_lib_dir
  set libs [list $lane_views/brc_lane_$corner.lib]
  foreach sram $srams {
    lappend libs $kit_lib_dir/$sram.lib
  }
  return $libs
}

# floorplan
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set macro_halo 2.0

# placement
set place_density 0.60
set setup_derate_early 0.95
set setup_derate_late 1.05

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# repair
# Flat timing read hold 2.5 ps worse than the top on the lane's views (at FF,
# ports to top registers and lane outputs into the SRAMs, runs/top_third_pass.rst):
# the port budgets follow the mean clock arrival, which moves once the lanes'
# flops are counted.
set hold_margin 20
set setup_margin 0
# The electrical repair keeps a quarter of each slew limit free: a net of 108
# pins behind a BUFx10 passed at global route and reached 0.39 ns routed.
set slew_margin 25
# The electrical repair also caps a net at 32 loads. Without the cap, the
# rebuilt top's fanout tree from one select gate had leaves of up to 112 AO21
# inputs; one of 77 loads, 206 ps at global route, was routed over 90 um of
# M2 and M3 and reached 329 ps at FF against the 320 ps limit
# (runs/release_1_2.rst).
set max_fanout 32
# With the cap, the worst routed slew moved to a 197 um scan link between two
# long-wire buffers (BUFx16f into BUFx12f): 307 ps at global route, 346 ps
# routed at FF. The repair's own wire model (the kit's average signal RC, about
# 0.7 of M2's resistance per um) sees no violation on it, so it buffers by
# length as well. A wire's own slew grows with the square of its length;
# at 150 um that wire's share is under 0.6 of the 197 um one.
set max_wire_length 150
# The slews are repaired once more against the last incremental route.
set electrical_after_route 1
set electrical_after_setup 1

# global route
# The lane's reserves (M2 0.6, M3 0.45, 0.2 above) leave M6 one track over at
# the edges of the spine's free column beside the coefficient tables. The
# congestion iterations cannot clear it and push the lanes' north-edge status
# nets out of the column, around lane 2 on M2 and M3. The top's cells fill
# about a fifth of that column, so it keeps smaller reserves.
set global_route_adjustments {M2 0.3 M3 0.2 M4-M7 0.1}

# The incremental route after the repair gives back a few picoseconds of
# setup, which a second pass takes up.
set global_route_repair_passes 2

# With the second pass's lane abstract, a few gcells just inside the lanes'
# edges stay one track over after the congestion iterations (capacity 0), so
# global routing goes on with them and detailed routing judges them.
set global_route_args {-allow_congestion}
