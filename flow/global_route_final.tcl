# Top: the last global route, in a session of its own, on the database that
# flow/global_route.tcl repaired
#
# A tenth of every layer's tracks is left to the detailed router, not the
# 15% of the first two routes: on run top-11's repaired database that routed
# without overflow after 26 extra iterations (845,615 um, 14 minutes).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_stage_corners global_route_repaired
read_tree_constraints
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
