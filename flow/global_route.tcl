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
#
# The top's router assigns layers by resistance and routes the worst tenth
# of the nets by slack first. Without that, run top-10's long broadcast and
# scan wires ran on M2 and round the band above the SRAMs, and the routed
# wires read -2,552 ps of setup slack before repair (a BUFx3 driving 206 fF
# with 3.2 ns of wire delay); with it, on the same clock-tree database, they
# read -196 ps (846,645 um against 952,285 um, with M6 and M7 at 20% and 6%
# of their tracks against 9% and 1%), and the repair that follows finished
# in 4 minutes where it had shown no progress in 22.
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
  #
  # First the clock is set on the routed wires: the tile pins are trimmed,
  # and the chain of delay buffers that the clock-tree stage put in front of
  # the early branch past the shared trunk is made shorter or longer. Both
  # were set on the placement's estimate, and routed the H-tree is faster
  # than the register tree: in run top-11's first global route the pins came
  # at 706 to 744 ps at SS and 484 to 493 ps at FF, and the top's registers
  # 101 ps after the tiles' registers at SS and 18 ps after at FF.
  # A buffer is inserted or removed in placement's mode of the estimate: in
  # the routed mode insert_buffer legalizes it at once and crashed there
  # (SIGFPE in the detailed placer's pointOffMacro). The new nets are then
  # routed by a second global route, and the repair works on a third.
  #
  # Trim: each pin whose lag behind the latest pin, the mean of its lags at
  # SS and FF, is over 8 ps gets as many BUFx2 delay buffers, in a chain
  # just below the pin, as that lag holds 13 ps, the mean of one such
  # buffer's delay at SS (16 ps) and FF (10 ps) in the tile-tree stage's
  # rounds.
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

  # Match: the offset of the top's registers against the tiles' registers
  # that the trim leaves, from the routed arrivals and the trim's delays.
  # One BUFx4 of the chain took 24.1 ps at SS and 14.0 ps at FF in the
  # clock-tree stage of this run, so the chain's change, in buffers in front
  # of the registers' root, is the count that brings the larger of the two
  # offsets to its least.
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
  # The chain: the clk_delay_ buffers, in front of clk_core_root or of the
  # H-tree's centre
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
  repair_timing -setup -setup_margin 10
  repair_hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement -max_displacement {100 100}
  global_connect
  # The last route runs in a session of its own (flow/global_route_final.tcl)
  # on the repaired database. In run top-11 this third route, in this
  # session, ran 49 extra iterations without clearing its overflow, dropped
  # the non-default rule of a clock net, began again and stopped at the 27th
  # (GRT-0183, heap underflow in 3D maze routing); routed again in the same
  # session it stopped at the 28th (GRT-0171), while a session of its own on
  # the same database routed it without overflow.
  save_stage global_route_repaired
  exit
}

check_supplies 0
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
