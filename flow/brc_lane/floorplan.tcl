# outline from the first synthesis at 58% utilization, rows on the site grid with a margin of four rows
# a width of 0.024 um modulo the M5 pitch keeps the pins of a mirrored lane on the top's tracks
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {2044 * $site_width}]
set core_height [expr {472 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

proc bus_pins {bus} {
  set pins {}
  foreach port [get_ports $bus*] {
    lappend pins [get_full_name $port]
  }
  return [lsort -dictionary $pins]
}

# a row of pins on the M5 tracks along the south edge, centred on x
proc place_row {pins centre pitch} {
  set x [expr {$centre - $pitch * ([llength $pins] - 1) / 2}]
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.24}
    set x [expr {$x + $pitch}]
  }
}

# adc group on the west half of the south edge, fclk amid its data lanes
set adc_pins [concat adc_rst_n [lrange [bus_pins adc_data] 0 9] fclk adc_frame [lrange [bus_pins adc_data] 10 19]]
place_row $adc_pins [expr {$die_width / 4}] 0.96

# exchange group on the east half of the south edge, from the own buffers westward to the spine eastward
set exchange_pins {}
foreach bus {bin_we bin_addr bin_data bin_ok own_flip own_zero own_data pair_flip pair_zero pair_data coef_data corr_data bfly_valid bfly_index bfly_data} {
  lappend exchange_pins {*}[bus_pins $bus]
}
place_row $exchange_pins [expr {$die_width * 3 / 4}] 0.144

# core_clk at the middle of the north edge, the other pins along it
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.24}
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $adc_pins && $name ni $exchange_pins && $name ne "core_clk"} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
# The north pins are as long as the south ones. At 84 nm (the placer's
# default), the top's wire end on a pin and the lane's own M5 wire that ends
# inside it broke the end-of-line keep-out in the top's route (18 faults, two
# pins a lane, runs/top_third_pass.rst).
set_pin_length -ver_length 0.24
set pin_args {-hor_layers M4 -ver_layers M5 -min_distance 0.096}
