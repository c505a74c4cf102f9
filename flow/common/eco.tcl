# timing repair on extracted parasitics, after detailed routing
source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 5_2_droute
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# one extraction, read once for each corner as sign-off does
proc read_extracted {stage} {
  global build kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$stage.spef
  }
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

read_extracted 5_route
report_stage_timing 5_2_droute

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  set block [ord::get_db_block]
  set before [placement_snapshot]

  # Cells already placed stay where they are, so that detailed placement only
  # moves what the repair adds or resizes and the rest of the routing holds.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # only the nets on added, resized or moved cells lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  # The layer adjustments of the first global route leave no room for the
  # rerouted nets in a full lane (GRT-0116), and the detailed router works
  # to the real tracks.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [report_file 5_route drc] -verbose 1

  read_extracted 5_route
}
report_stage_timing 5_route

report_design_size 5_route
save_stage 5_route
