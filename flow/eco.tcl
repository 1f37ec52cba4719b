# Timing ECO on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners route
set block [ord::get_db_block]

read_tree_constraints

# Extract the wires as the final stage does
proc extract {} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}
extract
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/eco_before_hold.rpt

set swaps_file [open $build_dir/eco_swaps.txt w]

# Choose threshold-flavor swaps only. LVT and SLVT cells differ only in
# their implant, so the routed wires stay as they are. A swap in this
# session drops the wires of the cell's nets, so only the list is kept, and
# flow/eco_apply.py makes the swaps on the routed database.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Start the incremental router, without which a swap crashes. No net is
# routed again.
global_route -start_incremental

# Keep the hold repair's delay cells, which the vt_swap move turns into
# buffers
set delay_cells [get_cells -quiet -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"]
puts "eco: [llength $delay_cells] delay cells kept"
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# Swap the LVT drivers of slew misses to SLVT, in three rounds at most
proc slew_violations {} {
  set text [capture {report_check_types -max_slew -violators}]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}
for {set round 0} {$round < 3} {incr round} {
  set violations [slew_violations]
  puts "eco: slew round $round, [llength $violations] pins over the limit"
  set drivers {}
  foreach pin $violations {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[string match *_ASAP7_75t_L $master]} {
      replace_cell [get_cells $name] [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name is a new cell"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[string map {_ASAP7_75t_SL _ASAP7_75t_L} $new] ne [string map {_ASAP7_75t_SL _ASAP7_75t_L} $old]} {
      error "eco: $name changed from $old to $new, more than its flavor"
    }
    incr swapped
    puts "eco: $name $old to $new"
    puts $swaps_file "$name $new"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the cell count changed"
}
puts "eco: $swapped cells swapped to another threshold flavor"
close $swaps_file
puts [format "eco: estimated after the swaps, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [slew_violations]]]
