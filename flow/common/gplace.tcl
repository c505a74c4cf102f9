source flow/common/open.tcl

open_stage 2_floorplan
set_dont_use $dont_use

buffer_ports

# a level may set keep_resize_below_overflow (0: keep none of the timing-driven rounds' buffering)
set gplace_args {}
if {[info exists keep_resize_below_overflow]} {
  lappend gplace_args -keep_resize_below_overflow $keep_resize_below_overflow
}
global_placement -timing_driven -routability_driven -density [placement_density] {*}$gplace_args
# a level's own steps after global placement, where it has them
if {[file exists flow/$::env(LEVEL)/gplace.tcl]} {
  source flow/$::env(LEVEL)/gplace.tcl
  after_global_placement
}
estimate_parasitics -placement

report_stage_timing 3_1_gplace
save_stage 3_1_gplace
