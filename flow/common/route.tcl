source flow/common/open.tcl

open_stage 5_1_grt
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc [report_file 5_2_droute drc] -verbose 1

report_design_size 5_2_droute
save_stage 5_2_droute
