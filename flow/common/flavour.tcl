# Flavour swaps between threshold-voltage variants of one cell, which share
# footprint and pins, for the repair stages after routing (flow/common/eco.tcl,
# flow/common/eco_shift.tcl).

set slower {SL L L R}
set faster {R L L SL}

proc next_flavour {inst order} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] || ![dict exists $order $flavour]} {
    return ""
  }
  set target [[ord::get_db] findMaster $stem[dict get $order $flavour]]
  return [expr {$target eq "NULL" ? "" : $target}]
}

proc swap_flavour {inst order} {
  set target [next_flavour $inst $order]
  if {$target eq ""} {
    return ""
  }
  $inst swapMaster $target
  return [$target getName]
}

# clock tree cells keep their flavour, so that skew stays as built
proc data_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {![string match clk* $name] && ![string match ICG* $master] && ![string match *capture_clock* $name]}]
}

# A swap moves every arc of the cell, so its margin is the least slack over
# its signal pins. On a register that counts the setup or hold at its data
# inputs: a shift-mode hold round once slowed the register that ends a path
# with 14 ps of setup and left it at -1.1 ps.
proc cell_margin {cell property} {
  set margin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($margin eq "" || $slack < $margin)} {
      set margin $slack
    }
  }
  return $margin
}
