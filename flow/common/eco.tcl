# timing repair on extracted parasitics, after detailed routing
source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 5_2_droute
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_stage_timing 5_2_droute

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  set before [placement_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold
  detailed_placement

  # wires of nets whose cells were added, resized or moved are rerouted from scratch
  set block [ord::get_db_block]
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $touched nets rerouted"
  # The layer adjustments that spread the first global route leave too little
  # room for the rerouted nets (GRT-0116 on the lane); the detailed router
  # works to the real tracks.
  global_route -end_incremental -allow_congestion

  detailed_route -output_drc [report_file 5_route drc] -verbose 1

  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
}
report_stage_timing 5_route

report_design_size 5_route
save_stage 5_route
