# Detailed route

source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/global_route.odb
set_thread_count $::env(ROUTE_THREADS)

# Signal layers of the level
if {$level eq "ciu_tile"} {
  set top_layer M6
} else {
  set top_layer M7
}

# Route on the global route's guides
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -save_guide_updates -verbose 1

# The kit's LEFs carry no antenna rules, so this reports nothing to repair
check_antennas -report_file $build_dir/route_antenna.rpt

save_stage route
