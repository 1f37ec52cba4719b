# Procedures that the ECO scripts on a routed database share: the record of
# pins and cells before an edit, the legalization of new and changed cells,
# and the routing of the nets whose pins changed

# Read the ECO stage's extraction at both corners
proc eco_read_extracted {} {
  global build_dir
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco.spef
  }
}

# Worst setup and hold slack on the current parasitics
proc eco_report_slack {prefix label} {
  puts [format "%s: %s, setup %.1f ps, hold %.1f ps" $prefix $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Pins of every net, each with its cell, master, place and orientation
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Master and placement status of every cell
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

# Legalize the new and changed cells, with every other cell held in place
proc eco_legalize {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $cells_before $name] 1] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}

# Drop the wires of the nets whose pins changed, route them on the route
# stage's layers, and stop on any detailed-route violation. With
# incremental 1 the caller started the incremental global route before its
# edits, and only the changed nets get new guides. Removed buffers stop the
# incremental mode at once (GRT-0703), so an ECO that removes any routes
# every net globally again.
proc eco_route_changed {block pins_before cells_before label {incremental 0}} {
  global level build_dir
  set pins_after [eco_net_pins $block]
  set changed 0
  dict for {name list} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  # The router judges the kept wires of nets with a non-default rule by
  # that rule's double spacing, which the routed clock nets do not keep
  # everywhere: on run tile-22's first trials it found 100 to 170 such
  # violations before any new wire, and stopped while mending them. Kept
  # wires go back to the kit's rules, as sign-off judges them.
  set rules 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  puts "$label: $changed nets to route again, $added cells more than before; $rules kept nets off their non-default rule"
  if {[info exists ::env(ECO_ROUTE_DRY)]} {
    exit
  }
  set top_layer [expr {$level eq "ciu_top" ? "M7" : "M6"}]
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $build_dir/${label}_congestion.rpt
  } else {
    set_routing_layers -signal M2-$top_layer -clock [expr {$level eq "ciu_top" ? "M5" : "M2"}]-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer 0.10
    global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/${label}_congestion.rpt \
      -allow_congestion -resistance_aware -critical_nets_percentage 10
  }
  if {[info exists ::env(ECO_ROUTE_GLOBAL_ONLY)]} {
    exit
  }
  set_routing_layers -signal M2-$top_layer -clock [expr {$level eq "ciu_top" ? "M4" : "M2"}]-$top_layer
  set_thread_count $::env(ROUTE_THREADS)
  # On a routed database the router can stop on a pin without an access
  # point (DRT-1231), on a net that was not touched (run tile-22: the scan
  # input of u_narrow.position_16_, with six nets changed). Each time, the
  # wire of that pin's net goes too and the route runs again, five times at
  # most.
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build_dir/${label}_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$status} {
      break
    }
    if {$round >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell pin]} {
      error $message
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "$label: no net at $cell/$pin, whose pin has no access point"
    }
    set net [[$inst findITerm $pin] getNet]
    puts "$label: no access point at $cell/$pin, so the wire of [$net getName] goes as well"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [drt::detailed_route_num_drvs]
  puts "$label: $violations detailed-route violations"
  if {$violations > 0} {
    error "$label: the detailed route left $violations violations"
  }
}
