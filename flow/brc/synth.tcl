yosys -import

source flow/common/kit.tcl
source flow/brc/setup.tcl

set build $::env(BUILD_DIR)
set slow_libs [kit_libs SS $flavours]
set primary [lindex $flavours 0]
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set seq_args {}
foreach lib [lsearch -all -inline $slow_libs *SEQ_[flavour_name $primary]_*] {
  lappend seq_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells in the wrappers, the lane and the SRAMs as black boxes from their views
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs
read_liberty -lib $lane_views/brc_lane_SS.lib
foreach sram $srams {
  read_liberty -lib $kit_lib_dir/$sram.lib
}

read_slang -D SYNTHESIS --ignore-assertions -j $::env(THREADS) --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

setattr -set keep 1 a:src=*brc_sync.sv* a:src=*brc_reset_sync.sv*

# parallel-prefix carries for the butterfly's adders
synth -flatten -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

yosys rename -wire -suffix _sync_reg a:keep
yosys rename -wire -suffix _reg t:\$_*DFF*

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [kit_cell BUFx2 $primary]"
puts $constraints "set_load 3.9"
close $constraints

# ABC's default script rewrites the Kogge-Stone carries (dc2) into ripple
# chains of MAJ cells, which left the butterfly 10.9 ps short at placement.
# Its gates are mapped first, in a run of their own whose script keeps the
# structure and maps for delay (+8.3 ps at placement, 115 um2 more).
select -set butterfly a:src=*band_butterfly.sv* t:\$_*_ %i t:\$_*DFF* %d
abc -D $synth_period {*}$lib_args {*}$dont_use_args -constr $build/abc.constr \
  -script "+strash;&get,-n;&fraig,-x;&put;scorr;dretime;strash;&get,-n;&dch,-f;&nf;&put;buffer;upsize;dnsize;stime,-p" @butterfly
opt -purge

dfflibmap {*}$seq_args {*}$dont_use_args
opt

abc -D $synth_period {*}$lib_args {*}$dont_use_args -constr $build/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $primary] H -locell [kit_cell TIELOx1 $primary] L
insbuf -buf [kit_cell BUFx2 $primary] A Y
opt_clean -purge

tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$lib_args

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
