source flow/common/open.tcl

# one corner a session, so every view has its own clock-to-output
set view $::env(VIEW)
set source $::env(ABSTRACT_FROM)
if {$view eq "lef"} {
  read_db $build/$source.odb
  # Whole-layer obstructions cover the pins too, and the top's router then
  # found no access point for some of them (DRT-0073), so the obstructions
  # follow the lane's shapes. The top keeps its own wires out of the lanes.
  write_abstract_lef $build/$design.lef
  exit
}

load_libraries [list $view]
read_db $build/$source.odb

# the views are written without a driving cell on the clock pins, which write_timing_model would count into every arc
set ::timing_view 1
set ::clock_tree_built [expr {$source ni {2_floorplan 3_1_gplace 3_place}}]
read_constraints

# The scan outputs are gated by test_mode and the scan flops take their scan
# input only under scan_en, so both are left free here. The view then has the
# core_clk to scan_out arcs by which the top times its lockup latches in shift
# mode, where core_clk carries the scan clock.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
if {[file exists $build/6_final.spef] && $source eq "6_final"} {
  read_spef -corner $view $build/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view $build/${design}_$view.lib

# The view's setup and hold values at the data inputs are single figures,
# taken at the slew that the level's driving cell gives. Where the level sets
# view_input_slew (ps), every input with a setup arc, other than those in
# view_slew_exempt, carries it as its max_transition, so that the top's repair
# and sign-off keep the slew there near the one the figures assume: a top net
# of 200 um into three hold buffers at a lane's coef_data pin read met on the
# view and -99 ps in flat timing (runs/top_third_pass.rst).
if {[info exists view_input_slew]} {
  set file $build/${design}_$view.lib
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set timed {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {timing_type : setup_} $line]} {
      dict set timed $pin 1
    }
  }
  set out {}
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $timed $pin]} {
      set exempt 0
      foreach pattern $view_slew_exempt {
        if {[string match $pattern $pin]} {
          set exempt 1
        }
      }
      if {!$exempt} {
        lappend out "${indent}max_transition : $view_input_slew;"
        incr limited
      }
    }
  }
  if {$limited == 0} {
    error "abstract: no input of ${design}_$view.lib took a max_transition"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "abstract: max_transition $view_input_slew ps on $limited inputs of ${design}_$view.lib"
}
