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

# Each ADC data and frame input's port buffer stands in the first row over its
# pin, so that every lane of a band has the same short wire from the pin and
# the buffer drives the rest. Left to the placer, band 1's buffers lay between
# 9 and 36 um up the 75 um run to its lane, and the spread of data arrivals
# at the capture flops reached 30.2 ps at SS against 30 (runs/capture_report.rst).
# The placement stage's legalisation moves them to the nearest free site.
proc place_adc_buffers {} {
  set block [ord::get_db_block]
  set first_row ""
  foreach row [$block getRows] {
    if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
      set first_row $row
    }
  }
  set row_y [[$first_row getBBox] yMin]
  set placed 0
  foreach port [$block getBTerms] {
    if {![regexp {^adc\d_(data\[\d+\]|frame)$} [$port getName]]} {
      continue
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      error "brc: [$port getName] has [llength $loads] loads, not its port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "brc: [$port getName] drives [$buffer getName], not a port buffer"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
    $buffer setOrient [$first_row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    incr placed
  }
  if {$placed != 84} {
    error "brc: $placed of 84 ADC port buffers placed"
  }
  puts "brc: 84 ADC port buffers placed over their pins"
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
