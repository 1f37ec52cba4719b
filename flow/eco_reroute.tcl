# Top's ECO route: every net of the edited database again, from a new global
# route, then the nets of any violation that is left
#
# Routing only the changed nets around the kept wires stopped again and
# again on scan-enable pins of hit FIFO flops without an access point
# (DRT-1231), on nets that the slew repair had split anew, and left tens of
# thousands of violations between the attempts. The route stage routes the
# same placement whole without either. With no wire kept, the global route
# below is the global-route stage's last one, and the clock nets keep their
# non-default rule.

source $::env(FLOW_DIR)/common.tcl
read_db $build_dir/eco_edited.odb
set block [ord::get_db_block]

set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco_reroute: the wires of $dropped routed nets dropped"

# The global route of nets without a wire, on the last global route's layers
# and adjustment; it fails on overflow that it cannot clear
proc route_globally {label} {
  global build_dir
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.10
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/${label}_congestion.rpt \
    -resistance_aware -critical_nets_percentage 10
}

# Detailed route on the route stage's layers; returns the violations left
proc route_in_detail {label} {
  global build_dir
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $build_dir/${label}_drc.rpt -save_guide_updates -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco_reroute: $label, $violations detailed-route violations"
  return $violations
}

set_thread_count $::env(ROUTE_THREADS)
route_globally eco_reroute
set violations [route_in_detail eco_reroute]
write_db $build_dir/eco_routed.odb

# Mend what is left: drop the wires of every net that a violation names and
# route those nets again, three rounds at most. The first whole route of
# this database left one M6 short between a channel net and a tile's edge
# after 51 passes.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set handle [open $build_dir/[expr {$round == 1 ? "eco_reroute" : "eco_mend_[expr {$round - 1}]"}]_drc.rpt]
  set text [read $handle]
  close $handle
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  if {[llength $names] == 0} {
    error "eco_reroute: the violations name no net to route again"
  }
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "eco_reroute: no net [string range $name 4 end] in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_reroute: round $round, [llength $names] nets routed again: [join $names { }]"
  route_globally eco_mend_$round
  set violations [route_in_detail eco_mend_$round]
}
if {$violations > 0} {
  error "eco_reroute: the detailed route left $violations violations"
}

# The kit's LEFs carry no antenna rules, so this reports nothing to repair
check_antennas -report_file $build_dir/eco_antenna.rpt

save_stage eco
