source flow/common/open.tcl

open_stage $::env(FINAL_FROM)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set fillers {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers [kit_cell $cell $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches (the metal that it adds for minimum area).
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

report_design_size 6_final
report_stage_timing 6_final

# macros without a layout (the SRAMs) are drawn from their LEF
set lefs [concat $kit_tech_lef [kit_lefs $flavours]]
set layouts [kit_gds $flavours]
if {[info exists macro_lefs]} {
  lappend lefs {*}$macro_lefs
  lappend layouts {*}$macro_gds
}
# KLayout reads LEF paths from the DEF's folder, so every path goes in absolute
set lefs [lmap path $lefs {file normalize $path}]
set layouts [lmap path $layouts {file normalize $path}]
file delete -force $build/6_final.gds
exec klayout -zz \
  -rd def_file=$build/6_final.def \
  -rd lefs=[join $lefs] \
  -rd gds=[join $layouts] \
  -rd tech=$kit_dir/KLayout/asap7.lyt \
  -rd out=$build/6_final.gds \
  -rd allow_empty=[expr {[info exists srams] ? [join $srams] : ""}] \
  -r scripts/def_to_gds.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
  error "final: KLayout wrote no $build/6_final.gds"
}
