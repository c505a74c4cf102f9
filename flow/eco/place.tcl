source flow/common/open.tcl

load_libraries {SS FF}
read_db $::env(RELEASE_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints
source $build/eco_cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# the database keeps the brackets of an escaped Verilog name escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# cone inputs: register outputs, or input ports past their port buffers
set nets [dict create]
foreach source $eco_sources {
  lassign $source token kind name pin
  if {$kind eq "leaf"} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name is not in the release database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
    if {[llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {[string match input* [$buffer getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: cone input $name/$pin has no net"
  }
  dict set nets $token $net
  touch $net
}

# endpoints: the net into each output's port buffer, or each register's D input
set old_drivers {}
set places [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name token
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set driver [driver_iterm $net]
    if {$driver ne "" && [string match output* [[$driver getInst] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_iterm $net]
    }
    if {$driver ne ""} {
      set old [$driver getInst]
      dict set places $token [$old getLocation]
      lappend old_drivers $old
      $driver disconnect
    }
  } else {
    set d [[find_inst $name] findITerm D]
    set old_net [$d getNet]
    touch $old_net
    set driver [driver_iterm $old_net]
    if {$driver ne ""} {
      dict set places $token [[$driver getInst] getLocation]
      lappend old_drivers [$driver getInst]
    }
    $d disconnect
    set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]} $name _]_d]
    $d connect $net
  }
  dict set nets $token $net
  touch $net
}

# new cells of the cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend added $inst
  foreach {pin token} $pins {
    if {![dict exists $nets $token]} {
      dict set nets $token [odb::dbNet_create $block $token]
    }
    set net [dict get $nets $token]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# dead gates behind the old drivers
set removed {}
set candidates $old_drivers
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || [[$inst getMaster] isSequential]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    touch $net
    if {[load_count $net] == 0} {
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        lappend candidates [$driver getInst]
      }
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# fill comes out, and goes back in after the new cells are placed
set fillers {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers [kit_cell $cell $flavour]
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fillers [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells taken out"

# Each new cell starts where the gate that it replaces stood, or amid its
# loads, so that a fanout tree stands by its loads and the long wire is its
# input's.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc neighbours {inst direction} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "loads" && ![$iterm isOutputSignal]) || ($direction eq "drivers" && ![$iterm isInputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set pending $added
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set place ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict for {token net} $nets {
          if {$net eq [$iterm getNet] && [dict exists $places $token]} {
            set place [dict get $places $token]
          }
        }
      }
    }
    if {$place eq ""} {
      set points [neighbours $inst loads]
      if {[llength $points] == 0 && [load_count [output_net $inst]] > 0} {
        lappend next $inst
        continue
      }
      if {[llength $points] == 0} {
        set points [neighbours $inst drivers]
      }
      if {[llength $points] > 0} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    if {$place eq ""} {
      lappend next $inst
    } else {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $next] == [llength $pending]} {
    error "eco: [llength $next] new cells have no placed neighbour"
  }
  set pending $next
}

# A cone input whose new loads stand far from its driver gets a buffer of its
# own beside the driver, so that the repair can buffer the new wire without
# touching the release's loads on that net.
set isolated 0
foreach source $eco_sources {
  set net [dict get $nets [lindex $source 0]]
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $start_insts [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]
  if {$distance <= 10 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster [kit_cell BUFx4f [lindex $flavours 1]]] eco_source_buffer_$isolated]
  set branch [odb::dbNet_create $block eco_source_branch_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $branch
  incr isolated
}
puts "eco: $isolated cone inputs buffered at their drivers"

# The synthesized cones are sized for no wire. Only the new cells and the
# changed nets are open to the repairs, which size them and buffer them.
set_dont_use $dont_use
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched] {
  unset_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
}
repair_design
repair_timing -setup -setup_margin 10
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
# a cell that the repair took out may leave its handle to a cell that it added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco: [llength $added] cells added after the repairs"
report_checks -path_delay max -through [get_cells [lmap inst $added {$inst getName}]] -format end -group_path_count 5

# only the new cells move
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $fillers
check_placement

# nets whose pins changed lose their wires, and are routed again by the next session
set changed [open $build/eco_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed $name
  incr rerouted
}
close $changed
puts "eco: $rerouted nets to route"

set summary [open $build/reports/eco_place.txt w]
puts $summary "cells added: [llength $added]"
puts $summary "cells removed: [llength $removed] ([join [lsort $removed] { }])"
puts $summary "nets to route: $rerouted"
close $summary

global_connect
write_def $build/5_eco_place.def
write_db $build/5_eco_place.odb
