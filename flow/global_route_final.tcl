# Top's last global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_stage_corners global_route_repaired
read_tree_constraints

# Leave a tenth of the tracks to the detailed router, not 15% as in the
# first two routes, so that the repaired database routes without overflow
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt \
  -allow_congestion -resistance_aware -critical_nets_percentage 10

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
set tile_clock_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins u_tile_*/clk]]
report_register_offset $tile_clock_pins "routed again:"
report_stage global_route

save_stage global_route
