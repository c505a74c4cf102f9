create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock scan_clk -max 5000 [get_ports {din[*]}]
set_input_delay -clock scan_clk -min 200 [get_ports {din[*]}]
set_output_delay -clock scan_clk -max 5000 [get_ports {dout[*]}]
set_output_delay -clock scan_clk -min 0 [get_ports {dout[*]}]
