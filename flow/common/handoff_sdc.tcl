source flow/common/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

suppress_msg 1212

# every sign-off corner, so the reference pins suit them all
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach lib [kit_libs $corner $flavours] {
    read_liberty -corner $corner $lib
  }
  if {[info procs macro_libs] ne ""} {
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

read_verilog $::env(NETLIST)
link_design $design
foreach corner $kit_corners {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The constraints count the port budgets from the mean clock arrival, which a
# procedure of the sign-off kit finds on the layout. Each call is replaced by
# the register it picks here, so the written file needs nothing but a timer.
# write_sdc is not used, because it writes the -through lists of the ADC false
# paths as broken Tcl.
set source [open $::env(SDC)]
set text [read $source]
close $source

set resolved {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "handoff_sdc: $clock has no mean arrival on $::env(NETLIST)"
  }
  set pin [get_full_name [lindex $words 3]]
  dict set resolved $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  puts "handoff_sdc: $clock at $pin"
}

set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^source .*/signoff/sdc\.tcl$} $line]} {
    lappend kept [string map $resolved $line]
  }
}

set out [open $::env(OUT).tmp w]
puts $out "# $::env(SDC) on $::env(NETLIST), the mean clock arrival resolved by flow/common/handoff_sdc.tcl"
puts $out "# the netlist has its clock trees, so the clocks are propagated"
puts $out "set ::clock_tree_built 1"
puts $out [string trimleft [join $kept "\n"] "\n"]
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
