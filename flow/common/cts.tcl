source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 3_place
set_dont_use $dont_use
estimate_parasitics -placement

source flow/$::env(LEVEL)/clock.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_electrical
remove_buffer_chains
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_design_size 4_cts
report_stage_timing 4_cts
save_stage 4_cts
