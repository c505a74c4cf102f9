source flow/common/open.tcl

# A scratch session from the DEF, since the router started on the odb routes
# the whole block again. Every net that keeps its wiring is made special, with
# its shapes as special wires, so that the router takes it as fixed metal and
# routes only the changed nets.
read_lefs
read_def $build/5_eco_place.def

set block [ord::get_db_block]
set changed [dict create]
set channel [open $build/eco_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring ($shapes shapes), [dict size $changed] to route"

# markers of earlier rounds on rerouted nets, each kept clear with its surroundings
if {[file exists $build/eco_blocks.txt]} {
  set channel [open $build/eco_blocks.txt]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set margin 0.04
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
      [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]
    puts "eco route: blockage on $layer at $x1 $y1"
  }
  close $channel
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -congestion_iterations 30 -allow_congestion
detailed_route -output_drc [report_file 5_eco_route drc] -verbose 1

write_def $build/5_eco_route_scratch.def
