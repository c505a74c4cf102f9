set block [ord::get_db_block]
set db [ord::get_db]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L
set lockup_buffer BUFx4_ASAP7_75t_L

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc offset {location dx dy} {
  return [list [expr {[lindex $location 0] + [dbu $dx]}] [expr {[lindex $location 1] + [dbu $dy]}]]
}

# a clock buffer on a new net, named after the buffer with _y added: a netlist
# can't hold a cell and a wire of one name
proc new_buffer {name master input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $location
  return $output
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# clock mux
# The mux stands under the core_clk pin with its select inverter, and drives
# only a root buffer beside it, so that the clock leaves the mux with a sharp
# edge.
set mux [$block findInst u_clock_mux.u_mux]
replace_cell [$mux getName] AO22x2_ASAP7_75t_SL
lassign [center_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y
set root_location [list $port_x [expr {[[$block getCoreArea] yMax] - [dbu 0.5]}]]
place_at $mux $root_location
place_at [$block findInst u_clock_mux.u_select] [offset $root_location 1.0 0]
set mux_net [[$mux findITerm Y] getNet]

# buffers that placement put between the pin and the mux go, now that the mux is at the pin
set buffers {}
set input [[$mux findITerm A1] getNet]
while {[llength [$input getBTerms]] == 0} {
  set driver [[$input getFirstOutput] getInst]
  lappend buffers [$driver getName]
  set input [[$driver findITerm A] getNet]
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# The lane clock pins leave the net before the tree is built. The tree builder
# would balance them against the registers with the lanes' internal latency
# and then delay the whole tree by about 300 ps. The lanes get a trunk of
# their own instead, and the top's registers and SRAMs are held back by the
# lanes' internal latency, so that top and lane registers see one clock.
foreach lane $lanes {
  [[$block findInst $lane] findITerm core_clk] disconnect
}

# The lockup latches behind the lanes' scan outputs are clocked from their
# lane's trunk, beside them on the north strip, and leave the net too.
set lockups {}
foreach iterm [$mux_net getITerms] {
  if {[regexp {^scan_lockup_(\d+)$} [[$iterm getInst] getName] -> chain]} {
    dict lappend lockups [lindex $lanes [expr {$chain / 2}]] $iterm
  }
}
dict for {lane pins} $lockups {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# The tree builder spread the SRAMs' clocks over 270 ps on a macro tree of
# their own, so they leave the net too and get a branch for each group.
set sram_groups {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_(?:buffers\.u_)?(band\d|coef)} [$inst getName] -> group
    dict lappend sram_groups $group $iterm
  }
}
dict for {group pins} $sram_groups {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# register groups
# The top's registers lie in the spine and along the exchange channel. As one
# tree, the channel's east end came about 70 ps after the spine, so they are
# split into groups along the longer side of their box: at a gap of more than
# 20 um, else at the median while a group has more than 100 registers or is
# longer than 80 um. Each group gets a tree of its own below a tap at its
# centre.
proc mean_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc bisect {iterms limit} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lsort -integer -index 0 $sorted]
  set gap 0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  if {$gap <= [dbu 20.0]} {
    if {[llength $iterms] <= $limit && [lindex $sorted end 0] - [lindex $sorted 0 0] <= [dbu 80.0]} {
      return [list $iterms]
    }
    set cut [expr {[llength $sorted] / 2}]
  }
  set sorted [lmap entry $sorted {lindex $entry 1}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] [bisect [lrange $sorted $cut end] $limit]]
}

# The butterfly's input registers take groups of their own, which are clocked
# later than the rest (see the targets below).
set registers {}
set butterfly_registers {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match bfly_data* [[$iterm getInst] getName]]} {
    lappend butterfly_registers $iterm
  } else {
    lappend registers $iterm
  }
}
set taps {}
set butterfly_taps {}
foreach group [concat [bisect $registers 100] [bisect $butterfly_registers 100]] {
  set index [llength $taps]
  set tap_net [new_buffer core_tap_$index $clock_root_buffer $mux_net [mean_location $group]]
  move_loads $group $tap_net
  lappend taps [list [$block findInst core_tap_$index] $group]
  if {[string match bfly_data* [[[lindex $group 0] getInst] getName]]} {
    lappend butterfly_taps core_tap_$index
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap tap $taps {[[[lindex $tap 0] findITerm Y] getNet] getName}] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets

# the tree builder moves the mux to the middle of its sinks, so it goes back under the pin
place_at $mux $root_location

# one root buffer beside the mux for the trunk and the taps
set root_net [odb::dbNet_create $block core_clock_root]
$root_net setSigType CLOCK
set mux_load [new_buffer core_clock_mux_load BUFx4f_ASAP7_75t_SL $mux_net [offset $root_location -1.5 0]]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clock_root_buffer]
[$root_buffer findITerm A] connect $mux_load
[$root_buffer findITerm Y] connect $root_net
place_at $root_buffer [offset $root_location -3.5 0]

# a branch of evenly spaced buffers along a path of straight runs
proc branch {name net path stages} {
  set runs {}
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set run [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend runs [list $from $to $run]
    set length [expr {$length + $run}]
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    foreach run $runs {
      lassign $run from to run_length
      if {$along <= $run_length || $run eq [lindex $runs end]} {
        set share [expr {$run_length > 0 ? min(1.0, $along / double($run_length)) : 1.0}]
        set x [expr {int([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {int([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set along [expr {$along - $run_length}]
    }
    set net [new_buffer ${name}_$stage $::trunk_buffer $net [list $x $y]]
  }
  return $net
}

proc path_length {path} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return [um $length]
}

proc stage_count {path} {
  return [expr {max(1, int(ceil([path_length $path] / 60.0)))}]
}

# lane trunk
# The lane branches run along the north strip from the root to each lane's
# pin, with the same number of buffers on every branch. Each branch starts
# 4 um from the root on its own side.
set stages 1
foreach lane $lanes {
  set stages [expr {max($stages, [stage_count [list $root_location [center_of [[[$block findInst $lane] findITerm core_clk] getBBox]]]])}]
}
foreach lane $lanes {
  set pin [[$block findInst $lane] findITerm core_clk]
  set pin_location [center_of [$pin getBBox]]
  set side [expr {[lindex $pin_location 0] < $port_x ? -1 : 1}]
  set start_location [offset $root_location [expr {$side * 4.0}] 0]
  set start [new_buffer core_trunk_${lane}_start $trunk_buffer $root_net $start_location]
  set path [list $start_location [list [lindex $pin_location 0] [lindex $start_location 1]] $pin_location]
  $pin connect [branch core_trunk_$lane $start $path $stages]

  # the lockup latches' buffer hangs on the stage of the branch nearest to them
  if {[dict exists $lockups $lane]} {
    set pins [dict get $lockups $lane]
    set latch_location [[[lindex $pins 0] getInst] getLocation]
    set nearest ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set inst [$block findInst core_trunk_${lane}_$stage]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $latch_location 0]) + abs($y - [lindex $latch_location 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set tap [[[lindex $nearest 1] findITerm Y] getNet]
    move_loads $pins [new_buffer core_lockup_$lane $lockup_buffer $tap [offset $latch_location 1.0 0]]
  }
}
puts "clock: lane trunk of $stages buffers a branch"

# register and SRAM branches
# The taps and SRAM groups hang on branches from one register root at the top
# of the spine, the taps behind a feed buffer, each branch along the spine and
# then across. A band's branch runs along the exchange channel above the PLL
# keep-out and ends on free rows north of its group, the tables' branch west
# of them.
set spine_x [expr {([[[$block findInst u_lane1] getBBox] xMax] + [[[$block findInst u_coef.u_table0.u_macro] getBBox] xMin]) / 2}]
set register_location [list $spine_x [lindex $root_location 1]]
set register_net [new_buffer core_register_root $trunk_buffer $root_net $register_location]
set feed_net [new_buffer core_register_feed $trunk_buffer $register_net [offset $register_location 1.5 0]]
set feed [$block findInst core_register_feed]
foreach tap $taps {
  lassign $tap inst group
  set tap_location [$inst getLocation]
  set path [list $register_location [list $spine_x [lindex $tap_location 1]] $tap_location]
  set input [$inst findITerm A]
  $input disconnect
  $input connect [branch core_register_[string range [$inst getName] 5 end] $feed_net $path [stage_count $path]]
}

set channel_y [expr {[[[$block findInst u_lane1] getBBox] yMin] - [dbu 4.0]}]
set sram_ends {}
dict for {group pins} $sram_groups {
  set center [mean_location $pins]
  set top 0
  set west ""
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set top [expr {max($top, [$box yMax])}]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  }
  set path [list $register_location]
  # The tables' branch ends 6 um clear of their halo. At 1 um, its last
  # buffer and ten delay cells sat on the rails' last 5 um past the vias to the
  # straps, and VSS dropped 11.3 mV there, over the 1.5% limit.
  if {$group eq "coef"} {
    set end [list [expr {$west - [dbu [expr {$macro_halo + 6.0}]]}] [lindex $center 1]]
    lappend path [list $spine_x [lindex $end 1]] $end
  } else {
    set end [list [lindex $center 0] [expr {$top + [dbu [expr {$macro_halo + 1.0}]]}]]
    lappend path [list $spine_x $channel_y] [list [lindex $end 0] $channel_y] $end
  }
  set net [branch core_sram_$group $register_net $path [stage_count $path]]
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set sram_ends $group [$block findInst core_sram_${group}_[stage_count $path]]
}

# latest rising-edge arrival of the clock at a pin, after a timing update
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
  }
  $paths finish
  return $latest
}

proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
}

proc median {times} {
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

proc group_arrivals {group} {
  return [lmap iterm $group {arrival [dict get $::register_pins [[$iterm getInst] getName]]}]
}

proc group_median {group} {
  return [median [group_arrivals $group]]
}

# Delay cells go between a net and some of its loads, at one spot, until a
# measure (a script) is no earlier than a time.
proc hold_back {name loads location measure earliest} {
  set padding 0
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set time [uplevel #0 $measure]
    if {$time >= $earliest} {
      return [list $time $padding]
    }
    if {$padding >= 24} {
      error "clock: $name is still [expr {$earliest - $time}] ps early after $padding delay cells"
    }
    incr padding
    move_loads $loads [new_buffer ${name}_$padding $::delay_buffer [[lindex $loads 0] getNet] $location]
  }
}

# The lane's register window at its clock pin, from the slow view: the
# earliest (min_clock_tree_path) and the latest (max_clock_tree_path) register.
proc lane_latency {kind} {
  set file [open $::lane_views/brc_lane_SS.lib]
  set text [read $file]
  close $file
  set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> latency]} {
    error "clock: no ${kind}_clock_tree_path for core_clk in the lane view"
  }
  return $latency
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}

# the nearer lanes are padded to the farther ones
set lane_pins 0
foreach lane $lanes {
  set lane_pins [expr {max($lane_pins, [arrival [get_pins $lane/core_clk]])}]
}
foreach lane $lanes {
  set start [$block findInst core_trunk_${lane}_start]
  lassign [hold_back core_trunk_${lane}_pad [list [$start findITerm A]] [$start getLocation] \
    [list arrival [get_pins $lane/core_clk]] [expr {$lane_pins - 12.0}]] latest padding
  puts [format "clock: %s pin at %.1f ps after %d delay cells" $lane $latest $padding]
}

# In shift mode the lanes' registers take scan_clk through the lanes' own
# scan_clk pins, while their views give the core_clk pins' arcs, which the
# top's scan_clk reaches through the mux and the trunk. Each lane's scan_clk
# pin is held back to its core_clk pin's shift-mode arrival, less 5 ps. Fed
# straight from the port, the lanes launched 32 ps before their views and
# missed hold into the band buffer SRAMs by 21.8 ps at FF (flat timing).
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $clock ^ (clock*" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  return $latest
}

create_clock -name scan_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
estimate_parasitics -placement
sta::worst_slack_cmd max
set shift_offset [expr {[clock_arrival [get_pins u_clock_mux.u_mux/B1] scan_balance] - \
  [clock_arrival [get_pins u_clock_mux.u_mux/A1] core_clk]}]
foreach lane $lanes {
  set inst [$block findInst $lane]
  set pin [$inst findITerm scan_clk]
  lassign [center_of [$pin getBBox]] x y
  set box [$inst getBBox]
  set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $sides [tcl::mathfunc::min {*}$sides]]
  set location [lindex [list [list [expr {[$box xMin] - [dbu 2.0]}] $y] [list [expr {[$box xMax] + [dbu 2.0]}] $y] \
    [list $x [expr {[$box yMin] - [dbu 2.0]}]] [list $x [expr {[$box yMax] + [dbu 2.0]}]]] $side]
  set shift_arrival [expr {[clock_arrival [get_pins $lane/core_clk] core_clk] + $shift_offset}]
  lassign [hold_back scan_${lane}_pad [list $pin] $location [list clock_arrival [get_pins $lane/scan_clk] scan_balance] \
    [expr {$shift_arrival - 5.0}]] latest padding
  # the repair keeps off the delay chain; the cells themselves stay free, since
  # a dont-touch load stops the repair from buffering the net ahead of it
  for {set index 1} {$index <= $padding} {incr index} {
    [[[$block findInst scan_${lane}_pad_$index] findITerm Y] getNet] setDoNotTouch 1
  }
  puts [format "clock: %s scan_clk pin at %.1f ps, core_clk pin at %.1f ps in shift mode, after %d delay cells" \
    $lane $latest $shift_arrival $padding]
}
delete_clock [get_clocks scan_balance]
if {[llength [all_clocks]] != 5} {
  error "clock: [llength [all_clocks]] clocks after the scan_clk balance, 5 expected"
}

# The registers are held back until each group's median is within 12 ps of
# a target: first all of them, ahead of the feed buffer, until the latest
# group gets there, then each other group at its tap. The top's longest
# paths run from the lanes' corr_data through the butterfly, so the target
# lies 20 ps after the lanes' latest register: at that register they missed
# by 39 ps after the tree, 20 ps later by 28 ps. The butterfly's registers
# keep groups of their own, with butterfly_skew as their extra delay. It is 0
# since the butterfly's gates are mapped apart (flow/brc/synth.tcl); the 50 ps
# tried before met the butterfly's setup but spread the chip's core_clk
# arrivals over 127 ps against the 100 ps skew limit.
set lane_earliest [lane_latency min]
set lane_latest [lane_latency max]
set target [expr {$lane_pins + $lane_latest + 20.0}]
set butterfly_skew 0.0
puts [format "clock: lane pins %.1f ps, lane registers %.1f to %.1f ps, top register target %.1f ps" \
  $lane_pins [expr {$lane_pins + $lane_earliest}] [expr {$lane_pins + $lane_latest}] $target]
set latest_group {tcl::mathfunc::max {*}[lmap tap $::taps {group_median [lindex $tap 1]}]}
lassign [hold_back core_register_delay [list [$feed findITerm A]] $register_location $latest_group [expr {$target - 12.0}]] latest padding
puts [format "clock: latest register group at %.1f ps after %d delay cells" $latest $padding]
foreach tap $taps {
  lassign $tap inst group
  set group_target [expr {[$inst getName] in $butterfly_taps ? $target + $butterfly_skew : $target}]
  lassign [hold_back [$inst getName]_pad [list [$inst findITerm A]] [$inst getLocation] \
    [list group_median $group] [expr {$group_target - 12.0}]] latest padding
  puts [format "clock: %s, %d registers, median %.1f ps after %d delay cells" [$inst getName] [llength $group] $latest $padding]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_times [concat {*}[lmap tap $taps {group_arrivals [lindex $tap 1]}]]
set register_median [median $register_times]
puts [format "clock: top registers %.1f to %.1f ps, median %.1f ps" \
  [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $register_median]

# The SRAMs are held back by delay cells ahead of the last buffer of their
# branch until they are no earlier than 20 ps before the registers' median.
dict for {group pins} $sram_groups {
  set last [dict get $sram_ends $group]
  set sram_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/clk}]
  lassign [hold_back core_sram_${group}_pad [list [$last findITerm A]] [$last getLocation] [list latest $sram_pins] \
    [expr {$register_median - 20.0}]] latest padding
  puts [format "clock: %s SRAMs at %.1f ps after %d delay cells" $group $latest $padding]
}
