# Global route and repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners clock_tree

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

# Leave a quarter of every layer's tracks to the detailed router
if {$level eq "ciu_tile"} {
  set_global_routing_layer_adjustment M2-M6 0.25
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Route, then time with the routed wires
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair with routed parasitics, then route again. Incremental routing
# during repair_design stalled the tile for over 20 minutes, so the
# repair works on the routed estimate and the route is redone after it.
if {$level eq "ciu_top"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# A repeater over a tile at the top has its nearest free row up to half a
# tile away
if {$level eq "ciu_tile"} {
  detailed_placement
} else {
  detailed_placement -max_displacement {3000 500}
}
global_connect
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
