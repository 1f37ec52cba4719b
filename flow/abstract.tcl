# Abstract and timing view of a level at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
load_stage $stage $corner

# The views take no drivers: a driving cell on the clock port would be
# counted into every arc, and the top applies its own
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

# Measure what 5% OCV takes from each input's worst setup path.
# write_timing_model leaves derates out, and the top derates only its own
# cells, its wires and the view's delay arcs, so an input path and the clock
# that captures it inside the level would otherwise go without them.
set inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
proc input_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    foreach edge {rise fall} {
      dict set slacks [get_full_name $port] $edge [get_property $port slack_max_$edge]
    }
  }
  return $slacks
}
set plain [input_slacks $inputs]
foreach delay {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $delay
  set_timing_derate -late 1.05 $delay
}
set derated [input_slacks $inputs]

# Add that to the setup arcs, and limit the slew at the data inputs to the
# one that their arcs were timed at
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set handle [open $view_dir/${level}_$corner.lib]
set lines [split [read -nonewline $handle] \n]
close $handle
set handle [open $view_dir/${level}_$corner.lib w]
set pin ""
set type ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {(rise|fall)_constraint} $line -> edge
  if {$type eq "setup_rising" && [dict exists $plain $pin]
      && [regexp {^(\s*)values\("([-0-9.]+)"\);} $line -> indent value]} {
    set margin [expr {[dict get $plain $pin $edge] - [dict get $derated $pin $edge]}]
    set line [format {%svalues("%.5f");} $indent [expr {$value + $margin}]]
  }
  puts $handle $line
  if {[info exists input_slew] && [regexp {^(\s*)direction : input;} $line -> indent]
      && $pin ne "" && $pin ni $clock_ports && $pin ni {VDD VSS}} {
    puts $handle "${indent}max_transition : $input_slew;"
  }
}
close $handle
puts "abstract: wrote $view_dir/${level}_$corner.lib"

# One corner writes the abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: wrote $view_dir/$level.lef"
}
