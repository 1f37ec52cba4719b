# Top's mend of the rerouted ECO database, on its extracted wires: the
# stall columns and the last hold misses
#
# The ECO stage's long-wire repair splits each stall column segment, about
# 125 um over a tile on M7, with a BUFx10. The legalizer cannot place the
# buffer over the tile, so it lands in the channel, beside the next
# repeater in column 3 and about 40 um east of the column in the others.
# In run top-20 the rerouted database then missed setup at SS by 18 to 138
# ps on the four stall pins of row 3, where the ECO stage's estimate,
# before legalization, read +11.8 ps. This stage takes those buffers out
# again, gives each column's repeaters a stronger master and its nets twice
# the width on the upper layers, repairs hold, and routes the changed nets
# again.
#
# Not yet part of the build: make runs no rule that calls it. Its one trial
# (run top-20) ran on a copy of the top's build, with the ECO route's eco.odb
# renamed eco_rerouted.odb, flow/eco_extract.tcl run first with
# EXTRACT_STAGE=eco_rerouted, then this script with the top stages'
# environment; its detailed route held at 89 to 121 violations and was
# stopped.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_common.tcl
read_db $build_dir/eco_rerouted.odb
read_corners
read_tree_constraints
set block [ord::get_db_block]

# The routed wires, extracted in a session of their own by
# flow/eco_extract.tcl. The changed nets are then estimated, with the
# extracted wire capacitance per um of the ECO stage.
set handle [open $platform_dir/setRC.tcl]
set text [read $handle]
close $handle
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> kit_resistance kit_capacitance]} {
  error "eco_mend: no signal wire setting in the kit's setRC.tcl"
}
set capacitance_ratio [expr {[info exists ::env(ECO_MEND_CAP_RATIO)] ? $::env(ECO_MEND_CAP_RATIO) : 1.18}]
set_wire_rc -signal -resistance $kit_resistance -capacitance [expr {$kit_capacitance * $capacitance_ratio}]
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_rerouted.spef
}
eco_report_slack eco_mend "extracted, before"
report_checks -path_delay max -group_path_count 6 -fields {slew cap fanout} -digits 1 -through [get_pins u_stall_column_*_repeater_3/Y] > $build_dir/eco_mend_before_stall.rpt

set pins_before [eco_net_pins $block]
set cells_before [eco_cells $block]

# The long-wire buffers in front of each stall repeater
set stall_buffers {}
foreach repeater [get_cells u_stall_column_*_repeater_*] {
  set net [get_nets -of_objects [get_pins [get_full_name $repeater]/A]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match wire* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
      lappend stall_buffers [get_full_name $cell]
    }
  }
}
if {[llength $stall_buffers] == 0} {
  error "eco_mend: no long-wire buffer in front of a stall repeater"
}
puts "eco_mend: [llength $stall_buffers] long-wire buffers on the stall columns taken out: [lsort $stall_buffers]"
# remove_buffers strips every buffer when its argument matches nothing, so
# it gets the names, not empty, one argument each
set buffers_before [llength [get_cells -hierarchical * -filter "ref_name =~ BUF*"]]
remove_buffers {*}$stall_buffers
set removed [expr {$buffers_before - [llength [get_cells -hierarchical * -filter "ref_name =~ BUF*"]]}]
if {$removed != [llength $stall_buffers]} {
  error "eco_mend: remove_buffers took out $removed buffers, not [llength $stall_buffers]"
}

# Stronger repeaters, each keeping its threshold flavor
foreach repeater [get_cells u_stall_column_*_repeater_*] {
  set master [get_property $repeater ref_name]
  if {![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} $master -> flavor]} {
    error "eco_mend: stall repeater [get_full_name $repeater] is a $master"
  }
  replace_cell $repeater BUFx12f_ASAP7_75t_$flavor
}

# Twice the width on M5 to M7 for the stall column nets. Each segment crosses
# a tile, where only M7 is free and no repeater can stand, and on the kit's
# narrow M7 its 125 um took 82 to 87 ps of wire delay at SS in run top-20.
create_ndr -name stall_wide -width {M5 0.048 M6 0.064 M7 0.064}
set wide 0
foreach repeater [get_cells u_stall_column_*_repeater_*] {
  foreach pin [list [get_full_name $repeater]/A [get_full_name $repeater]/Y] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr stall_wide -net [$net getName]
      incr wide
    }
  }
}
puts "eco_mend: $wide stall column nets at twice the width on M5 to M7"
# The estimate below neither knows the rule nor, for a net that a removed
# buffer joined to another, the wire that it gained
eco_report_slack eco_mend "stall columns mended, estimated"
report_checks -path_delay max -group_path_count 6 -fields {slew cap fanout} -digits 1 -through [get_pins u_stall_column_*_repeater_3/Y] > $build_dir/eco_mend_estimated_stall.rpt

# Hold to the ECO stage's margin
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_hold -hold_margin $hold_margin -max_buffer_percent 1
eco_report_slack eco_mend "after hold repair, estimated"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_mend_estimated_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/eco_mend_estimated_hold.rpt

if {[info exists ::env(ECO_MEND_DRY)]} {
  exit
}
eco_legalize $block $cells_before
eco_route_changed $block $pins_before $cells_before eco_mend
save_stage eco
