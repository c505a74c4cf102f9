source flow/common/open.tcl
source flow/common/scan.tcl

load_libraries {SS}
read_lefs
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }
proc snap_near {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# sizes from the libraries
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]

# Lane origins go on a common multiple of the site width and the M5 pitch, so
# that the mirrored copies keep their pins on the top's tracks.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    set rest [expr {$x % $y}]
    set x $y
    set y $rest
  }
  return [expr {$a / $x * $b}]
}
set pin_pitch [um [[$tech findLayer M5] getPitch]]
set macro_grid [um [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]]


set lane_master [$db findMaster brc_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set buffer_master [$db findMaster fakeram7_64x28]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set table_master [$db findMaster fakeram7_64x256]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]

# outline
set side_margin [snap_down 4.0 $macro_grid]
set north_margin 4.0
set channel_max 12.0
set spine_target 52.0
set exchange_channel 9.0
set escape 7.0

set lane_x(0) $side_margin
set lane_x(1) [snap_down [expr {$lane_x(0) + $lane_width + $channel_max}] $macro_grid]
set lane_x(2) [snap_near [expr {$lane_x(1) + $lane_width + $spine_target}] $macro_grid]
set lane_x(3) [snap_down [expr {$lane_x(2) + $lane_width + $channel_max}] $macro_grid]
set core_right [expr {$lane_x(3) + $lane_width}]
set die_width [expr {$core_right + $side_margin}]

# The strip under the lanes must hold the PLL keep-out (a fifth of the die
# height) and the exchange channel above it, so its height follows from the
# lane height: strip = 0.2 * (strip + lane + north margin) + channel.
set strip [expr {(0.2 * ($lane_height + $north_margin) + $exchange_channel) / 0.8}]

# The core stops 4 rows short of the north and south edges, so that the pins
# there never touch a strap.
set pin_margin [expr {4 * $row_height}]
set lane_y [expr {$pin_margin + ceil(($strip - $pin_margin) / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set core_top [expr {$pin_margin + ceil(($lane_y + $lane_height + $north_margin - 2 * $pin_margin) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_top + $pin_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $pin_margin $core_right $core_top] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set keepout [list [expr {0.20 * $die_width}] 0 [expr {0.35 * $die_width}] [expr {0.20 * $die_height}]]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
puts [format "brc: die %.3f x %.3f um, lanes at y %.3f, keep-out x %.3f to %.3f, y to %.3f" \
  $die_width $die_height $lane_y $keepout_left $keepout_right $keepout_top]

# lanes
foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  place_macro -macro_name u_lane$index -location [list $lane_x($index) $lane_y] -orientation $orient
}

proc lane_box {index} {
  set box [[[ord::get_db_block] findInst u_lane$index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Each lane's exchange pins sit on the inner half of its south edge, the half
# nearer the spine: east for the R0 lanes, west for the mirrored ones.
proc inner_center {index} {
  lassign [lane_box $index] left bottom right top
  set width [expr {$right - $left}]
  if {$index < 2} {
    return [expr {$left + 0.75 * $width}]
  }
  return [expr {$left + 0.25 * $width}]
}

proc adc_ports {band} {
  set ports {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend ports [list "adc${band}_data\[$bit\]" "adc_data\[$bit\]"]
  }
  lappend ports [list adc${band}_frame adc_frame] [list fclk$band fclk] [list adc${band}_rst_n adc_rst_n]
  return $ports
}

# band buffers
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "brc: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc buffer_inst {band bank copy} {
  return [find_macro "band${band}_${bank}_$copy"]
}

# Stacked SRAMs stand two rows apart: a fakeram's lowest read-data pin lies on
# its bottom edge, and against the macro below it the router left one M4
# spacing fault a stack that it could not mend.
set macro_gap [expr {2 * $row_height}]

proc place_group {band center} {
  global buffer_width buffer_height macro_gap
  set left [expr {$center - $buffer_width}]
  foreach bank {ping pong} level {0 1} {
    set y [expr {$::pin_margin + $level * ($buffer_height + $macro_gap)}]
    place_macro -macro_name [[buffer_inst $band $bank a] getName] \
      -location [list $left $y] -orientation R0
    place_macro -macro_name [[buffer_inst $band $bank b] getName] \
      -location [list $center $y] -orientation MY
  }
}

set band0_center [expr {min([inner_center 0], [snap_down [expr {$keepout_left - $escape - $buffer_width}] 0.001])}]
place_group 0 $band0_center
place_group 2 [inner_center 2]
place_group 3 [inner_center 3]

# Band 1's group goes against the spine if it fits there, beside the keep-out,
# with its escapes and the band 1 ADC bus. Otherwise its four macros stack in
# one column against the spine with their pins facing west.
set band1_right [expr {$lane_x(1) + $lane_width}]
set group_width [expr {2 * $buffer_width + 2 * $escape}]
set adc_bus_width [expr {[llength [adc_ports 1]] * 4 * $pin_pitch + 2.0}]
if {$band1_right - $keepout_right >= $group_width + $adc_bus_width} {
  place_group 1 [expr {$band1_right - $escape - $buffer_width}]
  set band1_pins_end [expr {$band1_right - $group_width}]
} else {
  set band1_left [expr {$band1_right - $buffer_width}]
  set level 0
  foreach bank {ping pong} {
    foreach copy {a b} {
      place_macro -macro_name [[buffer_inst 1 $bank $copy] getName] \
        -location [list $band1_left [expr {$pin_margin + $level * ($buffer_height + $macro_gap)}]] -orientation R0
      incr level
    }
  }
  set band1_pins_end [expr {$band1_left - $escape}]
}

# coefficient tables
set table_left [expr {$lane_x(2) - $table_width}]
set table_top [expr {$lane_y + $lane_height}]
foreach table {0 1} {
  set inst [find_macro "table$table"]
  place_macro -macro_name [$inst getName] \
    -location [list $table_left [expr {$table_top - (2 - $table) * $table_height - (1 - $table) * $macro_gap}]] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Top wires stay out of the lanes on their layers, but for a band along the
# north and south edges, where the lane pins are reached.
set pin_band 2.0
foreach index {0 1 2 3} {
  lassign [lane_box $index] left bottom right top
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [dbu $left] [dbu [expr {$bottom + $pin_band}]] [dbu $right] [dbu [expr {$top - $pin_band}]]
  }
}

# keep-out for the sampling-clock PLL
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]
}

# plain channels between lanes
foreach pair {{0 1} {2 3}} {
  lassign [lane_box [lindex $pair 0]] - bottom right top
  lassign [lane_box [lindex $pair 1]] left
  create_blockage -region [list $right $bottom $left $top]
}

# pin escape beside the macros
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram7_* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [um [$box xMax]]
    set right [expr {$left + $escape}]
  } else {
    set right [um [$box xMin]]
    set left [expr {$right - $escape}]
  }
  create_blockage -soft -region [list $left [um [$box yMin]] $right [um [$box yMax]]]
}

# rows and taps
proc remove_rows_under {left bottom right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$start + (($right - $start + $step - 1) / $step) * $step}]
    set east_sites [expr {($end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

remove_rows_under [dbu $keepout_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]
# Rows narrower than 14 um would get no tap, so they are removed, which also
# keeps cells out of the plain channels.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
set tap [kit_cell TAPCELL [lindex $flavours 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set pin_layer [$tech findLayer M5]
set pin_width [um [$pin_layer getWidth]]
set pin_length 0.5

# pins sit on the M5 tracks (offset 0.012, pitch 0.048)
proc put_pin {name x edge} {
  global die_height pin_width pin_length
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size [list $pin_width $pin_length]
}

proc lane_pin_x {index pin} {
  set box [[[[ord::get_db_block] findInst u_lane$index] findITerm $pin] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ADC groups under the lanes' own ADC pins
foreach band {0 2 3} {
  foreach pair [adc_ports $band] {
    lassign $pair port lane_pin
    put_pin $port [lane_pin_x $band $lane_pin] south
  }
}

# Band 1's lane sits over the keep-out, so its ADC pins go east of it, in the
# order of the lane's pins, and the bus runs west through the exchange channel.
set band1_ports [lsort -real -index 1 [lmap pair [adc_ports 1] {
  list [lindex $pair 0] [lane_pin_x 1 [lindex $pair 1]]
}]]
set band1_first [expr {$keepout_right + 1.0}]
set band1_step [expr {($band1_pins_end - 1.0 - $band1_first) / ([llength $band1_ports] - 1)}]
foreach entry $band1_ports {
  put_pin [lindex $entry 0] $band1_first south
  set band1_first [expr {$band1_first + $band1_step}]
}

# acquisition and scan above each lane
foreach index {0 1 2 3} {
  for {set bit 0} {$bit < 24} {incr bit} {
    put_pin "acq${index}_data\[$bit\]" [lane_pin_x $index "acq_data\[$bit\]"] north
  }
  put_pin acq${index}_valid [lane_pin_x $index acq_valid] north
  foreach chain {0 1} {
    set top_chain [expr {2 * $index + $chain}]
    put_pin "scan_in\[$top_chain\]" [lane_pin_x $index "scan_in\[$chain\]"] north
    put_pin "scan_out\[$top_chain\]" [lane_pin_x $index "scan_out\[$chain\]"] north
  }
}

# command, status, clock and test over the spine, core_clk in the middle
set middle [expr {$die_width / 2}]
put_pin core_clk $middle north
set west_ports [list cmd_valid cmd_ready]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west_ports "cmd_data\[$bit\]"
}
set east_ports [list core_rst_n scan_clk scan_en test_mode]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east_ports "status\[$bit\]"
}
set spine_pitch [expr {($lane_x(2) - $lane_x(1) - $lane_width - 2.0) / ([llength $west_ports] + [llength $east_ports] + 2)}]
set x $middle
foreach port $west_ports {
  set x [expr {$x - $spine_pitch}]
  put_pin $port $x north
}
set x $middle
foreach port $east_ports {
  set x [expr {$x + $spine_pitch}]
  put_pin $port $x north
}

scan_replace
source flow/brc/pdn.tcl

# The cell takes the free site nearest to x in the north strip row nearest
# to y, with 1.3 um free on either side: repair resizes fixed cells too, and
# upsized latches overlapped their neighbours.
proc place_in_strip {inst x y} {
  set block [ord::get_db_block]
  set lane_top [[[$block findInst u_lane0] getBBox] yMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lane_top} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  set row [lindex [lsort -integer -index 0 $rows] 0 1]
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isFixed] && $other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($step)) * $step}]
  for {set offset 0} {$offset < 2000} {incr offset} {
    foreach left [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$left - [dbu 1.3] < [lindex $span 1] && $left + $width + [dbu 1.3] > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "brc: no free site in [$row getName] near x [um $x] for [$inst getName]"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each top chain runs through its lane's chain and then through an eighth of
# the top's flops, taken west to east from a rough placement.
global_placement -skip_io -density $place_density
set flops [lsort -integer -index 0 [lmap inst [scan_flops] {list [lindex [$inst getLocation] 0] $inst}]]
set share [expr {int(ceil([llength $flops] / 8.0))}]
set test_mode [net_of_port test_mode]
set core_top [[$block getCoreArea] yMax]
set row_step [dbu $row_height]
for {set chain 0} {$chain < 8} {incr chain} {
  set lane_pin [[$block findInst u_lane[expr {$chain / 2}]] findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set previous [$lane_pin getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_lane_$chain]
    $lane_pin connect $previous
  }
  set members [lmap entry [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {lindex $entry 1}]
  set members [serpentine $members [expr {5.4 * [$block getDbUnitsPerMicron]}]]

  # The lockup latch stands by the lane pin that feeds it, where the lane's
  # clock trunk passes, so that its clock net stays short.
  set lane_clock [[[$block findInst u_lane[expr {$chain / 2}]] findITerm core_clk] getNet]
  set previous [lockup_latch scan_lockup_$chain $previous $lane_clock [lindex $members 0]]
  set latch [$block findInst scan_lockup_$chain]
  lassign [pin_center $lane_pin] pin_x
  place_in_strip $latch $pin_x [expr {$core_top - 3 * $row_step}]
  # The chain's first top flop takes its scan input from a net without a
  # driver, scan_head_N, until global placement has placed it by its logic
  # (flow/brc/gplace.tcl links it to the latch then). Linked here, the wire
  # to the latch pulled that flop into the north strip, 250 um from its
  # logic (bfly_data[141]_reg, -5.96 ps, runs/top_third_pass.rst).
  set previous [odb::dbNet_create $block scan_head_$chain]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan output held low outside test mode, through a port buffer under the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set output [odb::dbNet_create $block scan_out_$chain]
  $port connect $output
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block [$db findMaster [kit_cell AND2x2 [lindex $flavours 0]]] scan_out_gate_$chain]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster [kit_cell BUFx4 R]] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output
  place_in_strip $gate $pin_x [expr {$core_top - 2 * $row_step}]
  place_in_strip $buffer $pin_x [expr {$core_top - $row_step}]
  remove_dead_driver $old
  puts "scan: chain $chain has [llength $members] top flops"
}

# test_mode buffers
# test_mode is constant in both modes, so repair never sees its net. It runs
# from a buffer under its port along the north strip each way, with a new
# buffer every 50 um towards the next load. The clock mux, the
# only load that placement moves, is placed under core_clk beside this port.
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set loads [lmap iterm [$test_mode getITerms] {
  set inst [$iterm getInst]
  list [expr {[$inst isFixed] ? [lindex [pin_center $iterm] 0] : $port_x}] $iterm
}]
set test_buffers 0
proc test_mode_buffer {input x} {
  global test_buffers core_top row_step db block
  set inst [odb::dbInst_create $block [$db findMaster [kit_cell BUFx4 R]] test_mode_buffer_$test_buffers]
  set output [odb::dbNet_create $block test_mode_$test_buffers]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_in_strip $inst $x [expr {$core_top - 3 * $row_step}]
  incr test_buffers
  return $output
}
set buffered [test_mode_buffer $test_mode $port_x]
foreach side {west east} {
  set net $buffered
  set at $port_x
  set order [lsort -integer -index 0 [lmap entry $loads {
    set distance [expr {[lindex $entry 0] - $port_x}]
    if {($side eq "west") != ($distance < 0)} {
      continue
    }
    list [expr {abs($distance)}] [lindex $entry 1] [lindex $entry 0]
  }]]
  foreach entry $order {
    lassign $entry - iterm x
    # no run longer than 50 um: a gap of 124 um between two loads left
    # 0.37 ns of slew at the far buffer
    while {abs($x - $at) > [dbu 50.0]} {
      set at [expr {$x > $at ? $at + [dbu 50.0] : $at - [dbu 50.0]}]
      set net [test_mode_buffer $net $at]
    }
    $iterm disconnect
    $iterm connect $net
  }
}
puts "scan: test_mode through $test_buffers buffers"

report_design_size 2_floorplan
save_stage 2_floorplan
