# Shift-mode hold on the routed database, after flow/common/eco.tcl.
#
# The stages time the functional constraints alone. In shift mode the lane's
# clock muxes put the write side's row clocks and core_clk on scan_clk, so
# paths that are crossings in functional mode, such as the elastic buffer's
# words into the framer's queue, become paths of one clock with the skew
# between the two trees, and no stage repairs their hold: the fourth pass's
# sign-off read -3.45 ps at FF on two of them.
#
# Three sessions make one round. SHIFT_STEP=paths reads the shift-mode
# constraints and writes every path under the hold target with the data cells
# on it; SHIFT_STEP=fix reads the functional constraints and, on each path,
# takes the next slower flavour for the cell with the most functional setup
# slack, as the hold rounds of eco.tcl do.
source flow/common/open.tcl
source flow/common/flavour.tcl

# The target is above eco.tcl's 5 ps: the scan inputs' hold budgets follow a
# reference register that each session picks by the mean clock arrival, and
# sign-off's pick sat 6.5 ps earlier at FF than this session's in the fourth
# pass (scan_in[1]: -1.0 ps at sign-off, +5.5 ps here).
set hold_target 12.0
set keep_setup 30.0
# one corner a paths session, as sign-off times each corner alone: the scan
# inputs' delays follow the mean clock arrival of the corner loaded
set list_corners {SS FF}
proc list_file {corner} {
  return $::build/reports/5_route_shift_hold_$corner.txt
}

# In shift mode scan_en holds the clock gates' test enable at 1, and OpenSTA
# then passes no clock edge through an ICG whose arc has the kit's condition
# "(ENA) + (!ENA * SE)": every register behind a gate goes untimed. The paths
# session reads a run-time copy of the sequential views without that
# condition, as sign-off does; the kit's files are left as they are.
proc load_ungated_libraries {corners} {
  global build flavours
  file mkdir $build/liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner $flavours] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        if {$count == 0} {
          error "eco_shift: no clock gate condition in $lib"
        }
        set lib $build/liberty/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty -corner $corner $lib
    }
  }
}

if {$::env(SHIFT_STEP) eq "paths"} {
  set corners [list $::env(SHIFT_CORNER)]
  load_ungated_libraries $corners
} else {
  set corners $list_corners
  load_libraries $corners
}
read_db $build/5_route.odb
set ::clock_tree_built 1

if {$::env(SHIFT_STEP) eq "paths"} {
  read_sdc constraints/$design.shift.sdc
} else {
  read_constraints
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/5_2_droute.spef
}

if {$::env(SHIFT_STEP) eq "paths"} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 20000 -endpoint_path_count 1]
  set channel [open [list_file $corners] w]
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
  puts "eco_shift: [llength $paths] shift-mode paths under $hold_target ps at $corners"
  exit
}

# fix: the next slower flavour for one cell on each listed path
set lines {}
foreach corner $list_corners {
  set channel [open [list_file $corner]]
  lappend lines {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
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
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![data_cell $inst] || [next_flavour $inst $slower] eq ""} {
      continue
    }
    set margin [cell_margin $cell slack_max]
    if {$margin eq ""} {
      continue
    }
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
