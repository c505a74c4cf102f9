source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 3_1_gplace
set_dont_use $dont_use
estimate_parasitics -placement

repair_electrical
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
remove_buffer_chains
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
downsize_by_slack

report_design_size 3_place
report_stage_timing 3_place
save_stage 3_place
