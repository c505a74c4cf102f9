source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach band {0 1 2 3} {
  create_clock -name fclk$band -period 2666 [get_ports fclk$band]
}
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

# functional mode: scan clock deselected at every clock mux, clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ports
set clock_ports [get_ports {core_clk fclk0 fclk1 fclk2 fclk3 scan_clk}]
set async_ports [get_ports {core_rst_n adc0_rst_n adc1_rst_n adc2_rst_n adc3_rst_n}]
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set core_outputs [get_ports {acq0_data[*] acq0_valid acq1_data[*] acq1_valid acq2_data[*] acq2_valid acq3_data[*] acq3_valid status[*] cmd_ready scan_out[*]}]

if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $async_ports $command_inputs $test_inputs $scan_inputs]
set_load 5 [all_outputs]

# adc lanes of each band, centre-aligned DDR counted from the launching edge at the pin
foreach band {0 1 2 3} {
  set adc_ports [get_ports "adc${band}_data\[*\] adc${band}_frame"]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $adc_ports
  set_input_delay -clock fclk$band -max 883 $adc_ports
  set_input_delay -clock fclk$band -min 450 $adc_ports
  set_input_delay -clock fclk$band -clock_fall -max 883 -add_delay $adc_ports
  set_input_delay -clock fclk$band -clock_fall -min 450 -add_delay $adc_ports

  # a sample launched on one edge is captured on the opposite edge, so same-edge setup pairs carry no data
  set_false_path -setup -rise_from [get_clocks fclk$band] -through $adc_ports -rise_to [get_clocks fclk$band]
  set_false_path -setup -fall_from [get_clocks fclk$band] -through $adc_ports -fall_to [get_clocks fclk$band]
}

# command stream, acquisition and status, counted from the mean clock arrival at the port registers
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [concat $command_inputs $test_inputs]
set_input_delay {*}$outside -min 0 [concat $command_inputs $test_inputs]
set_output_delay {*}$outside -max 420 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# asynchronous resets enter reset synchronizers, so only their skew to the release is bounded
set_max_delay 941 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# scan_en is 0 in this mode, so the scan inputs reach no flop's state and are bounded like asynchronous inputs
set_max_delay 941 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Timed flat, each lane's gray pointers and the words they qualify cross
# between its fclk and core_clk through two-flop synchronizers, bounded to one
# core_clk period as in the lane's own constraints. Through the lanes' views
# these paths lie inside the lanes.
if {[get_property [get_cells u_lane0] is_hierarchical]} {
  foreach band {0 1 2 3} {
    set_max_delay 941 -ignore_clock_latency -from [get_clocks fclk$band] -to [get_clocks core_clk]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$band]
    set_false_path -hold -from [get_clocks fclk$band] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$band]
  }
}

# The lanes AND their scan outputs with test_mode, so in this mode the chain
# links into the lockup latches are held low at the lane pins.
set_case_analysis 0 [get_pins {u_lane*/scan_out[*]}]
