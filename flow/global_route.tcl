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

# Route
global_route -verbose
estimate_parasitics -global_routing

# Repair with routed parasitics
# Detours around the SRAM row lengthen nets beyond the placement estimate,
# so slew and timing are repaired again and the changed nets rerouted.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
check_supplies 0
global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
