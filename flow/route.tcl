# Detailed route

source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/global_route.odb
set_thread_count $::env(ROUTE_THREADS)

# Set the level's routing layers
if {$level eq "ciu_tile"} {
  set_routing_layers -signal M2-M6 -clock M2-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Route on the global route's guides
detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1

# The kit's LEFs carry no antenna rules, so this reports nothing to repair
check_antennas -report_file $build_dir/route_antenna.rpt

save_stage route
