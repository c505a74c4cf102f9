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

# shift mode: scan_clk selected at both clock muxes, clock gates held open by scan_en
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports
set clock_ports [get_ports {core_clk fclk scan_clk}]
set async_ports [get_ports {core_arst_n adc_rst_n}]
set data_inputs [get_ports {adc_data[*] adc_frame core_srst_n lane_index[*] band_enable run block_start block_drop own_data[*] pair_data[*] own_flip pair_flip own_zero pair_zero coef_data[*] bfly_data[*] bfly_valid bfly_index[*] scan_en test_mode scan_in[*]}]

if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $async_ports $data_inputs]
set_load 5 [all_outputs]

# half the shift period on each side of the lane boundary
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous resets enter reset synchronizers, so only their skew to the release is bounded
set_max_delay 941 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# The synchronizers' first stages are plain flops outside every chain. What
# they capture in shift reaches scan flops only at their D inputs, which
# scan_en deselects for the whole shift, so their hold between the fclk and
# core_clk trees is not judged in this mode (scripts/sync_cone_check).
set_false_path -hold -to [get_cells *meta*_sync_reg]

# The functional inputs reach only scan flops' D inputs, which scan_en
# deselects for the whole shift (scripts/sync_cone_check --ports: 195 ports,
# 223 flops), so they are not timed in this mode.
set functional_inputs [get_ports {adc_data[*] adc_frame core_srst_n lane_index[*] band_enable run block_start block_drop own_data[*] pair_data[*] own_flip pair_flip own_zero pair_zero coef_data[*] bfly_data[*] bfly_valid bfly_index[*]}]
set_false_path -from $functional_inputs
