# Shift-mode hold on the routed database, after flow/common/eco.tcl.
#
# The stages time the functional constraints alone. In shift mode the lane's
# clock muxes put the write side's row clocks and core_clk on scan_clk, so
# paths that are crossings in functional mode, such as the elastic buffer's
# words into the framer's queue, become paths of one clock with the skew
# between the two trees, and no stage repairs their hold: the fourth pass's
# sign-off read -3.45 ps at FF on two of them.
#
# Two sessions make one round. SHIFT_STEP=paths reads the shift-mode
# constraints and writes every path under the hold target with the data cells
# on it; SHIFT_STEP=fix reads the functional constraints and, on each path,
# takes the next slower flavour for the cell with the most functional setup
# slack, as the hold rounds of eco.tcl do.
source flow/common/open.tcl
source flow/common/flavour.tcl

set hold_target 5.0
set keep_setup 30.0
set list_file $build/reports/5_route_shift_hold.txt

load_libraries {SS FF}
read_db $build/5_route.odb
set ::clock_tree_built 1

if {$::env(SHIFT_STEP) eq "paths"} {
  read_sdc constraints/$design.shift.sdc
} else {
  read_constraints
}
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_droute.spef
}

if {$::env(SHIFT_STEP) eq "paths"} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 20000 -endpoint_path_count 1]
  set channel [open $list_file w]
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name $pin]
      }
    }
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  close $channel
  puts "eco_shift: [llength $paths] shift-mode paths under $hold_target ps"
  exit
}

# fix: the next slower flavour for one cell on each listed path
set channel [open $list_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set picked {}
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line endpoint slack pins
  set best ""
  set best_margin $keep_setup
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco_shift: pin $name of the list is not in the design"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![data_cell $inst] || [next_flavour $inst $slower] eq ""} {
      continue
    }
    set margin [get_property $pin slack_max]
    if {$margin > $best_margin} {
      set best $inst
      set best_margin $margin
    }
  }
  if {$best eq ""} {
    puts "eco_shift: no cell to slow on the path to $endpoint ($slack ps)"
    continue
  }
  dict set picked [$best getName] $best
}
if {[dict size $picked] == 0} {
  puts "eco_shift: nothing to swap"
  exit
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
foreach inst [dict values $picked] {
  swap_flavour $inst $slower
}
puts "eco_shift: [dict size $picked] cells made slower for shift-mode hold"
save_stage 5_route
