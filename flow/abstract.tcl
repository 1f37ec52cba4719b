# Abstract and timing view of a level at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
load_stage $stage $corner

# The views take the clock alone: a driving cell on the clock port would be
# counted into every arc, and the top applies its own drivers and derates
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted wires once routed; views of an earlier stage estimate them from
# the placement
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

# The registers' mean clock latency from the clock pin, which the top's
# clock tree adds to its arrival at the pin
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set latency [mean_clock_arrival clk]
set handle [open $view_dir/${level}_$corner.latency w]
puts $handle [format %.1f $latency]
close $handle
puts [format "abstract: mean register clock latency %.1f ps at $corner" $latency]

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "abstract: wrote $view_dir/${level}_$corner.lib"

# One corner writes the abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: wrote $view_dir/$level.lef"
}
