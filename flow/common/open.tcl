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
