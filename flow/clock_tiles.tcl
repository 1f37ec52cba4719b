# Top: clock tree to the 16 tile clock pins
#
# The tile pins get a root buffer of their own, clk_tiles_root, on the clock
# port, and the tree builder buffers its net alone. The tree builder runs
# once a session, so the register tree follows in the clock-tree stage,
# which leaves this tree as it is. The tiles' arrivals differ by column and
# row, by 243 ps at SS (run top-9). Chains of delay buffers in front of the
# early pins, stacked at the pins and legalized into the channels, delayed
# every tile by 450 ps and still left 190 ps (278 buffers), so the tree is
# kept as built: the spread is a listed miss, and hold repair at the top
# covers the hops between tiles.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners place

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Tile pins onto a net of their own
set clock_net [$block findNet clk]
set tile_net [odb::dbNet_create $block clk_tiles]
$tile_net setSigType CLOCK
set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_tiles_root]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$tile_root setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
$tile_root setPlacementStatus PLACED
[$tile_root findITerm A] connect $clock_net
[$tile_root findITerm Y] connect $tile_net
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ciu_tile"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $tile_net
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 16} {
  error "clock_tiles: [llength $tile_pins] tile clock pins, expected 16"
}
global_connect

# Buffer the tile net alone, with the tree's buffers kept off the tiles. The
# tree builder's repair of long clock wires is left to the clock-tree stage:
# here it also buffered the unbuilt register net, whose tree then came out at
# 1.8 ns (run top-9).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets clk_tiles -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -obstruction_aware -dont_use_dummy_load
if {[[$tile_root findITerm A] getNet] eq "NULL"} {
  [$tile_root findITerm A] connect $clock_net
  puts "clock_tiles: clk_tiles_root/A reconnected to the clock port"
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of clk at a tile pin, in ps at SS
proc tile_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk SS]} {
    error "clock_tiles: no arrival of clk at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $arrivals clk SS]]
}
proc report_arrivals {tile_pins label} {
  set times [lmap iterm $tile_pins {tile_arrival $iterm}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock_tiles: $label tile pins at SS from %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
  return $times
}

report_arrivals $tile_pins "tree built:"
detailed_placement
global_connect
estimate_parasitics -placement
report_arrivals $tile_pins "legalized:"
check_supplies 0
check_placement -verbose

save_stage clock_tiles
