# Global route and repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners clock_tree

read_tree_constraints

# The top's clock nets go on M5 to M7. With the M4 floor of the timing
# estimate the global router ran the tile clock tree's branches on M2 and
# M4 (run top-10): the tile pins of rows 1 to 3 came at 1,146 to 1,178 ps at
# SS, against 978 to 1,010 ps with M5 as the floor.
if {$level eq "ciu_top"} {
  set_routing_layers -signal M2-M7 -clock M5-M7
}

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

# The top's tile pins on the routed clock wires, at SS and FF
if {$level eq "ciu_top"} {
  sta::worst_slack_cmd max
  foreach corner {SS FF} {
    set times {}
    foreach pin [get_pins u_tile_*/clk] {
      lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
    }
    puts [format "global_route: tile pins at $corner from %.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Keep the worst paths with routed wires, before any repair
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build_dir/global_route_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/global_route_unrepaired_hold.rpt

# Repair with routed parasitics, then route again. Incremental routing
# during repair_design stalled the tile for over 20 minutes, so the repair
# works on the routed estimate and the route is redone after it.
# The margins cover what the extracted wires took from the routed estimate
# in run tile-9: 4 ps of setup, and 12 ps of hold on two input ports. A hold
# margin of 25 ps put 8,036 endpoints under repair, so the few misses left
# after extraction go to the ECO stage.
# Both levels repair slew and capacitance on the routed estimate first: in
# run tile-11 a 90-load net that placement had buffered (net14002) grew to
# 0.347 ns of slew at SS once routed, against the limit of 0.32 ns.
if {$level eq "ciu_tile"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 15
  detailed_placement
  global_connect
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt
} else {
  # The top's long wires run along the channels between the tile rows, and
  # placement's estimate missed their detours: run top-8 routed the scan
  # wires to the far tiles unrepaired, with slews up to 1.8 ns. Repeaters
  # that land over a tile move to the nearest channel, at most 100 um away.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement -max_displacement {100 100}
  global_connect
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt {*}$congestion_option
}

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
