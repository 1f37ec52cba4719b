# Global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage place SS

read_constraints
set_parasitics
set_dont_use $dont_use_cells

# Leave a quarter of every layer's tracks to the detailed router
if {$level eq "ciu_tile"} {
  set_global_routing_layer_adjustment M2-M6 0.25
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Route and write the congested places
global_route -verbose -congestion_report_file $build_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
