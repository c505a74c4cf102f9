read_db $::env(DB)
set block [ord::get_db_block]

# Bumps sit on the M9 strap columns, 50 um apart along each column, in rows
# centred on the die. A column is the group of straps under one 16 um pad.
# Each bump feeds every strap of its column at four points under the pad,
# because a single point overstates the drop of the thin M9.
set bump_pitch 50.0
set pad_size 16.0
set pad_points {-6.0 -2.0 2.0 6.0}
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set rows [expr {int(($die_height - 20.0) / $bump_pitch) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }

  set columns {}
  foreach x [lsort -real -unique $straps] {
    if {[llength $columns] && $x - [lindex $columns end 0] < $pad_size} {
      lset columns end [concat [lindex $columns end] $x]
    } else {
      lappend columns [list $x]
    }
  }

  puts "sources.$net_name = \["
  foreach column $columns {
    set center [expr {([lindex $column 0] + [lindex $column end]) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_row + $row * $bump_pitch}]
      set points {}
      foreach x $column {
        foreach offset $pad_points {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
      puts [format "  %s,  # bump at %.3f, %.3f" [join $points {, }] $center $y]
    }
  }
  puts "\]"
}
