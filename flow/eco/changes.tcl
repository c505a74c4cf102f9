source flow/common/open.tcl

# the ECO's new cells and rerouted wires, as boxes in the lane's coordinates (um)
read_db $build/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $build/reports/eco_changes.tsv w]

proc emit {kind name box} {
  global out units
  puts $out [join [list $kind $name \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] \t]
}

set channel [open $::env(RELEASE_DIR)/6_final.def]
set release [dict create]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s+- (\S+) } $line -> name]} {
    dict set release $name 1
  }
}
close $channel

set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set def_name [string map {[ \\[ ] \\]} $name]
  if {![dict exists $release $name] && ![dict exists $release $def_name] && ![[$inst getMaster] isFiller]} {
    emit cell $name [$inst getBBox]
    incr cells
  }
}

set channel [open $build/eco_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco changes: net $name has no wire"
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      emit wire $name $box
      incr shapes
    }
  }
}
close $out
puts "eco changes: $cells new cells, [llength $names] nets in $shapes shapes"
