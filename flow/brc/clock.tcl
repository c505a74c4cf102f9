set block [ord::get_db_block]
set db [ord::get_db]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L

proc um {value} { return [ord::dbu_to_microns $value] }

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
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

# The clock mux sits under the core_clk pin and drives only a root buffer, so
# that the clock leaves the mux with a sharp edge.
set mux [$block findInst u_clock_mux.u_mux]
replace_cell [$mux getName] AO22x2_ASAP7_75t_SL
lassign [center_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y
set root_location [list $port_x [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]]
place_at $mux $root_location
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
# their own instead, and the register tree, with the SRAMs on it, is delayed
# by the lanes' internal latency, so that top and lane registers see one clock.
foreach lane $lanes {
  [[$block findInst $lane] findITerm core_clk] disconnect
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

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [$mux_net getName] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# one root buffer beside the mux for the trunk and the tree
set root_net [odb::dbNet_create $block core_clock_root]
$root_net setSigType CLOCK
set tree_loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set mux_load [new_buffer core_clock_mux_load BUFx4f_ASAP7_75t_SL $mux_net $root_location]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clock_root_buffer]
[$root_buffer findITerm A] connect $mux_load
[$root_buffer findITerm Y] connect $root_net
place_at $root_buffer $root_location

# a branch of evenly spaced buffers from the root, along x first or y first
proc branch {name net from to stages x_first} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set dx [expr {abs($to_x - $from_x)}]
  set dy [expr {abs($to_y - $from_y)}]
  set sx [expr {$to_x > $from_x ? 1 : -1}]
  set sy [expr {$to_y > $from_y ? 1 : -1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {($dx + $dy) * $stage / double($stages)}]
    if {$x_first} {
      set x [expr {$from_x + $sx * min($along, $dx)}]
      set y [expr {$from_y + $sy * max(0, $along - $dx)}]
    } else {
      set x [expr {$from_x + $sx * max(0, $along - $dy)}]
      set y [expr {$from_y + $sy * min($along, $dy)}]
    }
    set net [new_buffer ${name}_$stage $::trunk_buffer $net [list [expr {int($x)}] [expr {int($y)}]]]
  }
  return $net
}

proc stage_count {from to} {
  set length [um [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
  return [expr {max(1, int(ceil($length / 60.0)))}]
}

# The lane branches run along the north strip from the root to each lane's
# pin, with the same number of buffers on every branch.
set stages 1
foreach lane $lanes {
  set stages [expr {max($stages, [stage_count $root_location [center_of [[[$block findInst $lane] findITerm core_clk] getBBox]]])}]
}
foreach lane $lanes {
  set pin [[$block findInst $lane] findITerm core_clk]
  set start [new_buffer core_trunk_${lane}_start $trunk_buffer $root_net $root_location]
  $pin connect [branch core_trunk_$lane $start $root_location [center_of [$pin getBBox]] $stages 1]
}
puts "clock: lane trunk of $stages buffers a branch"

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

# delay cells ahead of a branch's first buffer until its latest pin is no earlier than a time
proc pad_branch {name source pins earliest} {
  set block [ord::get_db_block]
  set first [[$block findInst ${name}_start] findITerm A]
  set padding 0
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latest 0
    foreach pin $pins {
      set latest [expr {max($latest, [arrival $pin])}]
    }
    if {$latest >= $earliest} {
      return [list $latest $padding]
    }
    if {$padding >= 24} {
      error "clock: $name is still [expr {$earliest - $latest}] ps early after $padding delay cells"
    }
    incr padding
    set source [new_buffer ${name}_pad_$padding $::delay_buffer $source [[$first getInst] getLocation]]
    $first disconnect
    $first connect $source
  }
}

# internal latency of the lane's clock tree, from the slow view
proc lane_internal_latency {} {
  set file [open $::lane_views/brc_lane_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "clock: no max_clock_tree_path for core_clk in the lane view"
  }
  return $latency
}

proc register_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend times [arrival $pin]
    }
  }
  return [lsort -real $times]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set lane_pins 0
foreach lane $lanes {
  set lane_pins [expr {max($lane_pins, [arrival [get_pins $lane/core_clk]])}]
}
set target [expr {$lane_pins + [lane_internal_latency]}]

# the nearer lanes are padded to the farther ones
foreach lane $lanes {
  lassign [pad_branch core_trunk_$lane $root_net [get_pins $lane/core_clk] [expr {$lane_pins - 12.0}]] latest padding
  puts [format "clock: %s pin at %.1f ps after %d delay cells" $lane $latest $padding]
}

# delay cells ahead of the register tree until its median register meets the lane registers
set delay_net $root_net
set delays 0
while 1 {
  set times [register_arrivals]
  set median [lindex $times [expr {[llength $times] / 2}]]
  puts [format "clock: lane pins %.1f ps, lane registers %.1f ps, top registers %.1f to %.1f ps (median %.1f) after %d delay cells" \
    $lane_pins $target [lindex $times 0] [lindex $times end] $median $delays]
  if {$median >= $target - 10.0} {
    break
  }
  if {$delays >= 24} {
    error "clock: the register tree is still [expr {$target - $median}] ps early after $delays delay cells"
  }
  incr delays
  set delay_net [new_buffer core_tree_delay_$delays $delay_buffer $delay_net $root_location]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  estimate_parasitics -placement
}

# The SRAM branches run from the root down the spine and along the south
# strip, each padded with delay cells at its start until its SRAMs are no
# earlier than 20 ps before the median register.
dict for {group pins} $sram_groups {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set start [new_buffer core_sram_${group}_start $trunk_buffer $root_net $root_location]
  set net [branch core_sram_$group $start $root_location $centre [stage_count $root_location $centre] 0]
  set sram_pins {}
  foreach iterm $pins {
    $iterm connect $net
    lappend sram_pins [get_pins [[$iterm getInst] getName]/clk]
  }
  lassign [pad_branch core_sram_$group $root_net $sram_pins [expr {$median - 20.0}]] latest padding
  puts [format "clock: %s SRAMs at %.1f ps after %d delay cells" $group $latest $padding]
}
