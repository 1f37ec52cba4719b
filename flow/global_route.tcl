# Global route and repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners clock_tree

read_tree_constraints

# Keep the top's clock nets on M5 to M7. With an M4 floor the router puts
# the tile tree's branches on M2 and M4, and the tile pins of rows 1 to 3
# come about 170 ps later at SS.
if {$level eq "ciu_top"} {
  set_routing_layers -signal M2-M7 -clock M5-M7
}

# Reserve tracks for the detailed router, a quarter in the tile and 15% at
# the top, where a quarter leaves overflow that extra iterations do not
# clear. The top goes on with what overflow remains, for the detailed
# router to resolve or report. It assigns layers by resistance and routes
# the worst tenth of the nets by slack first, which keeps long broadcast
# and scan wires off M2.
if {$level eq "ciu_tile"} {
  set_global_routing_layer_adjustment M2-M6 0.25
  set route_options {}
} else {
  set_global_routing_layer_adjustment M2-M7 0.15
  set route_options {-allow_congestion -resistance_aware -critical_nets_percentage 10}
}

# Route, then time with the routed wires
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion.rpt {*}$route_options
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_DIR)/clock_report.tcl

if {$level eq "ciu_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_core_root* [$inst getName]]} {
      set core_root_name [$inst getName]
    } elseif {[string match clk_tiles_centre* [$inst getName]]} {
      set centre_name [$inst getName]
    }
  }
  set tile_clock_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins u_tile_*/clk]]
  set routed_arrivals [report_register_offset $tile_clock_pins "routed:"]
}

# Report the worst paths before repair
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build_dir/global_route_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/global_route_unrepaired_hold.rpt

# Repair on the routed estimate, then route again. Incremental routing
# during repair_design stalled the tile for over 20 minutes. The margins
# cover what extraction takes from the routed estimate. A wider hold margin
# puts thousands of endpoints under repair, so the few misses left after
# extraction go to the ECO stage. Slew is repaired here too, because nets
# of many loads grow slower once routed.
if {$level eq "ciu_tile"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_setup global_routing -setup_margin 10
  repair_hold -hold_margin 10
  detailed_placement
  global_connect
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_final.rpt
} else {
  # Set the clock on the routed wires. The tile pins' trim and the delay
  # chain in front of the early branch were set on the placement's
  # estimate, and the routed H-tree is faster than the register tree.
  # Buffers are edited in placement's mode of the estimate, because in the
  # routed mode insert_buffer legalizes at once and crashed the detailed
  # placer (SIGFPE in pointOffMacro).
  #
  # Trim each pin that lags the latest by over 8 ps, mean of SS and FF,
  # with one BUFx2 below the pin per 13 ps of lag. A BUFx2 takes 16 ps at
  # SS and 10 ps at FF in the tile-tree stage.
  set buffer_delay [dict create SS 16.0 FF 10.0]
  set targets [dict create]
  foreach corner {SS FF} {
    dict set targets $corner [tcl::mathfunc::max {*}[dict get $routed_arrivals $corner]]
  }
  set register_means [dict create]
  foreach corner {SS FF} {
    dict set register_means $corner [mean_clock_arrival clk $corner]
  }
  estimate_parasitics -placement
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set trim_index 0
  set trimmed [dict create SS {} FF {}]
  foreach pin $tile_clock_pins ss [dict get $routed_arrivals SS] ff [dict get $routed_arrivals FF] {
    set lag [expr {(([dict get $targets SS] - $ss) + ([dict get $targets FF] - $ff)) / 2.0}]
    set count [expr {$lag <= 8.0 ? 0 : max(1, round($lag / 13.0))}]
    dict lappend trimmed SS [expr {$ss + $count * [dict get $buffer_delay SS]}]
    dict lappend trimmed FF [expr {$ff + $count * [dict get $buffer_delay FF]}]
    if {$count == 0} {
      continue
    }
    set tile [get_full_name [get_cells -of_objects $pin]]
    set box [[[[ord::get_db_block] findInst $tile] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units)}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $tile/clk] \
        -buffer_name clk_tile_trim_$trim_index -net_name clk_tile_trim_${trim_index}_net \
        -location [list $x [expr {$y - 1.5 - 0.3 * $step}]]
      incr trim_index
    }
    puts [format "global_route: $tile/clk lags %.1f ps, $count delay buffers" $lag]
  }
  puts "global_route: $trim_index delay buffers in front of the tile pins"

  # Match the top's registers to the tiles' registers by changing the delay
  # chain's length. One BUFx4 of the chain takes 24.1 ps at SS and 14.0 ps
  # at FF in the clock-tree stage, and the change chosen leaves the larger
  # of the two offsets least.
  set chain_delay [dict create SS 24.1 FF 14.0]
  set offsets [dict create]
  foreach corner {SS FF} {
    set times [dict get $trimmed $corner]
    set tiles [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times] + [tile_latency $corner]}]
    dict set offsets $corner [expr {[dict get $register_means $corner] - $tiles}]
  }
  set best_change 0
  set best_worst Inf
  for {set change -40} {$change <= 40} {incr change} {
    set worst 0.0
    foreach corner {SS FF} {
      set worst [expr {max($worst, abs([dict get $offsets $corner] + $change * [dict get $chain_delay $corner]))}]
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_change $change
    }
  }
  # Find the clk_delay_ chain, in front of clk_core_root or the centre
  set chain {}
  set chain_before_registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_delay_* [$inst getName]]} {
      lappend chain [$inst getName]
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match clk_core_root* [[$load getInst] getName]]} {
          set chain_before_registers 1
        }
      }
    }
  }
  set chain [lsort -dictionary $chain]
  # In front of the centre, a buffer more delays the tiles instead
  set buffers_change [expr {$chain_before_registers ? $best_change : -$best_change}]
  puts [format "global_route: offsets after the trim %.1f ps at SS and %.1f ps at FF; %d buffers in the chain, in front of %s; change by %d, leaving %.1f ps at worst" \
    [dict get $offsets SS] [dict get $offsets FF] [llength $chain] [expr {$chain_before_registers ? "the registers' root" : "the centre"}] $buffers_change $best_worst]
  if {$buffers_change < -[llength $chain]} {
    error "global_route: the chain has [llength $chain] buffers, and the match would take out [expr {-$buffers_change}]"
  }
  for {set index 0} {$index < -$buffers_change} {incr index} {
    # remove_buffers strips every buffer when its argument matches nothing
    set name [lindex $chain end-$index]
    if {[llength [get_cells $name]] != 1} {
      error "global_route: delay buffer $name is missing"
    }
    remove_buffers [get_cells $name]
  }
  if {$buffers_change > 0} {
    set root [expr {$chain_before_registers ? $core_root_name : $centre_name}]
  }
  for {set index 0} {$index < $buffers_change} {incr index} {
    set location [[[ord::get_db_block] findInst $root] getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root/A] \
      -buffer_name clk_delay_routed_$index -net_name clk_delay_routed_${index}_net \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
  }
  detailed_placement
  global_connect
  check_placement -verbose

  # Route again, and see the clock as routed
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/global_route_congestion_clock.rpt {*}$route_options
  estimate_parasitics -global_routing
  report_register_offset $tile_clock_pins "clock set:"

  repair_design -slew_margin 10 -cap_margin 10
  repair_setup global_routing -setup_margin 10
  repair_hold -hold_margin 10 -max_buffer_percent 20
  # Move repeaters that land over a tile to the nearest channel
  detailed_placement -max_displacement {100 100}
  global_connect
  # Save for the last route, which runs in a session of its own
  # (flow/global_route_final.tcl). A third route in this session stopped in
  # the 3D maze router (GRT-0183, GRT-0171), where a fresh session on the
  # same database routed without overflow.
  save_stage global_route_repaired
  exit
}

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
