# The top's own steps after global placement (sourced by flow/common/gplace.tcl).

# Each chain's first top flop is linked to its lockup latch once global
# placement has placed it by its logic (flow/brc/floorplan.tcl).
proc link_scan_heads {} {
  set block [ord::get_db_block]
  set linked 0
  foreach net [$block getNets] {
    if {![regexp {^scan_head_(\d+)$} [$net getName] -> chain]} {
      continue
    }
    set latch_output [$block findNet scan_lockup_${chain}_q]
    set loads [$net getITerms]
    if {$latch_output eq "NULL" || [llength $loads] != 1} {
      error "brc: scan_head_$chain has [llength $loads] loads, or no latch output to link"
    }
    set shift_in [lindex $loads 0]
    $shift_in disconnect
    $shift_in connect $latch_output
    odb::dbNet_destroy $net
    incr linked
  }
  if {$linked != 8} {
    error "brc: $linked of 8 scan chain heads linked"
  }
  puts "brc: 8 scan chain heads linked to their lockup latches"
}

# Each ADC data and frame input's port buffer, and any buffer that timing-driven
# placement put after it, stands in the row under the lane pin that it drives,
# so that the long part of every band's run is the port's own wire, which runs
# beside the band's fclk, and each buffer drives the same short wire into its
# lane. Left to the placer, band 1's buffers lay between 9 and 36 um up its
# 75 um run, and the data arrivals at its capture flops spread 30.2 ps at SS
# against 30 (runs/capture_report.rst); with the buffers at the ports the
# spread rose to 33.8 ps (runs/top_fourth_pass.rst). The placement stage's
# legalisation moves them to the nearest free site.
proc place_adc_buffers {} {
  set block [ord::get_db_block]
  set placed 0
  set ports 0
  foreach port [$block getBTerms] {
    if {![regexp {^adc\d_(data\[\d+\]|frame)$} [$port getName]]} {
      continue
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      error "brc: [$port getName] has [llength $loads] loads, not its port buffer alone"
    }
    # the port buffer and any buffers that timing-driven placement put after it
    set chain {}
    set load [lindex $loads 0]
    while {![[[$load getInst] getMaster] isBlock]} {
      set buffer [$load getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "brc: [$port getName] reaches [$buffer getName], not a buffer"
      }
      lappend chain $buffer
      set next {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        error "brc: [$buffer getName] on the run of [$port getName] has [llength $next] loads"
      }
      set load [lindex $next 0]
    }
    set box [$load getBBox]
    set row [row_under [$box yMin]]
    foreach buffer $chain {
      set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x [[$row getBBox] yMin]
      $buffer setPlacementStatus PLACED
      incr placed
    }
    incr ports
  }
  if {$ports != 84} {
    error "brc: buffers of $ports of 84 ADC ports placed"
  }
  puts "brc: $placed buffers of the 84 ADC ports placed under their lane pins"
}

# the highest row that ends at or below y
proc row_under {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $y && ($best eq "" || $top > [[$best getBBox] yMax])} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "brc: no row under y $y"
  }
  return $best
}

# Synthesis ties every constant input to one TIEHI and one TIELO cell, whose
# nets then ran across the die: the lanes' lane_index pins read up to 1 ns of
# slew. Each load takes a tie cell of its own beside it.
proc split_ties {} {
  foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
    repair_tie_fanout -separation 0.5 [kit_cell $cell [lindex $::flavours 0]]/$pin
  }
}

proc after_global_placement {} {
  link_scan_heads
  place_adc_buffers
  split_ties
}
