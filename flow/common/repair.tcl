# scan_en is constant in every mode, which hides its net from repair, so it is freed for the electrical repair alone
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Setup repair can string dozens of single-load buffers in a row on one path
# and then give up on it. Such chains of four or more are taken out before the
# next repair, which then sizes the path instead.
proc remove_buffer_chains {} {
  set next {}
  set followed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set followed [[lindex $loads 0] getName] 1
    }
  }
  set chained {}
  dict for {head -} $next {
    if {[dict exists $followed $head]} {
      continue
    }
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= 4} {
      lappend chained {*}$run
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  puts "repair: [llength $chained] chained buffers removed"
}

# Hold is repaired with scan_en free as well, so that the shift links between
# flops on different branches of one tree get their delay cells. scan_en itself
# is constant in every signed-off mode, so its own hold is left out.
proc repair_hold {} {
  set_false_path -hold -from [get_ports scan_en]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 0 [get_ports scan_en]
}
