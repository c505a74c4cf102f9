proc report_file {stage what} {
  return $::build/reports/${stage}_$what.txt
}

proc report_design_size {stage} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 logic 0 flops 0 slvt 0 taps 0]
  set area 0.0
  set logic_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match *DFF* $name] || [string match SDF* $name]} {
      dict incr counts flops
    }
    if {![regexp {^(BUF|TIE|HB)} $name]} {
      dict incr counts logic
      set logic_area [expr {$logic_area + $cell_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list \
    "stage $stage" \
    [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "cells %d, area %.1f um2" [dict get $counts cells] $area] \
    [format "cells without buffers and ties %d, area %.1f um2" [dict get $counts logic] $logic_area] \
    [format "flops %d" [dict get $counts flops]] \
    [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
    [format "utilization %.1f%%, %.1f%% with %d taps" [expr {100.0 * $area / $core_area}] [expr {100.0 * ($area + $tap_area) / $core_area}] [dict get $counts taps]]]
  set file [open [report_file $stage size] w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

proc report_stage_timing {stage} {
  set file [report_file $stage timing]
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 40 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}

# standard cells and taps over the core area, fill and decap left out
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# The placement density follows the floorplan where a margin is given, so
# that the cells spread over the whole core rather than piling up in its middle.
proc placement_density {} {
  if {[info exists ::place_density_margin]} {
    set density [expr {[core_utilization] + $::place_density_margin}]
    puts [format "placement density %.3f" $density]
    return $density
  }
  return $::place_density
}
