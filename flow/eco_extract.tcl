# Extraction of a saved database in a session of its own: extract_parasitics
# drops the detailed router's patches (the M2 and M3 pieces that meet via
# enclosure and corner spacing) from the database that it runs on, so a
# session that routes afterwards must read the database again

source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
puts "eco_extract: wrote $build_dir/$::env(EXTRACT_STAGE).spef"
