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
# them (runs/release_1_3.rst). Each row gate is therefore cloned, one gate for
# the row's flops in each quadrant of the buffer, with the same enable, test
# enable and clock, and placed at their centroid. The clones drive their 3 to
# 20 flops without a tree of their own: built below each clone, the trees
# added a root and two leaves to each, 765 BUFx12 and 1.2 points of the lane's
# utilization. To keep the flops' clock slew under 60 ps at TT, clones of 12
# flops or more are SLVT ICGx5 and the rest RVT ICGx5. As ICGx3, up to 20
# flops read 81.7 ps on the routed lane, and ICGx8DC, which met the slew too,
# would have taken the lane over its 58% utilization.
proc split_row_gates {} {
  set block [ord::get_db_block]
  set rows {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_elastic_buffer\.g_row\\?\[(\d+)\\?\]\.stored\\?\[\d+\\?\]_reg$} [$inst getName] -> row]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend rows $row [list $inst $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[dict size $rows] != 64 || [llength $xs] != 64 * 42} {
    error "clock: [dict size $rows] rows and [llength $xs] row flops found, 64 and [expr {64 * 42}] expected"
  }
  set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set gates 0
  dict for {row flops} $rows {
    set quadrants {}
    foreach flop $flops {
      lassign $flop inst x y
      dict lappend quadrants [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $flop
    }
    set gate [$block findInst "u_elastic_buffer.g_row\\\[$row\\\].u_row_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "clock: no clock gate for row $row"
    }
    set first 1
    foreach quadrant [lsort -integer [dict keys $quadrants]] {
      set members [dict get $quadrants $quadrant]
      if {$first} {
        set clone $gate
        set first 0
      } else {
        set name "u_elastic_buffer.g_row\\\[$row\\\].u_row_gate.u_icg_q$quadrant"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        set net [odb::dbNet_create $block "u_elastic_buffer.g_row\\\[$row\\\].row_clk_q$quadrant"]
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
      set count [llength $members]
      $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
      $clone setPlacementStatus PLACED
      set master [expr {$count >= 12 ? "ICGx5_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_R"}]
      $clone swapMaster [[ord::get_db] findMaster $master]
      lappend ::row_clock_nets [[$clone findITerm GCLK] getNet]
      incr gates
    }
  }
  puts "clock: $gates row clock gates for 64 rows"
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
