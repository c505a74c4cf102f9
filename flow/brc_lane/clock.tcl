# The clock muxes drive the tree roots, so they take the strongest AO22
foreach mux {u_core_clock_mux.u_mux u_adc_clock_mux.u_mux} {
  replace_cell $mux AO22x2_ASAP7_75t_SL
}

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
