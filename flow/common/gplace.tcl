source flow/common/open.tcl

open_stage 2_floorplan
set_dont_use $dont_use

buffer_ports

global_placement -timing_driven -routability_driven -density [placement_density]
estimate_parasitics -placement

report_stage_timing 3_1_gplace
save_stage 3_1_gplace
