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
