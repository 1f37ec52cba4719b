# Flat timing of the stall and broadcast paths

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set limit_ps [setting MIN_SLACK_PS 0]
set report_file $output_dir/flat_timing_${mode}_$corner.rpt
file delete $report_file

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# Keep the pins that carry a setup or hold check. A trace also ends where
# case analysis holds a gate's output, and such an end is no endpoint.
proc checked_endpoints {pins} {
  set result {}
  foreach pin $pins {
    set checked 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set role [[$edges next] role]
      if {[string match *setup* $role] || [string match *hold* $role]} {
        set checked 1
      }
    }
    $edges finish
    if {$checked} {
      lappend result [get_full_name $pin]
    }
  }
  progress "[llength $result] of [llength $pins] trace ends carry a check"
  return $result
}

# Worst slack at each tile and at the top, and the endpoints that a path reaches
proc worst_by_place {side arguments} {
  set worst {}
  set timed {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set place [tile_of $endpoint]
    set slack [expr {[$path_end slack] * 1e12}]
    dict set timed $endpoint 1
    if {![dict exists $worst $place] || $slack < [dict get $worst $place]} {
      dict set worst $place $slack
    }
  }
  return [list $worst $timed]
}

# Time one group both ways, write its worst paths and count its endpoints by place
proc time_group {item arguments endpoints} {
  global report_file
  lassign [worst_by_place max $arguments] setup timed_setup
  lassign [worst_by_place min $arguments] hold timed_hold
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -digits 1 >> $report_file
  report_checks {*}$arguments -path_delay min -format full_clock_expanded -digits 1 >> $report_file

  set count {}
  set untimed {}
  foreach endpoint $endpoints {
    dict incr count [tile_of $endpoint]
    if {![dict exists $timed_setup $endpoint] || ![dict exists $timed_hold $endpoint]} {
      lappend untimed $endpoint
    }
  }
  progress "$item: [llength $endpoints] endpoints, [llength $untimed] of them untimed"
  return [list $setup $hold $count $untimed]
}

proc minimum {values} {
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc slack_text {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format "%.1f" $value]
}

set rows {}
set verdicts {}

proc table_row {item place setup hold endpoints} {
  lappend ::rows [format "%-32s %-14s %10s %10s %9s" $item $place [slack_text $setup] [slack_text $hold] $endpoints]
}

# Judge an item: slacks present and above the limit, nothing untimed, no other fault
proc verdict {item setup hold endpoints untimed faults} {
  global limit_ps
  if {$endpoints eq "0"} {
    lappend faults "no path"
  }
  if {$setup eq "" || $setup < $limit_ps} {
    lappend faults "setup [slack_text $setup] ps"
  }
  if {$hold eq "" || $hold < $limit_ps} {
    lappend faults "hold [slack_text $hold] ps"
  }
  if {[llength $untimed]} {
    lappend faults "[llength $untimed] untimed endpoints ([lrange $untimed 0 2])"
  }
  set text "$item: setup [slack_text $setup] ps, hold [slack_text $hold] ps at $endpoints endpoints, limit $limit_ps ps"
  if {[llength $faults]} {
    lappend ::verdicts "FAIL $text: [join $faults {, }]"
  } else {
    lappend ::verdicts "PASS $text"
  }
}

# Find the stall's flops: one column register behind each column's stall
# pins, and the strip's register beside them in u_stall_control
set stall_pins [get_pins [lmap tile $tiles {string cat $tile /stall}]]
set stall_starts [get_fanin -to $stall_pins -flat -startpoints_only]
if {![llength $stall_starts]} {
  error "$check_name: nothing drives the tiles' stall pins"
}
progress "stall pins of the tiles start at [join [names $stall_starts] { }]"
set stall_faults {}
set column_count [llength [lsort -unique [lmap tile $tiles {regsub {^.*_c} $tile {}}]]]
if {[llength $stall_starts] != $column_count} {
  lappend stall_faults "[llength $stall_starts] startpoints behind the tiles' stall pins, expected one register for each of $column_count columns"
}
set stall_registers [lmap start $stall_starts {$start instance}]
foreach register $stall_registers {
  if {[tile_of [get_full_name $register]] ne "ciu_top"} {
    lappend stall_faults "[get_full_name $register] drives a stall pin from inside a tile"
  }
}
set strip_register [get_cells -quiet u_stall_control/stall*]
if {[llength $strip_register] != 1} {
  error "$check_name: [llength $strip_register] cells match u_stall_control/stall*, expected the strip's stall register"
}
if {[get_full_name $strip_register] ni [names $stall_registers]} {
  lappend stall_registers $strip_register
}

# Check that the copies share one D input, by the registers behind it
set shared ""
foreach register $stall_registers {
  set data [get_pins -of_objects $register -filter "direction == input && name == D"]
  set sources [lsort [names [get_fanin -to $data -flat -startpoints_only]]]
  if {$shared eq ""} {
    set shared $sources
  } elseif {$sources ne $shared} {
    lappend stall_faults "[get_full_name $register] has a D input of its own"
  }
}
progress "[llength $stall_registers] stall registers share a D input from [llength $shared] registers"
set stall_output [get_pins -of_objects $stall_registers -filter "direction == output"]
set stall_endpoints [checked_endpoints [get_fanout -from $stall_output -flat -endpoints_only]]
lassign [time_group stall [list -from $stall_registers] $stall_endpoints] setup hold count untimed

# Tabulate the stall by place, the top first
set stall_total 0
foreach place [concat ciu_top $tiles] {
  set reached [expr {[dict exists $count $place] ? [dict get $count $place] : 0}]
  set place_setup [expr {[dict exists $setup $place] ? [dict get $setup $place] : ""}]
  set place_hold [expr {[dict exists $hold $place] ? [dict get $hold $place] : ""}]
  table_row stall $place $place_setup $place_hold $reached
  incr stall_total $reached
  if {$place ne "ciu_top" && $reached == 0} {
    lappend stall_faults "no endpoint in $place"
  }
}
verdict stall [minimum [dict values $setup]] [minimum [dict values $hold]] $stall_total $untimed $stall_faults

# Time each broadcast hop into a row
set row_count [llength [lsort -unique [lmap tile $tiles {regsub {_c\d+$} $tile {}}]]]
for {set row 0} {$row < $row_count} {incr row} {
  set row_tiles [lsearch -all -inline -regexp $tiles "_r${row}_c\\d+\$"]
  set hop_pins [get_pins [lmap tile $row_tiles {string cat $tile {/bcast_in_*}}]]
  set item "broadcast row $row"

  # Check where the hop starts
  set faults {}
  set source [expr {$row == 0 ? "command register" : "row [expr {$row - 1}]"}]
  set registers 0
  set others {}
  set starts [get_fanin -to $hop_pins -flat -startpoints_only]
  foreach start $starts {
    set name [get_full_name $start]
    set place [tile_of $name]
    set expected [expr {$row == 0 ? $place eq "ciu_top" : [string match "*_r[expr {$row - 1}]_c*" $place]}]
    if {![get_property $start is_register_clock]} {
      lappend others $name
    } elseif {$expected} {
      incr registers
    } else {
      lappend faults "a register in $place starts a hop into row $row"
    }
  }
  if {$row == 0} {
    progress "$item: the command register has $registers flops"
  } else {
    progress "$item: $registers operand flops of row [expr {$row - 1}] start it"
  }
  if {[llength $others]} {
    progress "$item: [llength $others] startpoints are no registers ([lrange $others 0 2])"
  }

  set endpoints [checked_endpoints [get_fanout -from $hop_pins -flat -endpoints_only]]
  lassign [time_group $item [list -from $starts -through $hop_pins] $endpoints] setup hold count untimed
  foreach tile $row_tiles {
    set reached [expr {[dict exists $count $tile] ? [dict get $count $tile] : 0}]
    set tile_setup [expr {[dict exists $setup $tile] ? [dict get $setup $tile] : ""}]
    set tile_hold [expr {[dict exists $hold $tile] ? [dict get $hold $tile] : ""}]
    table_row "broadcast from $source" $tile $tile_setup $tile_hold $reached
    if {$reached == 0} {
      lappend faults "no endpoint in $tile"
    }
  }
  set foreign [lsearch -all -inline -not -regexp [dict keys $count] "_r${row}_c\\d+\$"]
  if {[llength $foreign]} {
    lappend faults "endpoints outside row $row in [join $foreign { }]"
  }
  verdict $item [minimum [dict values $setup]] [minimum [dict values $hold]] [llength $endpoints] $untimed $faults
}

# Time the whole design
foreach side {max min} {
  set worst ""
  set path ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path "from [get_full_name [get_property $path_end startpoint]] to [get_full_name [$path_end pin]]"
    }
  }
  set overall($side) $worst
  progress "whole design, [expr {$side eq "max" ? "setup" : "hold"}]: [slack_text $worst] ps $path"
}
report_checks -path_delay min_max -format full_clock_expanded -digits 1 >> $report_file
table_row "whole design" ciu_top $overall(max) $overall(min) all
verdict "whole design" $overall(max) $overall(min) all {} {}

# Print the results
puts [format "%-32s %-14s %10s %10s %9s" item place "setup ps" "hold ps" endpoints]
foreach row $rows {
  puts $row
}
puts "flat_timing: worst paths in $report_file"
set failed 0
foreach line $verdicts {
  puts $line
  if {[string match FAIL* $line]} {
    incr failed
  }
}
puts "flat_timing: $mode at $corner, [expr {[llength $verdicts] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
