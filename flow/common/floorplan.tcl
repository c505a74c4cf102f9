source flow/common/open.tcl
source flow/common/scan.tcl

load_libraries {SS}
read_lefs
read_verilog $build/1_synth.v
link_design $design

source flow/$::env(LEVEL)/floorplan.tcl

scan_replace

tapcell -distance 25 \
  -tapcell_master [kit_cell TAPCELL [lindex $flavours 0]] \
  -endcap_master [kit_cell TAPCELL [lindex $flavours 0]]

source flow/common/pdn.tcl

# rough placement to order the free pins and the scan chains by location
global_placement -skip_io -density [placement_density]
place_pins {*}$pin_args
stitch_chains

report_design_size floorplan
save_stage 2_floorplan
