if {[string match *.def $::env(DB)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# row cells by kind, macros by place
set counts [dict create cells 0 taps 0 slvt 0 fill 0]
set areas [dict create cells 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts "survey: block [$inst getName] $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  if {![string match CORE* $type]} {
    puts "survey: other [$inst getName] $name $type"
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  set kind [expr {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name] ? "taps" : "cells"}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {$kind eq "cells" && [string match *_SL $name]} {
    dict incr counts slvt
  }
}

set core [$block getCoreArea]
puts "survey: core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts "survey: cells [dict get $counts cells] [format %.3f [dict get $areas cells]]"
puts "survey: taps [dict get $counts taps] [format %.3f [dict get $areas taps]]"
puts "survey: slvt [dict get $counts slvt]"
puts "survey: fill [dict get $counts fill]"
puts "survey: done"
