# Top: clock tree to the 16 tile clock pins
#
# The tile pins get a root buffer of their own, clk_tiles_root, on the clock
# port, and the tree builder buffers its net alone, with its buffers kept
# off the tiles. The tree builder runs once a session, so the register tree
# follows in the clock-tree stage under clk_core_root, which this stage puts
# in front of the registers and clock gates, and which stays off the port
# while this tree is built and repaired.
#
# The tree builder's tree reaches the tiles unevenly, by column and row
# (243 ps at SS in run top-9). Each pin that is early then gets delay
# buffers in front of it, one a round, legalized and timed again each round,
# until it is within 8 ps of the latest pin's arrival after legalization.
# Chains stacked in one go and legalized once moved and left 190 ps.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners place

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Two roots on the port, made by insert_buffer, which keeps the netlist's
# hierarchy in step: the pins of run top-9 that were moved through the
# database alone stayed on the port net in the timing graph. clk_core_root
# takes the registers and clock gates, clk_tiles_root the 16 tile pins.
set clock_net [$block findNet clk]
set tile_pins {}
set core_loads {}
foreach iterm [$clock_net getITerms] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[[[$iterm getInst] getMaster] getName] eq "ciu_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend core_loads $pin
  }
}
if {[llength $tile_pins] != 16} {
  error "clock_tiles: [llength $tile_pins] tile clock pins on the port net, expected 16"
}
set units [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [expr {double([$port_box xMax]) / $units + 2.0}] [expr {double([$port_box yMin]) / $units}]]
# insert_buffer appends a number to the names given (clk_core_root10545)
set core_root [$block findInst [get_full_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -load_pins $core_loads -buffer_name clk_core_root -net_name clk_core -location $root_location]]]
set tile_root [$block findInst [get_full_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -load_pins [lmap iterm $tile_pins {get_pins [[$iterm getInst] getName]/clk}] -buffer_name clk_tiles_root -net_name clk_tiles -location $root_location]]]
if {$core_root eq "NULL" || $tile_root eq "NULL"} {
  error "clock_tiles: the root buffers were not made"
}
set tile_net_name [[[$tile_root findITerm Y] getNet] getName]
puts "clock_tiles: roots [$core_root getName] and [$tile_root getName], tile net $tile_net_name"
global_connect

# The registers leave the port for this stage, so that the long-wire repair
# does not buffer their net as well (run top-9)
disconnect_pin clk [get_pins [$core_root getName]/A]

# Buffer the tile net alone, then its long wires
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tile_net_name -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -obstruction_aware -dont_use_dummy_load
if {[[$tile_root findITerm A] getNet] eq "NULL"} {
  connect_pin clk [get_pins [$tile_root getName]/A]
  puts "clock_tiles: [$tile_root getName]/A reconnected to the clock port"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
estimate_parasitics -placement

# Arrival of clk at a tile pin, in ps at SS
proc tile_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk SS]} {
    error "clock_tiles: no arrival of clk at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $arrivals clk SS]]
}
proc tile_arrivals {tile_pins label} {
  sta::worst_slack_cmd max
  set times [lmap iterm $tile_pins {tile_arrival $iterm}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock_tiles: $label tile pins at SS from %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
  return $times
}

# One delay buffer between a tile pin and its net, just below the pin
proc delay_pin {iterm index} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -buffer_name clk_tile_delay_$index -net_name clk_tile_delay_${index}_net \
    -location [list [expr {double([$box xMin]) / $units}] [expr {max(double([$box yMin]) / $units - 3.0, 0.0)}]]
}

set times [tile_arrivals $tile_pins "tree built and legalized:"]
set target [tcl::mathfunc::max {*}$times]
set index 0
for {set round 0} {$round < 30} {incr round} {
  set added 0
  foreach iterm $tile_pins time $times {
    if {$target - $time > 8.0} {
      delay_pin $iterm $index
      incr index
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  set times [tile_arrivals $tile_pins "round $round, $added buffers:"]
}
puts "clock_tiles: $index delay buffers in front of the tile pins"
tile_arrivals $tile_pins "trimmed:"

# Registers back on the port
connect_pin clk [get_pins [$core_root getName]/A]
check_supplies 0
check_placement -verbose

save_stage clock_tiles
