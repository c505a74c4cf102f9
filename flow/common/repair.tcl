# scan_en is constant in every mode, which hides its net from repair, so it is freed for the electrical repair alone
# electrical_dont_use, where a level sets it, bars cells (the largest buffers)
# from this repair alone; the setup repair may use them again.
# slew_margin, where a level sets it, is the share of every slew limit (in %)
# that this repair keeps free for the change from its estimated wires to the
# routed ones.
# max_fanout, where a level sets it, caps the loads of every net that this
# repair buffers. max_wire_length (um), where a level sets it, is the longest
# wire that this repair leaves between a driver and a load.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
  if {[info exists ::electrical_dont_use]} {
    set_dont_use $::electrical_dont_use
  }
  set margin_args {}
  if {[info exists ::slew_margin]} {
    lappend margin_args -slew_margin $::slew_margin
  }
  if {[info exists ::max_wire_length]} {
    lappend margin_args -max_wire_length $::max_wire_length
  }
  repair_design {*}$margin_args
  if {[info exists ::electrical_dont_use]} {
    unset_dont_use $::electrical_dont_use
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Setup repair can string dozens of single-load buffers in a row on one path
# and then give up on it. Such chains of four or more are taken out before the
# next repair, which then sizes the path instead.
proc remove_buffer_chains {} {
  set next {}
  set followed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set followed [[lindex $loads 0] getName] 1
    }
  }
  set chained {}
  dict for {head -} $next {
    if {[dict exists $followed $head]} {
      continue
    }
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= 4} {
      lappend chained {*}$run
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  puts "repair: [llength $chained] chained buffers removed"
}

# The functional constraints cut the scan inputs' hold, since scan_en is 0 in
# that mode. In shift mode they carry each chain's first bit with a hold budget
# of 0 from the mean clock arrival, so a chain head on a late branch of the tree
# misses hold there (the second pass's lane: -32 ps at scan_in[1]). While hold is
# repaired, they are timed as shift mode times them, and cut again after.
proc time_scan_inputs {} {
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  if {[llength $scan_inputs] == 0} {
    return
  }
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
  # In shift mode the write side's registers also run on scan_clk, through the
  # adc clock mux and the delay cells ahead of it, and a chain that begins on
  # them takes its first bit much later after the mean arrival than fclk's
  # functional tree shows. The functional constraints make that path a
  # core_clk to fclk crossing without hold, so timed from core_clk alone it
  # got no repair: scan_in[0] missed hold by 51.97 ps at SS in the third
  # layout's sign-off (runs/release_1_3.rst). Where a level sets
  # scan_fclk_lead (ps), the scan inputs are timed from fclk's mean arrival as
  # well, that much earlier. Paths from them into the core_clk domain are
  # crossings on this reference and keep their hold cut.
  if {[info exists ::scan_fclk_lead] && [llength [get_clocks -quiet fclk]] > 0} {
    set_input_delay {*}[at_mean_arrival fclk] -min [expr {-$::scan_fclk_lead}] -add_delay $scan_inputs
  }
}

proc cut_scan_inputs {} {
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  if {[llength $scan_inputs] > 0} {
    set_false_path -hold -from $scan_inputs
  }
}

# Hold is repaired with scan_en free as well, so that the shift links between
# flops on different branches of one tree get their delay cells. scan_en itself
# is constant in every signed-off mode, so its own hold is left out.
proc repair_hold {} {
  set_false_path -hold -from [get_ports scan_en]
  unset_case_analysis [get_ports scan_en]
  time_scan_inputs
  repair_timing -hold -hold_margin $::hold_margin
  cut_scan_inputs
  set_case_analysis 0 [get_ports scan_en]
}

# downsize_cells, where a level sets it, pairs masters with a smaller cell of
# the same function and pins, barred from the repairs by dont_use. An instance
# takes the smaller cell where its output has more than downsize_slack ps of
# setup slack, and goes back where the swap leaves it under half of that or
# drives its net beyond downsize_slew ps, because cells swapped side by side on
# one path each add their own delay. The smaller cell keeps the left edge, so
# the placement stays legal.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return 1e30
  }
  return $value
}

proc downsize_by_slack {} {
  if {![info exists ::downsize_cells]} {
    return
  }
  set db [ord::get_db]
  set swapped {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]} {
      continue
    }
    if {![dict exists $::downsize_cells $base]} {
      continue
    }
    set pin [output_pin $inst]
    if {$pin eq "" || [pin_figure $pin slack_max] <= $::downsize_slack} {
      continue
    }
    set smaller [$db findMaster [kit_cell [dict get $::downsize_cells $base] $flavour]]
    lappend swapped [list $inst $master $smaller]
  }
  foreach swap $swapped {
    lassign $swap inst master smaller
    replace_cell [$inst getName] [$smaller getName]
  }
  estimate_parasitics -placement

  set kept 0
  foreach swap $swapped {
    lassign $swap inst master smaller
    set pin [output_pin $inst]
    if {[pin_figure $pin slack_max] < $::downsize_slack / 2.0 || [pin_figure $pin slew_max] > $::downsize_slew} {
      replace_cell [$inst getName] [$master getName]
      continue
    }
    incr kept
    set area [expr {$area + ([$master getWidth] - [$smaller getWidth]) * [$master getHeight]}]
  }
  estimate_parasitics -placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "downsize: %d of %d cells kept, %.1f um2 saved" $kept [llength $swapped] [expr {$area / ($dbu * $dbu)}]]
}
