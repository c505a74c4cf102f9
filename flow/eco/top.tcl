source flow/common/open.tcl

# release 1.1's top, placement and wiring as they are, over the ECO lane's abstract
read_lefs
read_def $::env(RELEASE_DIR)/6_final.def
check_placement
write_def $build/6_final.def
write_verilog $build/6_final.v
write_db $build/6_final.odb
file copy -force $::env(RELEASE_DIR)/6_final.spef $build/6_final.spef

# the layout again, with the ECO lane's GDS in the lane instances
set lefs [lmap path [concat $kit_tech_lef [kit_lefs $flavours] $macro_lefs] {file normalize $path}]
set layouts [lmap path [concat [kit_gds $flavours] $macro_gds] {file normalize $path}]
file delete -force $build/6_final.gds
exec klayout -zz \
  -rd def_file=$build/6_final.def \
  -rd lefs=[join $lefs] \
  -rd gds=[join $layouts] \
  -rd tech=$kit_dir/KLayout/asap7.lyt \
  -rd out=$build/6_final.gds \
  -rd allow_empty=[join $srams] \
  -r scripts/def_to_gds.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
  error "eco top: KLayout wrote no $build/6_final.gds"
}
