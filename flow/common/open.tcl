source flow/common/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc load_libraries {corners} {
  global flavours
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner $flavours] {
      read_liberty -corner $corner $lib
    }
    if {[info procs macro_libs] ne ""} {
      foreach lib [macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_lefs {} {
  global flavours kit_tech_lef
  read_lef $kit_tech_lef
  foreach lef [kit_lefs $flavours] {
    read_lef $lef
  }
  if {[info exists ::macro_lefs]} {
    foreach lef $::macro_lefs {
      read_lef $lef
    }
  }
}

proc set_parasitics_rc {} {
  global kit_dir clock_wire_layer
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc read_constraints {} {
  global design
  read_sdc constraints/$design.func.sdc
  set_parasitics_rc
}

# scan_en is constant in every mode, which hides its net from repair, so it is freed for the electrical repair alone
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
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

proc open_stage {stage {corners {SS FF}}} {
  global build
  load_libraries $corners
  read_db $build/$stage.odb
  read_constraints
}

# supplies of the cells added since the last stage
proc save_stage {stage} {
  global build
  global_connect
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}
