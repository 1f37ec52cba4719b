# Clock skew across the hierarchy

set check_name clock_skew

# Clock arrivals carry no reconvergence credit, and without it the timer
# needs less than half the memory
sta::set_crpr_enabled 0
source [file join [file dirname [info script]] flat_load.tcl]
set skew_limit_ps [setting SKEW_LIMIT_PS 100]
set neighbour_limit_ps [setting NEIGHBOUR_SKEW_LIMIT_PS 40]

# Take each sink at the middle of its early and late arrival, which leaves
# the derates out and keeps the tree's own imbalance
proc nominal_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Sinks: register clock pins by place, and the SRAMs' clock pins
set arrival {}
set groups {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set time [nominal_arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  dict set arrival $name $time
  set place [tile_of $name]
  dict lappend groups [expr {$place eq "ciu_top" ? "top registers" : $place}] $name
}
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set time [nominal_arrival $pin]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    dict set arrival $name $time
    dict lappend groups "SRAM clock pins" $name
  }
}
progress "[dict size $arrival] clock sinks of clk, [llength $unclocked] without an arrival"

proc statistics {names} {
  global arrival
  set times [lmap name $names {dict get $arrival $name}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set verdicts {}

proc verdict {good text} {
  lappend ::verdicts "[expr {$good ? "PASS" : "FAIL"}] $text"
}

# Insertion delay by group
puts [format "%-16s %7s %8s %8s %8s" sinks count "min ps" "mean ps" "max ps"]
set order [concat [list "top registers" "SRAM clock pins"] $tiles]
foreach group $order {
  if {![dict exists $groups $group]} {
    puts [format "%-16s %7d %8s %8s %8s" $group 0 - - -]
    continue
  }
  set names [dict get $groups $group]
  lassign [statistics $names] low mean high
  set mean_of($group) $mean
  puts [format "%-16s %7d %8.1f %8.1f %8.1f" $group [llength $names] $low $mean $high]
}
# The top's registers by unit, which shows where the register tree spreads
if {[dict exists $groups "top registers"]} {
  set units {}
  foreach name [dict get $groups "top registers"] {
    set head [lindex [split $name /] 0]
    dict lappend units [expr {[string match u_* $head] ? $head : "(top)"}] $name
  }
  foreach unit [lsort [dict keys $units]] {
    lassign [statistics [dict get $units $unit]] low mean high
    puts [format "  %-22s %7d %8.1f %8.1f %8.1f" $unit [llength [dict get $units $unit]] $low $mean $high]
  }
}
set missing {}
foreach group $order {
  if {![dict exists $groups $group]} {
    lappend missing $group
  }
}
set sram_sinks [expr {[dict exists $groups "SRAM clock pins"] ? [llength [dict get $groups "SRAM clock pins"]] : 0}]
verdict [expr {![llength $missing] && ![llength $unclocked] && [llength $srams] > 0 && $sram_sinks == [llength $srams]}] \
  "insertion delay: [llength $order] groups, [llength $missing] of them without sinks, [llength $unclocked] sinks without an arrival, $sram_sinks clock pins on [llength $srams] SRAMs"

# Skew across the hierarchy
set ranked [lsort -real -stride 2 -index 1 $arrival]
set earliest [lrange $ranked 0 1]
set latest [lrange $ranked end-1 end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "hierarchy: earliest %s at %.1f ps, latest %s at %.1f ps" {*}$earliest {*}$latest]
verdict [expr {$skew <= $skew_limit_ps}] [format "skew across the hierarchy: %.1f ps, at most %s ps" $skew $skew_limit_ps]

# Neighbouring tiles of a column, at their mean arrival
set worst_mean ""
foreach tile $tiles {
  if {![regexp {_r(\d+)_c(\d+)$} $tile -> row column]} {
    continue
  }
  set above [lsearch -inline -regexp $tiles "_r[expr {$row + 1}]_c${column}\$"]
  if {$above eq "" || ![info exists mean_of($tile)] || ![info exists mean_of($above)]} {
    continue
  }
  set difference [expr {abs($mean_of($above) - $mean_of($tile))}]
  puts [format "neighbours: %s and %s, means %.1f ps apart" $tile $above $difference]
  if {$worst_mean eq "" || $difference > [lindex $worst_mean 0]} {
    set worst_mean [list $difference $tile $above]
  }
}
if {$worst_mean eq ""} {
  verdict 0 "neighbour skew at mean arrival: no pair of neighbouring tiles"
} else {
  verdict [expr {[lindex $worst_mean 0] <= $neighbour_limit_ps}] \
    [format "neighbour skew at mean arrival: %.1f ps between %s and %s, at most %s ps" {*}$worst_mean $neighbour_limit_ps]
}

# Launch and capture registers of every chain hop between neighbouring tiles
set hop_pins {}
foreach tile $tiles {
  regexp {_r(\d+)_c(\d+)$} $tile -> row column
  if {$row > 0} {
    lappend hop_pins {*}[get_pins [list $tile/bcast_in_* $tile/hit_out_ready]]
  }
  if {[lsearch -regexp $tiles "_r[expr {$row + 1}]_c${column}\$"] >= 0} {
    lappend hop_pins {*}[get_pins $tile/hit_in_*]
  }
}
set pairs 0
set worst_pair ""
foreach path_end [find_timing_paths -through $hop_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set register [[get_property $path_end startpoint] instance]
  if {$register eq "NULL"} {
    continue
  }
  set launch [get_full_name [get_pins -of_objects $register -filter "is_register_clock == 1"]]
  set capture [get_full_name [[$path_end target_clk_path] pin]]
  if {[tile_of $launch] eq [tile_of $capture] || ![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
    continue
  }
  incr pairs
  set difference [expr {abs([dict get $arrival $launch] - [dict get $arrival $capture])}]
  if {$worst_pair eq "" || $difference > [lindex $worst_pair 0]} {
    set worst_pair [list $difference $launch $capture]
  }
}
progress "$pairs launch and capture pairs across [llength $hop_pins] chain-hop pins"
if {$worst_pair eq ""} {
  verdict 0 "neighbour skew on chain hops: no path found"
} else {
  verdict [expr {[lindex $worst_pair 0] <= $neighbour_limit_ps}] \
    [format "neighbour skew on chain hops: %.1f ps from %s to %s over %d pairs, at most %s ps" {*}$worst_pair $pairs $neighbour_limit_ps]
}

# Results
set failed 0
foreach line $verdicts {
  puts $line
  if {[string match FAIL* $line]} {
    incr failed
  }
}
puts "clock_skew: $mode at $corner, [expr {[llength $verdicts] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
