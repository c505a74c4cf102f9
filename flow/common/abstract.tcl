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
