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

# Leave a quarter of every layer's tracks to the detailed router in the
# tile. At the top that left 2 overflows on M6 after 50 extra iterations of
# 50 seconds each (run top-7), so the top leaves 15% and goes on with what
# overflow remains, which the detailed router resolves or reports.
if {$level eq "ciu_tile"} {
  set_global_routing_layer_adjustment M2-M6 0.25
  set congestion_option {}
} else {
  set_global_routing_layer_adjustment M2-M7 0.15
  set congestion_option -allow_congestion
}

# Route, then time with the routed wires
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion.rpt {*}$congestion_option
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Keep the worst paths with routed wires, before any repair
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build_dir/global_route_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/global_route_unrepaired_hold.rpt

# Repair the tile with routed parasitics, then route again. Incremental
# routing during repair_design stalled the tile for over 20 minutes, so the
# repair works on the routed estimate and the route is redone after it. The
# top is routed as placed: its repair with routed parasitics had not ended
# after 35 minutes (run top-6).
if {$level eq "ciu_tile"} {
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_connect
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt
}

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
