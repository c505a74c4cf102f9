# timing repair on extracted parasitics, after detailed routing
source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 5_2_droute
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# one extraction (flow/common/extract.tcl), read once for each corner as sign-off does
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_droute.spef
}
report_stage_timing 5_2_droute

# The repair only swaps cells between threshold-voltage flavours, which share
# footprint and pins, so every wire stays as routed. A reroute of the lane
# after the repair ran into a whole new detailed route (runs/lane_eco.rst).
# The global router is started only because the database's callbacks need it
# when a cell changes its master.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental

set hold_target 5.0
set setup_target 0.0
source flow/common/flavour.tcl

# Each round takes every failing path and picks the one cell on it with the
# most slack on the other side, then swaps the picked cells: slower for hold,
# faster for setup. The paths are read before any swap, since a swap
# invalidates them.
proc flavour_rounds {delay target order other other_keep {to {}}} {
  set total 0
  set only [expr {[llength $to] > 0 ? [list -to $to] : {}}]
  for {set round 0} {$round < 12} {incr round} {
    set paths [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 20000 -endpoint_path_count 1 {*}$only]
    if {[llength $paths] == 0} {
      break
    }
    # the pins first: a slack query of the other kind invalidates the paths
    set candidates {}
    foreach path $paths {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output"} {
          lappend pins [list $cell [sta::sta_to_db_inst $cell]]
        }
      }
      lappend candidates $pins
    }

    set picked {}
    foreach pins $candidates {
      set best ""
      set best_margin $other_keep
      foreach entry $pins {
        lassign $entry cell inst
        if {![data_cell $inst] || [next_flavour $inst $order] eq ""} {
          continue
        }
        set margin [cell_margin $cell $other]
        if {$margin eq ""} {
          continue
        }
        if {$margin > $best_margin} {
          set best $inst
          set best_margin $margin
        }
      }
      if {$best ne ""} {
        dict set picked [$best getName] $best
      }
    }
    set swapped 0
    foreach inst [dict values $picked] {
      if {[swap_flavour $inst $order] ne ""} {
        incr swapped
      }
    }
    puts "eco: $delay round $round, [llength $paths] paths under $target ps, $swapped cells swapped"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

set setup_swaps [flavour_rounds max $setup_target $faster slack_min 15.0]

# Paths into a hardened partition's inputs (a block that is not one of the
# level's SRAMs) keep partition_input_margin of setup. The partition's views
# carry its own derates (flow/common/abstract_derates.tcl); without them, flat
# timing of the fourth pass's top read the table select into lane 3's
# coef_data 16 to 17 ps worse than the top on the views, and 20 ps were kept
# here (runs/top_fourth_pass.rst). The figures are still single values at one
# input slew, so some margin stays.
set partition_input_margin 8.0
set sram_masters [expr {[info exists srams] ? $srams : {}}]
set partition_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend partition_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
if {[llength $partition_inputs] > 0} {
  set partition_swaps [flavour_rounds max $partition_input_margin $faster slack_min 15.0 $partition_inputs]
  puts "eco: $partition_swaps cells made faster on paths into [llength $partition_inputs] partition inputs"
  incr setup_swaps $partition_swaps
}

# Sign-off's slew limit is below the kit's, so the drivers of pins over it
# take the next faster flavour.
set_max_transition 320 [current_design]
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count > 0 && [llength $pins] == 0} {
    error "eco: $count slew violations, and none read from the report"
  }
  return [lsort -unique $pins]
}

set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  set violators [slew_violators]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[data_cell $inst] && [swap_flavour $inst $faster] ne ""} {
        incr swapped
      }
    }
  }
  puts "eco: slew round $round, [llength $violators] pins over 320 ps, $swapped drivers swapped"
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# hold with scan_en free, as in repair_hold, so that the scan links count too
set_false_path -hold -from [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
time_scan_inputs
set hold_swaps [flavour_rounds min $hold_target $slower slack_max 30.0]
cut_scan_inputs
set_case_analysis 0 [get_ports scan_en]
puts "eco: $setup_swaps cells made faster for setup and $slew_swaps for slew, $hold_swaps made slower"

report_stage_timing 5_route
report_design_size 5_route
save_stage 5_route
