# Flavour swaps at the top for release 1.2.
#
# The ECO's lane views carry the lane's own on-chip variation, which release
# 1.1's views leave out (runs/view_derates.rst), so a few of the top's paths
# into the lanes lose setup slack on them. Each round takes the worst such path
# under the target and swaps the slowest cell on it that has an SLVT twin of
# the same size (ASAP7's L, R and SL cells share their layout but for the
# threshold implant), so the top keeps its placement and every wire as they
# are; only the GDS changes. A path with no cell left to swap stops the stage.

# the SLVT cell with the size of an L or R cell, or "" where there is none
proc eco_slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  set db [ord::get_db]
  set old [$db findMaster $master_name]
  set new [$db findMaster $twin]
  if {$old eq "NULL" || $new eq "NULL"} {
    return ""
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return ""
  }
  return $twin
}

proc eco_lane_input {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell ref_name] eq "brc_lane"}]
}

# Swaps until every setup path that ends at a lane's input has target ps (the
# library's time unit) or more, at most limit swaps; writes the swaps to report.
proc eco_swap_paths {target limit report} {
  set swaps {}
  set done 0
  for {set round 0} {$round < $limit} {incr round} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
      if {[eco_lane_input [get_property $path endpoint]]} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      set done 1
      break
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set twin [eco_slvt_twin $master]
        set delay [expr {$arrival - $previous}]
        if {$twin ne "" && $delay > $best_delay} {
          set best $inst
          set best_master $master
          set best_twin $twin
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      error "eco top: no cell left to swap on the path to $endpoint ([format %.2f $slack] ps)"
    }
    set name [get_full_name $best]
    replace_cell $best $best_twin
    puts "eco top: $endpoint at [format %.2f $slack] ps: $name $best_master -> $best_twin ([format %.1f $best_delay] ps)"
    lappend swaps [list $name $best_master $best_twin $endpoint [format %.2f $slack]]
  }
  if {!$done} {
    error "eco top: paths into the lanes still under $target ps after $limit swaps"
  }
  set channel [open $report w]
  puts $channel "instance\tfrom\tto\tendpoint\tslack_before_ps"
  foreach swap $swaps {
    puts $channel [join $swap "\t"]
  }
  close $channel
  puts "eco top: [llength $swaps] flavour swaps, listed in $report"
  return $swaps
}
