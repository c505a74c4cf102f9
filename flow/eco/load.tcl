source flow/common/open.tcl

# the spliced DEF holds every wire: the release's and the rerouted nets'
read_lefs
read_def $build/5_route.def
check_placement
write_db $build/5_route.odb

# The router takes the held nets' special wiring as fixed metal but does not
# check corner spacing against it. Every marker of the routed block on a
# rerouted net is kept as a blockage for the next routing round.
set block [ord::get_db_block]
set channel [open $build/eco_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set box {}
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                    [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
              [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
set report [report_file 5_eco_route check]
drt::check_drc -box $box -output_file $report -marker_name eco

set changed [dict create]
foreach name $names {
  dict set changed $name 1
}
set blocks [open $build/eco_blocks.txt a]
set found 0
set sources {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
    set sources [lmap source $text {regsub {^net:} $source {}}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    foreach source $sources {
      if {[dict exists $changed [string map {\\ {}} $source]]} {
        puts $blocks "$layer $x1 $y1 $x2 $y2 $source"
        incr found
        break
      }
    }
  }
}
close $channel
close $blocks
puts "eco check: $found markers on rerouted nets"
set status [open $build/eco_check.txt w]
puts $status $found
close $status
