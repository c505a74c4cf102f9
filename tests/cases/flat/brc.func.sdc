create_clock -name core_clk -period 400 [get_ports core_clk]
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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

foreach band {0 1 2 3} {
  set adc_ports [get_ports "adc${band}_data\[*\] adc${band}_frame"]
  set_input_delay -clock fclk$band -max 883 $adc_ports
  set_input_delay -clock fclk$band -min 450 $adc_ports
  set_input_delay -clock fclk$band -clock_fall -max 883 -add_delay $adc_ports
  set_input_delay -clock fclk$band -clock_fall -min 450 -add_delay $adc_ports
  set_false_path -setup -rise_from [get_clocks fclk$band] -through $adc_ports -rise_to [get_clocks fclk$band]
  set_false_path -setup -fall_from [get_clocks fclk$band] -through $adc_ports -fall_to [get_clocks fclk$band]
}

set_input_delay -clock core_clk -max 100 [get_ports {din[*]}]
set_input_delay -clock core_clk -min 200 [get_ports {din[*]}]
set_output_delay -clock core_clk -max 100 [get_ports {dout[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {dout[*]}]

# the lanes' crossings between fclk and core_clk, bounded when timed flat
if {[get_property [get_cells u_lane0] is_hierarchical]} {
  foreach band {0 1 2 3} {
    set_max_delay 400 -ignore_clock_latency -from [get_clocks fclk$band] -to [get_clocks core_clk]
    set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$band]
    set_false_path -hold -from [get_clocks fclk$band] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$band]
  }
}
