source flow/common/open.tcl

# The view's setup and hold figures take the derates of the level's own
# constraints. write_timing_model sets every derate aside while it times the
# arcs, so this session, run after flow/common/abstract.tcl for the same
# corner, times each input with and without the derates and adds the
# difference to the figures of that view. The clock-to-output tables stay as
# they are, because the parent's own derates scale them.
set view $::env(VIEW)
set source $::env(ABSTRACT_FROM)
set file $build/${design}_$view.lib
if {![file exists $file]} {
  error "abstract: no $file to carry the derates"
}

load_libraries [list $view]
read_db $build/$source.odb

# OpenSTA can't remove an input delay that has a reference pin, so the
# clocks stay ideal while the constraints are read and the port budgets
# take none. The clocks are propagated after.
set ::timing_view 1
set ::clock_tree_built 0
read_constraints
if {$source ni {2_floorplan 3_1_gplace 3_place}} {
  set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
if {[file exists $build/6_final.spef] && $source eq "6_final"} {
  read_spef -corner $view $build/6_final.spef
} else {
  estimate_parasitics -placement
}

# setup and hold arcs of the view, by input and clock
set channel [open $file]
set lines [split [read $channel] "\n"]
close $channel
set related {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (setup|hold)_} $line]} {
    dict set related $clock $pin 1
  }
}

# A filtered search before the first full one ran for more than 30 min on
# the lane, so the whole design is timed first.
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
unset_output_delay [all_outputs]
report_worst_slack -max

# Each input is launched by the clock of its arcs at time zero, on either
# edge, so that the clock-crossing exceptions stay out as they do for the
# unclocked arrival that write_timing_model uses, and the margin of a path is
# its data delay less the capture clock's latency plus the check.
proc input_margins {related} {
  set found {}
  dict for {clock pins} $related {
    set ports [get_ports [dict keys $pins]]
    foreach launch {rise fall} {
      set offset [expr {-[[sta::find_clock $clock] time $launch] * 1e12}]
      unset_input_delay $ports
      if {$launch eq "rise"} {
        set_input_delay $offset -clock $clock $ports
      } else {
        set_input_delay $offset -clock $clock -clock_fall $ports
      }
      foreach port $ports {
        set name [get_full_name $port]
        foreach rf {rise fall} {
          foreach side {max min} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
              set target [$end target_clk]
              if {$target eq "NULL" || $target eq "" || [get_name $target] ne $clock} {
                continue
              }
              set edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
              set arrival [$end data_arrival_time]
              set latency [$end target_clk_delay]
              set check [$end margin]
              if {$side eq "max"} {
                set value [expr {($arrival - $latency + $check) * 1e12}]
              } else {
                set value [expr {($latency - $arrival + $check) * 1e12}]
              }
              set key [list $name $clock $edge $side $rf]
              if {![dict exists $found $key] || [dict get $found $key] < $value} {
                dict set found $key $value
              }
            }
          }
        }
      }
    }
    unset_input_delay $ports
  }
  return $found
}

set derated [input_margins $related]
unset_timing_derate
set plain [input_margins $related]

# figures of the view, checked against the plain margins before any is moved
set out {}
set listing {}
set moved 0
set largest 0.0
set pin ""
set related ""
set type ""
set rf ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
  } elseif {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);$} $line -> indent value]
            && [regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    set key [list $pin $related $edge $side $rf]
    if {![dict exists $plain $key] || ![dict exists $derated $key]} {
      error "abstract: no $check path from $pin $rf to $related $edge in $view"
    }
    if {abs([dict get $plain $key] - $value) > 0.01} {
      error "abstract: $pin $rf $check to $related $edge reads [format %.5f [dict get $plain $key]] without derates, the view $value"
    }
    set delta [expr {[dict get $derated $key] - [dict get $plain $key]}]
    lappend listing [format "%-16s %-8s %-4s %-5s %-4s %10.2f %10.2f %+7.2f" $pin $related $edge $check $rf $value [expr {$value + $delta}] $delta]
    set line [format {%svalues("%.5f");} $indent [expr {$value + $delta}]]
    incr moved
    if {abs($delta) > abs($largest)} {
      set largest $delta
      set where "$pin $rf $check"
    }
  }
  lappend out $line
}
if {$moved == 0} {
  error "abstract: no setup or hold figure in $file"
}
set channel [open $file w]
puts -nonewline $channel [join $out "\n"]
close $channel
set channel [open $build/${design}_${view}_derates.txt w]
puts $channel [format "%-16s %-8s %-4s %-5s %-4s %10s %10s %7s" pin clock edge check data without with derate]
puts $channel [join $listing "\n"]
close $channel
puts [format "abstract: derates on %d setup and hold figures of %s, largest %+.2f ps (%s)" $moved [file tail $file] $largest $where]
