proc net_of_port {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# swap plain flops for scan flops with the same drive, edge and flavour
proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set shift_enable [net_of_port scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size flavour]} {
      continue
    }
    # synchronizer stages keep their plain flops
    if {[string match *_sync_reg [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $shift_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced"
}

# clock root of a flop and the clock gate nearest to it, if any
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set source [$driver getInst]
    if {![string match ICG* [[$source getMaster] getName]]} {
      return [list [$source getName] $gate]
    }
    if {$gate eq ""} {
      set gate [$source getName]
    }
    set net [[$source findITerm CLK] getNet]
  }
}

# Where a chain passes from one clock branch to another, a latch that is open
# while the launching clock is low holds the data for half a shift cycle, so
# the difference in insertion delay between the branches cannot break hold.
proc lockup_latch {name data clock next} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell DLLx1 [lindex $::flavours 0]]] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$next getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Two chains, split west and east. Each runs one serpentine per clock branch
# (clock root and clock gate), rising-edge flops at both ends and the
# falling-edge flops together after the first branch: a falling-edge flop at
# either end would leave half a shift cycle to the scan port. Between the
# edges the half cycle itself keeps hold, so only a change of branch on one
# edge takes a lockup latch.
proc stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strip [expr {5.4 * [$block getDbUnitsPerMicron]}]

  set flops [scan_flops]
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  set groups {}
  foreach inst $flops {
    set chain [expr {[lindex [$inst getLocation] 0] < $middle ? 0 : 1}]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    dict lappend groups [list $chain $edge {*}[clock_branch $inst]] $inst
  }

  set test_mode [net_of_port test_mode]
  foreach chain {0 1} {
    set rising {}
    set falling {}
    foreach key [lsort [dict keys $groups]] {
      if {[lindex $key 0] != $chain} {
        continue
      }
      if {[lindex $key 1] eq "rise"} {
        lappend rising $key
      } else {
        lappend falling $key
      }
    }
    if {[llength $rising] == 0} {
      error "scan: chain $chain has no rising-edge flop to start and end on"
    }
    if {[llength $falling] > 0 && [llength $rising] < 2} {
      error "scan: chain $chain needs two rising-edge branches around its falling-edge flops"
    }
    set order [concat [lrange $rising 0 0] $falling [lrange $rising 1 end]]

    set previous [net_of_port scan_in\[$chain\]]
    set previous_key ""
    set previous_clock NULL
    set latches 0
    set length 0
    foreach key $order {
      foreach inst [serpentine [dict get $groups $key] $strip] {
        if {$previous_clock ne "NULL" && $key ne $previous_key && [lindex $key 1] eq [lindex $previous_key 1]} {
          set previous [lockup_latch scan_lockup_${chain}_$latches $previous $previous_clock $inst]
          incr latches
        }
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne "NULL"} {
          $shift_in disconnect
        }
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_key $key
        set previous_clock [[$inst findITerm CLK] getNet]
        incr length
      }
    }

    # scan output held low outside test mode, through a port buffer
    set port [$block findBTerm scan_out\[$chain\]]
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
      set old [$port getNet]
      $port disconnect
      set output [odb::dbNet_create $block scan_out_$chain]
      $port connect $output
      set gated [odb::dbNet_create $block scan_out_gated_$chain]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $output
      set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
      [$gate findITerm A] connect $test_mode
      [$gate findITerm Y] connect $gated
      remove_dead_driver $old
    }
    set last [$gate findITerm B]
    if {[$last getNet] ne "NULL"} {
      $last disconnect
    }
    $last connect $previous
    puts "scan: chain $chain has $length flops in [llength $order] branches, $latches lockup latches"
  }
}

proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}
