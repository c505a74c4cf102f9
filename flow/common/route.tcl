source flow/common/open.tcl
source flow/common/repair.tcl

open_stage 5_1_grt
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc [report_file 5_route drc] -verbose 1

source flow/common/eco.tcl

report_design_size 5_route
save_stage 5_route
