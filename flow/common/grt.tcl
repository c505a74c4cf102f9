source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 4_cts
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# M2 carries the rails and most pin access, so global routing leaves room on
# M2 and M3 and sends the longer nets up
if {![info exists global_route_adjustments]} {
  set global_route_adjustments [list M2 0.6 M3 0.45 M4-$max_routing_layer 0.2]
}
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {![info exists global_route_args]} {
  set global_route_args {}
}
global_route -congestion_iterations 30 -congestion_report_file [report_file 5_1_grt congestion] {*}$global_route_args
estimate_parasitics -global_routing

# repair against global-route parasitics, then reroute what moved
repair_electrical
remove_buffer_chains
if {![info exists global_route_repair_passes]} {
  set global_route_repair_passes 1
}
for {set pass 0} {$pass < $global_route_repair_passes} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin
  # Where a level sets electrical_after_setup, slews are repaired again after
  # the setup repair, whose unbuffering can leave long wires: on the top, 28
  # nets into lane pins ended over their 50 ps limit.
  if {[info exists electrical_after_setup]} {
    repair_electrical
  }
  repair_hold
  # each call sets -allow_congestion anew, and without it the top's incremental
  # route after the repair kept rerouting its few capacity-0 gcells for 40 minutes
  global_route -start_incremental {*}$global_route_args
  detailed_placement
  global_route -end_incremental {*}$global_route_args
  estimate_parasitics -global_routing
}

# Where a level sets electrical_after_route, slews are repaired once more
# against the routes of the last incremental route, which can detour a net
# that the repair left near its limit: on the top, a 197 um scan link between
# two long-wire buffers read 307 ps there and 348 ps routed, over the 320 ps
# limit. What this repair moves is routed again.
if {[info exists electrical_after_route]} {
  global_route -start_incremental {*}$global_route_args
  repair_electrical
  detailed_placement
  global_route -end_incremental {*}$global_route_args
  estimate_parasitics -global_routing
}

report_design_size 5_1_grt
report_stage_timing 5_1_grt
save_stage 5_1_grt
