# Stage reports

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc read_constraints {} {
  # An SDC line that matches nothing only warns, so fail on the warning
  set text [capture {read_sdc $::env(SDC_FILE)}]
  puts -nonewline $text
  set unmatched [regexp -all -line {not found|matches no|no (ports|pins|cells|nets|clocks) match} $text]
  if {$unmatched > 0} {
    error "constraints: $unmatched lines of $::env(SDC_FILE) match nothing"
  }
}

proc check_constraints {strict} {
  set text [capture {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
  if {[string trim $text] eq ""} {
    puts "constraints: check_setup is clean"
  } elseif {$strict} {
    puts $text
    error "constraints: check_setup is not clean"
  } else {
    puts $text
    puts "constraints: check_setup is not clean, continuing"
  }
}

proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$unconnected > 0} {
    error "supplies: $unconnected supply pins are unconnected"
  }
  # Unlegalized cells are off the rails, so only the grid stage checks them
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin is connected"
}

proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set illegal 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {![$inst isFixed]} {
      puts "macros: $name is not fixed"
      incr illegal
    }
    if {[lsearch -exact $allowed_orientations $orientation] < 0} {
      puts "macros: $name has orientation $orientation"
      incr illegal
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macros: $name lies outside the die"
      incr illegal
    }
  }
  if {$illegal > 0} {
    error "macros: $illegal illegal macro placements"
  }
  puts "macros: $macros macros legal"
}

proc report_stage {stage} {
  global build_dir level
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Report timing at SS
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/${stage}_hold.rpt
  report_tns -digits 1
  report_wns -digits 1
  set setup_ns [expr {[sta::worst_slack -max] / 1000.0}]
  set total_ns [expr {[sta::total_negative_slack -max] / 1000.0}]
  set hold_ns [expr {[sta::worst_slack -min] / 1000.0}]

  # Count cells, area and flavors
  set cells 0
  set flops 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr flops
    }
  }
  set placeable [placeable_area]
  set utilization [expr {100.0 * ($cell_area + [placeable_macro_area]) / $placeable}]
  set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]

  set line [format "%s,%s,%.3f,%.3f,%.3f,%.1f,%.1f,%d,%d,%.1f" $level $stage $setup_ns $total_ns $hold_ns $cell_area $utilization $cells $flops $slvt_share]
  set metrics [open $build_dir/${stage}_metrics.csv w]
  puts $metrics "level,stage,wns_ns,tns_ns,hold_ns,cell_area_um2,utilization_pct,cells,flops,slvt_pct"
  puts $metrics $line
  close $metrics
  puts [format "report: %s %s wns %.3f ns, tns %.3f ns, hold %.3f ns" $level $stage $setup_ns $total_ns $hold_ns]
  puts [format "report: %d cells (%d flops, %.1f%% SLVT), %.1f um2, %.1f%% of %.1f um2 placeable" $cells $flops $slvt_share $cell_area $utilization $placeable]
  if {$slvt_share > 25.0} {
    puts "report: the SLVT share is above the limit of 25%"
  }
  report_units
}

# Report where each unit's cells sit
proc report_units {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash < 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set unit [string range $name 0 [expr {$slash - 1}]]
    set box [$inst getBBox]
    if {![info exists count($unit)]} {
      set count($unit) 0
      set x_sum($unit) 0.0
      set y_sum($unit) 0.0
    }
    incr count($unit)
    set x_sum($unit) [expr {$x_sum($unit) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum($unit) [expr {$y_sum($unit) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach unit [lsort [array names count]] {
    set cells $count($unit)
    puts [format "units: %-20s %6d cells, centre %7.1f %7.1f um" $unit $cells [expr {$x_sum($unit) / $cells}] [expr {$y_sum($unit) / $cells}]]
  }
}

# Core area less hard blockages and macros
proc placeable_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {$area - [overlap_with_rows $box] / double($dbu * $dbu)}]
  }
  return [expr {$area + [placeable_macro_area]}]
}

# Macros that sit in the placeable part count into its utilization
proc placeable_macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

proc overlap_with_rows {box} {
  set block [ord::get_db_block]
  set overlap 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set overlap [expr {$overlap + double($dx) * $dy}]
    }
  }
  return $overlap
}
