# Netlist into the database

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing SS
read_verilog $build_dir/synth.v
link_design $level

save_stage netlist
