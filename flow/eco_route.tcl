# Repair ECO on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/eco_common.tcl
load_stage_corners eco
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_tree_constraints

eco_read_extracted
eco_report_slack eco_route "extracted, before"
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_route_before_electrical.rpt

# Scale the estimate's wire capacitance to the extraction. The resizer
# estimates the nets that it changes with the kit's capacitance per um,
# which reads the loads of repeaters on channel wires low. Nets longer than
# ECO_SAMPLE_LENGTH um are summed here and again on the estimate below.
proc wire_capacitance {net_name} {
  set text [capture {report_net -digits 4 $net_name}]
  if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    error "eco_route: no wire capacitance in the report of $net_name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
# Sum the nets that the timer finds
proc sample_capacitance {names} {
  set sum 0.0
  set found {}
  foreach name $names {
    if {![catch {wire_capacitance $name} value]} {
      set sum [expr {$sum + $value}]
      lappend found $name
    }
  }
  return [list $sum $found]
}
set sample_length [expr {[info exists ::env(ECO_SAMPLE_LENGTH)] ? $::env(ECO_SAMPLE_LENGTH) : 50}]
set sample {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  if {$length > $sample_length} {
    lappend sample [$net getName]
  }
}
lassign [sample_capacitance $sample] extracted_capacitance found
if {[llength $found] < 100} {
  error "eco_route: [llength $found] of [llength $sample] nets over $sample_length um found by name, under 100 to sample"
}
puts "eco_route: [llength $found] of [llength $sample] nets over $sample_length um sampled"
set sample $found

# Record pins, masters and places
set pins_before [eco_net_pins $block]
set cells_before [eco_cells $block]

# Balance the top's tile clock pins on the extracted wires; the tile has
# none
set edits [dict create]
if {$level eq "ciu_top"} {
  # Balance the tile clock pins on the extracted wires. The BUFx2 that drives
  # a pin (clk_tile_delay_* or clk_tile_trim_*) can be taken out, given a
  # stronger master, or get one more BUFx2 in front of it. Edits are chosen
  # one at a time, each the one that most reduces the spread plus the root
  # mean square deviation without widening the spread, while one gains more
  # than 1 ps.
  set tile_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins u_tile_*/clk]]
  proc arrival {pin corner} {
    sta::worst_slack_cmd max
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
  }
  proc pin_driver {pin} {
    set net [get_nets -of_objects $pin]
    return [get_pins -of_objects $net -filter "direction == output"]
  }
  proc tile_pin_buffer {name} {
    return [expr {[string match clk_tile_delay_* $name] || [string match clk_tile_trim_* $name]}]
  }
  set stronger {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set chain_stage [dict create SS {} FF {}]
  set pin_data [dict create]
  foreach pin $tile_pins {
    set tile [get_full_name [get_cells -of_objects $pin]]
    set driver [get_cells -of_objects [pin_driver $pin]]
    set driver_name [get_full_name $driver]
    dict set pin_data $tile driver $driver_name
    dict set pin_data $tile removable [tile_pin_buffer $driver_name]
    set driver_input [get_pins -of_objects $driver -filter "direction == input"]
    foreach corner {SS FF} {
      dict set pin_data $tile $corner [arrival $pin $corner]
      dict set pin_data $tile ${corner}_without [arrival $driver_input $corner]
    }
    # Time each stronger master in place
    set sizes [dict create]
    set master [get_property $driver ref_name]
    if {[tile_pin_buffer $driver_name] && [regexp {^BUFx2_ASAP7_75t_(S?L)$} $master -> flavor]} {
      foreach candidate $stronger {
        set candidate [string map [list _75t_L _75t_$flavor] $candidate]
        replace_cell $driver $candidate
        dict set sizes $candidate [dict create SS [arrival $pin SS] FF [arrival $pin FF]]
      }
      replace_cell $driver $master
    }
    dict set pin_data $tile sizes $sizes
    # Measure chain stage delays
    set cell $driver
    while {1} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set upstream [get_cells -of_objects [pin_driver $input]]
      if {![tile_pin_buffer [get_full_name $upstream]]} {
        break
      }
      set upstream_input [get_pins -of_objects $upstream -filter "direction == input"]
      foreach corner {SS FF} {
        dict lappend chain_stage $corner [expr {[arrival $input $corner] - [arrival $upstream_input $corner]}]
      }
      set cell $upstream
    }
  }
  proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
      error "eco_route: no chain stage to measure"
    }
    if {$count % 2} {
      return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
  }
  set stage_delay [dict create SS [median [dict get $chain_stage SS]] FF [median [dict get $chain_stage FF]]]
  puts [format "eco_route: a BUFx2 chain stage takes %.1f ps at SS and %.1f ps at FF (median of %d stages)" \
    [dict get $stage_delay SS] [dict get $stage_delay FF] [llength [dict get $chain_stage SS]]]

  proc spread {times} {
    set worst 0.0
    foreach corner {SS FF} {
      set values [dict values [dict get $times $corner]]
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $worst
  }
  # Root mean square deviation over both corners. It counts beside the
  # spread, because with two late pins the first edit alone leaves the
  # spread as it is.
  proc deviation {times} {
    set sum 0.0
    set count 0
    foreach corner {SS FF} {
      set values [dict values [dict get $times $corner]]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      foreach value $values {
        set sum [expr {$sum + ($value - $mean) ** 2}]
        incr count
      }
    }
    return [expr {sqrt($sum / $count)}]
  }
  proc report_pins {label times} {
    set ss [dict values [dict get $times SS]]
    set ff [dict values [dict get $times FF]]
    puts [format "eco_route: %s: tile pins at SS from %.1f to %.1f ps, at FF from %.1f to %.1f ps" $label \
      [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
  }
  set times [dict create SS {} FF {}]
  dict for {tile data} $pin_data {
    foreach corner {SS FF} {
      dict set times $corner $tile [dict get $data $corner]
    }
  }
  report_pins "extracted" $times
  set edits [dict create]
  while {1} {
    set now_spread [spread $times]
    set now [expr {$now_spread + [deviation $times]}]
    set best_gain 1.0
    set best {}
    dict for {tile data} $pin_data {
      if {[dict exists $edits $tile]} {
        continue
      }
      set options [dict create add [dict create SS [expr {[dict get $data SS] + [dict get $stage_delay SS]}] \
        FF [expr {[dict get $data FF] + [dict get $stage_delay FF]}]]]
      if {[dict get $data removable]} {
        dict set options remove [dict create SS [dict get $data SS_without] FF [dict get $data FF_without]]
      }
      dict for {master result} [dict get $data sizes] {
        dict set options $master $result
      }
      dict for {option result} $options {
        set trial $times
        foreach corner {SS FF} {
          dict set trial $corner $tile [dict get $result $corner]
        }
        set trial_spread [spread $trial]
        set gain [expr {$now - $trial_spread - [deviation $trial]}]
        if {$trial_spread <= $now_spread + 0.01 && $gain > $best_gain} {
          set best_gain $gain
          set best [list $tile $option $trial]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best tile option times
    dict set edits $tile $option
    puts [format "eco_route: $tile/clk: %s, to a spread of %.1f ps and a deviation of %.1f ps" \
      [expr {$option eq "add" ? "one more BUFx2" : ($option eq "remove" ? "take out [dict get $pin_data $tile driver]" : "[dict get $pin_data $tile driver] to $option")}] [spread $times] [deviation $times]]
  }
  report_pins "estimated after the edits" $times
}

# Strengthen register-tree buffers whose loads read over ECO_CLOCK_SLEW ps
# at SS. The clock-slew limit of 60 ps binds at TT, which this stage does
# not time, and 80 ps at SS is about 55 ps at TT. A heavily loaded clock
# net is limited by its driver rather than its wire, so the buffer gets the
# weakest stronger master that meets the limit, or else the nearest.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 80}]
proc load_slew {net} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set clock_masters {BUFx12f BUFx16f BUFx24}
set clock_sizes [dict create]
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1} {
    continue
  }
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    continue
  }
  set driver [get_cells -of_objects $driver_pin]
  set driver_name [get_full_name $driver]
  set master [get_property $driver ref_name]
  if {![string match clkbuf_* $driver_name] || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(S?L)$} $master -> drive flavor]} {
    continue
  }
  set slew [load_slew $net]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set best {}
  set best_slew $slew
  foreach candidate $clock_masters {
    regexp {x([0-9]+)} $candidate -> candidate_drive
    if {$candidate_drive <= $drive} {
      continue
    }
    replace_cell $driver ${candidate}_ASAP7_75t_$flavor
    set trial [load_slew $net]
    if {$trial < $best_slew} {
      set best ${candidate}_ASAP7_75t_$flavor
      set best_slew $trial
    }
    if {$trial <= $clock_slew_limit} {
      break
    }
  }
  replace_cell $driver $master
  if {$best ne ""} {
    dict set clock_sizes $driver_name $best
    puts [format "eco_route: clock buffer %s (%s) loads at %.1f ps at SS, to %s: %.1f ps" $driver_name $master $slew $best $best_slew]
  } else {
    puts [format "eco_route: clock buffer %s (%s) loads at %.1f ps at SS, no stronger master lowers it" $driver_name $master $slew]
  }
}
puts "eco_route: [dict size $clock_sizes] clock buffers of the register tree to stronger masters"
# Swap them before the resizer's first estimate. Swapped after it, they
# stop the slew repair with EST-0104 (inconsistent parasitics state).
dict for {name master} $clock_sizes {
  replace_cell [get_cells $name] $master
}

# Edit buffers in placement's mode of the estimate, as the global-route
# stage does, then read the extracted wires again
estimate_parasitics -placement
lassign [sample_capacitance $sample] estimated_capacitance found
if {[llength $found] != [llength $sample]} {
  error "eco_route: the sample lost nets between the extraction and the estimate"
}
if {$estimated_capacitance <= 0.0} {
  error "eco_route: the estimate gives the sampled nets no wire capacitance"
}
set capacitance_ratio [expr {$extracted_capacitance / $estimated_capacitance}]
puts [format "eco_route: wire capacitance of %d nets over %s um: %.1f fF extracted, %.1f fF estimated, ratio %.3f" \
  [llength $sample] $sample_length $extracted_capacitance $estimated_capacitance $capacitance_ratio]
if {$capacitance_ratio > 1.0} {
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> kit_resistance kit_capacitance]} {
    error "eco_route: no signal wire setting in the kit's setRC.tcl"
  }
  set_wire_rc -signal -resistance $kit_resistance -capacitance [expr {$kit_capacitance * $capacitance_ratio}]
  estimate_parasitics -placement
  puts [format "eco_route: changed nets estimated at %.4f fF per um (the kit's %.4f)" [expr {$kit_capacitance * $capacitance_ratio}] $kit_capacitance]
}
set added_index 0
dict for {tile option} $edits {
  set driver_name [dict get $pin_data $tile driver]
  if {$option eq "remove"} {
    # remove_buffers strips every buffer when its argument matches nothing
    if {[llength [get_cells $driver_name]] != 1} {
      error "eco_route: buffer $driver_name is missing"
    }
    remove_buffers [get_cells $driver_name]
  } elseif {$option ne "add"} {
    replace_cell [get_cells $driver_name] $option
  } else {
    set location [[$block findInst $driver_name] getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $driver_name/A] \
      -buffer_name clk_tile_eco_$added_index -net_name clk_tile_eco_${added_index}_net \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units + 0.27}]]
    incr added_index
  }
}
eco_read_extracted
if {$level eq "ciu_top"} {
  report_register_offset $tile_pins "eco, clock set:"
}

# Repair on the extracted wires. Nets that keep their pins are timed on
# their extracted wires, and the resizer estimates the nets that it changes.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
# Keep a wide slew and capacitance margin, in percent, because new
# repeaters read far slower once extracted than on the estimate
set electrical_margin [expr {[info exists ::env(ECO_ELECTRICAL_MARGIN)] ? $::env(ECO_ELECTRICAL_MARGIN) : 20}]

# Split long wires on nearly critical paths every ECO_MAX_WIRE um, whatever
# the resizer estimates of them, because the setup repair leaves long
# channel wires whole. Only nets whose driver has under ECO_CRITICAL_SLACK
# ps of setup slack are split, since splitting every long wire adds
# thousands of buffers. The slack is read on the extracted wires before
# any repair, which would replace some of them by estimates.
set max_wire [expr {[info exists ::env(ECO_MAX_WIRE)] ? $::env(ECO_MAX_WIRE) : 120}]
set critical_slack [expr {[info exists ::env(ECO_CRITICAL_SLACK)] ? $::env(ECO_CRITICAL_SLACK) : 100}]
sta::worst_slack_cmd max
set critical_nets [dict create]
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set slack ""
  if {[llength $drivers] == 1} {
    set slack [get_property $drivers slack_max]
  }
  if {[string is double -strict $slack] && $slack < $critical_slack} {
    dict set critical_nets [[sta::sta_to_db_net $net] getName] 1
  }
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
eco_report_slack eco_route "after the slew and capacitance repair"
# Hold every older net that is not critical. Nets go by their database
# names, which escape the brackets of bus bits where the timer's do not.
set held {}
foreach net [get_nets -hierarchical *] {
  set name [[sta::sta_to_db_net $net] getName]
  if {![dict exists $critical_nets $name] && [dict exists $pins_before $name]} {
    lappend held $net
  }
}
puts "eco_route: [llength $held] nets held, [dict size $critical_nets] nets with under $critical_slack ps of setup slack on the extracted wires, and the nets that the slew repair made, open to the long-wire repair"
set_dont_touch $held
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire
unset_dont_touch $held
eco_report_slack eco_route "after the long-wire repair"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
eco_report_slack eco_route "after setup repair"
repair_hold -hold_margin $hold_margin -max_buffer_percent 2
eco_report_slack eco_route "after hold repair"
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_route_estimated_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $build_dir/eco_route_estimated_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/eco_route_estimated_hold.rpt

# Legalize new and changed cells
eco_legalize $block $cells_before

# Save the edited database. The stage of flow/eco_reroute.tcl routes every
# net of it again.
write_db $build_dir/eco_edited.odb
puts "eco_route: saved $build_dir/eco_edited.odb, [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before"
