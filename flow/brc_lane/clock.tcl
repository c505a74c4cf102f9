# The clock muxes drive the tree roots, so they take the strongest AO22
foreach mux {u_core_clock_mux.u_mux u_adc_clock_mux.u_mux} {
  replace_cell $mux AO22x2_ASAP7_75t_SL
}

# The elastic buffer's 64 row clock gates drive 42 flops each, one for every
# bit of the word. The placer keeps the flops of one bit together, beside the
# write word and the read multiplexer, so every row spans the whole buffer and
# all 64 rows share one centroid. Built from one gate a row, the tree moved the
# 64 gates there and put their 64 root buffers beside them with the fclk
# tree's first branch, and global route overflowed by up to 397 tracks over
# them (runs/release_1_3.rst). Each row gate is therefore cloned ahead of the
# tree, with the same enable, test enable and clock, one gate for each group
# of the row's flops, placed at the group's centroid. A row is halved along
# the longer side of its box until each group has at most 16 flops and a
# half-perimeter of at most 40 um. The clones drive their flops without a tree
# of their own: built below each clone, the trees added a root and two leaves
# to each, 765 BUFx12 and 1.2 points of the lane's utilization. Clones are
# ICGx5, SLVT above 8 flops, which keeps the flops' clock slew near 40 ps at
# TT. Split by quadrant, up to 31 flops over 38 um read 92.5 ps.
proc group_span {members} {
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc halve_group {members} {
  lassign [group_span $members] width height
  if {[llength $members] <= 16 && $width + $height <= [ord::microns_to_dbu 40.0]} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [halve_group [lrange $sorted 0 [expr {$cut - 1}]]] [halve_group [lrange $sorted $cut end]]]
}

proc split_row_gates {} {
  set block [ord::get_db_block]
  set rows {}
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_elastic_buffer\.g_row\\?\[(\d+)\\?\]\.stored\\?\[\d+\\?\]_reg$} [$inst getName] -> row]} {
      set box [$inst getBBox]
      dict lappend rows $row [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr count
    }
  }
  if {[dict size $rows] != 64 || $count != 64 * 42} {
    error "clock: [dict size $rows] rows and $count row flops found, 64 and [expr {64 * 42}] expected"
  }
  set gates 0
  set latches 0
  dict for {row flops} $rows {
    set gate [$block findInst "u_elastic_buffer.g_row\\\[$row\\\].u_row_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "clock: no clock gate for row $row"
    }
    # The scan stitch hangs each lockup latch that follows a row on the row's
    # gate, at the next branch's first flop, 10 to 20 um from the row. Left on
    # the first group's clone, one read 59.32 ps of clock slew at TT against
    # the limit of 60 in the third layout's sign-off, so each latch joins the
    # groups as a member and is clocked by the clone nearest to it.
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [regexp {^u_elastic_buffer\.g_row} [$inst getName]]} {
        continue
      }
      if {![string match DLL* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] on row $row's gate is no lockup latch's clock"
      }
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr latches
    }
    set index 0
    foreach members [halve_group $flops] {
      if {$index == 0} {
        set clone $gate
      } else {
        set name "u_elastic_buffer.g_row\\\[$row\\\].u_row_gate.u_icg_$index"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        set net [odb::dbNet_create $block "u_elastic_buffer.g_row\\\[$row\\\].row_clk_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $members {
          set pin [[lindex $member 0] findITerm CLK]
          $pin disconnect
          $pin connect $net
        }
      }
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set size [llength $members]
      $clone setLocation [expr {$x / $size}] [expr {$y / $size}]
      $clone setPlacementStatus PLACED
      set master [expr {$size > 8 ? "ICGx5_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_R"}]
      $clone swapMaster [[ord::get_db] findMaster $master]
      lappend ::row_clock_nets [[$clone findITerm GCLK] getNet]
      incr gates
      incr index
    }
  }
  puts "clock: $gates row clock gates for 64 rows, $latches lockup latches among their loads"
}
# In shift mode the fclk tree runs on scan_clk as well, and the elastic
# buffer's rows launched into the framer's queue about 58 ps before the core
# tree clocked it: hold missed by 1.3 ps at FF after the ECO, with every cell
# on those paths already at the slowest flavour. Three delay cells ahead of
# the adc clock mux's scan_clk input move the whole fclk side later in shift
# mode alone, since in functional mode the mux passes fclk.
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set block [ord::get_db_block]
set adc_mux [$block findInst u_adc_clock_mux.u_mux]
set scan_input ""
foreach iterm [$adc_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq "scan_clk"} {
    set scan_input $iterm
  }
}
if {$scan_input eq ""} {
  error "clock: no scan_clk input found on the adc clock mux"
}
set shift_delays {}
for {set index 1} {$index <= 3} {incr index} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] adc_scan_delay_$index]
  set net [odb::dbNet_create $block adc_scan_delay_${index}_y]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$scan_input getNet]
  [$delay findITerm Y] connect $net
  $scan_input disconnect
  $scan_input connect $net
  $delay setLocation {*}[$adc_mux getLocation]
  $delay setPlacementStatus PLACED
  lappend shift_delays $delay
}
# the repair keeps off the delay chain; the cells themselves stay free, since
# a dont-touch load stops the repair from buffering the net ahead of it
foreach delay $shift_delays {
  [[$delay findITerm Y] getNet] setDoNotTouch 1
}

set row_clock_nets {}
split_row_gates
detailed_placement
# the tree builder leaves the gated row nets as they are
set_cts_config -skip_nets [join [lmap net $row_clock_nets {$net getName}] " "]

# SLVT buffers, to bring the insertion delay toward 300 ps; no dummy loads,
# which held 85 um2 and left the latency range as it was (152.7 to 322.1 ps
# with them, 150.9 to 320.5 ps without, runs/lane_utilization_attempt2.rst)
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The receiver's capture flops get a branch of their own at the root of the
# adc clock, one buffer from the mux, so that their insertion stays within the
# fclk budget and their spread within the capture window. The later arrival
# at the rest of the fclk domain only adds setup margin to their paths, and
# hold repair pads the few links that leave them.
set block [ord::get_db_block]
set adc_root [[[$block findInst u_adc_clock_mux.u_mux] findITerm Y] getNet]
set capture_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_adc_rx\.(rise|fall)_capture\\?\[\d+\\?\]_reg$} [$inst getName]]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 42} {
  error "clock: [llength $capture_flops] capture flops found, 42 expected"
}

set capture_net [odb::dbNet_create $block adc_capture_clock]
$capture_net setSigType CLOCK
set capture_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] adc_capture_clock_buffer]
[$capture_buffer findITerm A] connect $adc_root
[$capture_buffer findITerm Y] connect $capture_net

set old_leaves {}
set x 0
set y 0
foreach inst $capture_flops {
  set pin [$inst findITerm CLK]
  lappend old_leaves [$pin getNet]
  $pin disconnect
  $pin connect $capture_net
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
$capture_buffer setLocation [expr {$x / 42}] [expr {$y / 42}]
$capture_buffer setPlacementStatus PLACED

# leaf buffers left without a load go, with their nets
foreach net [lsort -unique $old_leaves] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "clock: [llength $capture_flops] capture flops on adc_capture_clock"
