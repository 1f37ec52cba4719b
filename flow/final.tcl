# Fill, extraction and hand-off views

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners eco

# Fill the rows with both implant flavors
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_supplies 0
check_placement -verbose

# Write the views before extraction, because extract_parasitics drops the
# detailed router's patches (the M2 and M3 pieces that meet via enclosure
# and corner spacing)
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
save_stage final

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Time with the extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew
report_stage final

