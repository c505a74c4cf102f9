# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, which saves no database.
source flow/common/open.tcl

read_db $build/$::env(STAGE).odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
