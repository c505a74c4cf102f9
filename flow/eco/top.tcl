source flow/common/open.tcl

source flow/eco/swap.tcl

# release 1.1's top, placement and wiring as they are, over the ECO lane's abstract
load_libraries {SS}
read_lefs
read_def $::env(RELEASE_DIR)/6_final.def

# Timed at SS in functional mode on the ECO lane's views and release 1.1's
# parasitics, as sign-off times it. The target: release 1.1's top as make
# builds it has +2.02 ps of setup on its worst path (runs/top_slew_fix.rst),
# so the paths into the lanes, which the new views alone change, get flavour
# swaps until each has 3 ps, and the ECO gives none of the top's margin away.
set ::clock_tree_built 1
read_constraints
read_spef $::env(RELEASE_DIR)/6_final.spef
report_worst_slack -max
eco_swap_paths 3.0 20 $build/reports/eco_swaps.tsv
report_worst_slack -max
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
