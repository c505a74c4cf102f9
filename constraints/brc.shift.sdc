source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they carry 10% of their own
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]

# shift mode: scan_clk selected at every clock mux, clock gates held open by scan_en
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports
set clock_ports [get_ports {core_clk fclk0 fclk1 fclk2 fclk3 scan_clk}]
set async_ports [get_ports {core_rst_n adc0_rst_n adc1_rst_n adc2_rst_n adc3_rst_n}]
set data_inputs [get_ports {adc0_data[*] adc0_frame adc1_data[*] adc1_frame adc2_data[*] adc2_frame adc3_data[*] adc3_frame cmd_data[*] cmd_valid scan_en test_mode scan_in[*]}]

if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $async_ports $data_inputs]
set_load 5 [all_outputs]

# half the shift period on each side of the chip boundary
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# core_clk and fclk are deselected by every clock mux in this mode, so they are timed as plain inputs
set_input_delay {*}$outside -max 5000 [get_ports {core_clk fclk0 fclk1 fclk2 fclk3}]
set_input_delay {*}$outside -min 0 [get_ports {core_clk fclk0 fclk1 fclk2 fclk3}]

# asynchronous resets enter reset synchronizers, so only their skew to the release is bounded
set_max_delay 941 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# The lanes' synchronizers are visible only with the lanes linked flat
# (scripts/flat_timing). Their first stages are plain flops outside every
# chain, and what they capture in shift reaches scan flops only at their D
# inputs, which scan_en deselects for the whole shift, so their hold between
# the fclk and core_clk trees is not judged in this mode, as in the lane's own
# constraints (scripts/sync_cone_check on the lane's netlist).
#
# The ADC ports pass through the top to the lanes' ADC ports alone, which
# reach only the capture flops' D inputs, deselected by scan_en for the whole
# shift (scripts/sync_cone_check --ports on the lane), so they are not timed
# in this mode either. Through the lanes' views they reach no register here.
if {[get_property [get_cells u_lane0] is_hierarchical]} {
  set_false_path -hold -to [get_cells u_lane*/*meta*_sync_reg]
  set_false_path -from [get_ports {adc0_data[*] adc0_frame adc1_data[*] adc1_frame adc2_data[*] adc2_frame adc3_data[*] adc3_frame}]
}
