source flow/common/kit.tcl
source flow/brc/setup.tcl

suppress_msg 1212
set_cmd_units -time ps

# libraries of one corner
set corner $::env(CORNER)
if {[info exists ::env(LIBERTY)]} {
  set libs $::env(LIBERTY)
} else {
  set libs [kit_libs $corner $flavours]
  foreach sram $srams {
    lappend libs $kit_lib_dir/$sram.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# both levels, linked flat
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design brc

# The top's parasitics are read first. A lane's port nets are joined to the
# top net's network only if it exists when the lane is read; the other way
# round, the top replaces those networks and the lane side of each is lost.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc emit {args} {
  sta::report_line "flat: [join $args]"
}

proc emit_time {args} {
  set words [lrange $args 0 end-1]
  set value [lindex $args end]
  if {$value eq ""} {
    emit {*}$words none
  } else {
    emit {*}$words [format %.2f $value]
  }
}

proc load_count {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return 0
  }
  return [expr {[llength [sta::get_fanout -from $pin -pin_levels 1 -flat]] - 1}]
}

# parasitics
proc report_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set unloaded {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      # a driver without loads has no wire to annotate
      if {$section eq "partial"} {
        lappend partial $pin
      } elseif {[load_count $pin] == 0} {
        lappend unloaded $pin
      } else {
        lappend unannotated $pin
      }
    }
  }
  emit annotation unannotated [llength $unannotated] partial [llength $partial] unloaded [llength $unloaded]
  foreach {title pins} [list "unannotated drivers" $unannotated "partially annotated drivers" $partial \
                          "drivers without loads" $unloaded] {
    if {[llength $pins]} {
      sta::report_line "$title, first [expr {min(20, [llength $pins])}] of [llength $pins]:"
      foreach pin [lrange $pins 0 19] {
        sta::report_line "  $pin"
      }
    }
  }
}

# slack figures and worst paths
proc report_timing {} {
  foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    emit_time $kind worst [expr {abs($worst) > 1e20 ? "" : $worst}]
    emit_time $kind tns [sta::total_negative_slack -$side]
    emit $kind failing [sta::endpoint_violation_count $side]
  }
  foreach {kind side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    sta::report_line ""
    sta::report_line "$kind, five worst paths"
    sta::report_line ""
    sta::report_path_ends [lrange $ends 0 4]
  }
}

# the edge that clocks a register, from its clock-to-output arc
proc active_edge {clock_pin} {
  set vertex [lindex [$clock_pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# latest arrival of a clock's edge at a pin, counted from that edge at the clock's port
proc insertion {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [sta::time_sta_ui [expr {[$path arrival] - $source}]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc register_clock_pin {data_pin} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc report_clock_sinks {clock} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    # the SRAMs hang on the tree too, but they are no flops
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      continue
    }
    set edge [active_edge $pin]
    set time [expr {$edge eq "" ? "" : [insertion $pin $clock $edge]}]
    emit_time sink $clock [get_full_name $pin] [expr {$edge eq "" ? "none" : $edge}] $time
  }
}

# every capture flop of a band's ADC ports, found by tracing from the port
proc report_capture {band} {
  set clock fclk$band
  foreach port [get_ports "adc${band}_data\[*\] adc${band}_frame"] {
    set port_name [get_full_name $port]
    set data_pins [sta::get_fanout -from $port -endpoints_only -flat]
    if {![llength $data_pins]} {
      emit capture $band $port_name none
      continue
    }
    foreach data_pin $data_pins {
      set clock_pin [register_clock_pin $data_pin]
      set edge [expr {$clock_pin eq "" ? "" : [active_edge $clock_pin]}]
      # each search frees the path ends of the one before, so read them at once
      set setup [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
      if {$setup ne ""} {
        set points [get_property $setup points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set setup_slack [get_property $setup slack]
      }
      set hold [lindex [find_timing_paths -to $data_pin -path_delay min] 0]
      if {$hold ne ""} {
        set hold_slack [get_property $hold slack]
      }
      set clock_time [expr {$edge eq "" ? "" : [insertion $clock_pin $clock $edge]}]
      if {$setup eq "" || $hold eq "" || $clock_time eq ""} {
        emit capture $band $port_name [get_full_name $data_pin] none
        continue
      }
      emit capture $band $port_name [get_full_name $data_pin] $edge [format %.2f $data] [format %.2f $clock_time] \
        [format %.2f $setup_slack] [format %.2f $hold_slack]
    }
  }
}

sta::redirect_file_begin $::env(OUT)
emit session $::env(MODE) $corner
if {$::env(REPORT) eq "timing"} {
  if {$::env(TOP_SPEF) ne ""} {
    report_annotation
  }
  report_timing
} else {
  # arrivals are only known after a full update
  sta::worst_slack -max
  report_clock_sinks core_clk
  foreach band {0 1 2 3} {
    report_capture $band
  }
}
emit done
sta::redirect_file_end
