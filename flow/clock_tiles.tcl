# Top clock tree to the tile pins

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners place

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
# Use the strongest buffer, whose input (2.3 fF at SS) the branches' wires
# of up to 30 fF dwarf
set tree_cell BUFx24_ASAP7_75t_L

# Sort the port net's loads
set clock_net [$block findNet clk]
set core_loads {}
set retime_pins {}
set column_pins {}
array set tile_pin {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match "u_scan_retime/*" [$inst getName]]} {
    lappend retime_pins $iterm
  } elseif {[regexp {^u_(stall|reset)_column_([0-3])/} [$inst getName] -> kind column]} {
    dict lappend column_pins $column $iterm
  } elseif {[[$inst getMaster] getName] eq "ciu_tile"} {
    if {![regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
      error "clock_tiles: tile [$inst getName] is not named by row and column"
    }
    set tile_pin($row,$column) $iterm
  } else {
    lappend core_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {[array size tile_pin] != 16} {
  error "clock_tiles: [array size tile_pin] tile clock pins on the port net, expected 16"
}

# Check the scan retiming flops, which get branches of the tile tree below
# because on the register tree they pulled its H-tree over the whole die
if {[llength $retime_pins] != 128} {
  error "clock_tiles: [llength $retime_pins] scan retiming flops on the port net, expected 128"
}

# Check the column registers of the stall and the reset, two under each
# column, which hang on the clock net of their column's row-0 tile for the
# same reason: on the register tree those of the outer columns came about
# 150 ps after the top's other registers at SS
foreach column {0 1 2 3} {
  if {![dict exists $column_pins $column] || [llength [dict get $column_pins $column]] != 2} {
    error "clock_tiles: column $column has not two column registers on the port net"
  }
}

# Find pin centres, channel lines and the centre channel, in um
proc centre {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
for {set column 0} {$column < 4} {incr column} {
  set pin_x($column) [lindex [centre [$tile_pin(0,$column) getBBox]] 0]
}
for {set row 0} {$row < 4} {incr row} {
  set line_y($row) [expr {[lindex [centre [$tile_pin($row,0) getBBox]] 1] - 3.0}]
}
set column_1 [[$tile_pin(0,1) getInst] getBBox]
set column_2 [[$tile_pin(0,2) getInst] getBBox]
set channel_x [expr {([$column_1 xMax] + [$column_2 xMin]) / 2.0 / $units}]
set row_x [expr {($pin_x(0) + $pin_x(3)) / 2.0}]

# Make the registers' root, off the clock while this stage runs
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {double([$core_box xMin]) / $units + 1.0}]
set root_y [expr {double([$port_box yMin]) / $units + 1.0}]
set core_root [$block findInst [get_full_name [insert_buffer -buffer_cell $tree_cell -net clk -load_pins $core_loads -buffer_name clk_core_root -net_name clk_core -location [list $channel_x $line_y(0)]]]]
if {$core_root eq "NULL"} {
  error "clock_tiles: the root buffer of the registers was not made"
}
disconnect_pin clk [get_pins [$core_root getName]/A]

# Build the tile pins' H-tree by hand, since the tree builder skips a net
# that insert_buffer made and gives the 16 pins alone two leaves with about
# 1 mm of wire each. The tree from the leaves up: a leaf for each half row
# between the pins of columns 0 and 1 (2 and 3), a drop in front of it, a
# middle halfway to the row's centre, the row node, a turn where the branch
# leaves the vertical channel between columns 1 and 2, a pair node level with
# the middle of rows 0 and 1 (2 and 3), a repeater, and the centre. Each node
# drives two equal branches.

# Make one tree buffer in front of the given pins, checked to drive them
# alone, since insert_buffer has split the loads of one call among clones
set ::tree_buffers {}
proc tree_buffer {pins name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $::tree_cell -net clk -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]]]]
  if {$inst eq "NULL"} {
    error "clock_tiles: buffer $name was not made"
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] != [llength $pins] + 1} {
    error "clock_tiles: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins, not the [llength $pins] given"
  }
  lappend ::tree_buffers $inst
  return [get_pins [$inst getName]/A]
}

# Run row 0's branches in channel 1 with row 1's, with a drop buffer above
# each leaf feeding it across the tile on M7, since the global router takes
# branches in the crowded band round by channel 1 anyway. The other rows
# have their drop beside their leaf, so the rows differ by the drop's wire
# alone, which the trim below takes up.
set branch_y(0) $line_y(1)
for {set row 1} {$row < 4} {incr row} {
  set branch_y($row) $line_y($row)
}
for {set row 0} {$row < 4} {incr row} {
  set y $branch_y($row)
  set middles {}
  foreach half {0 1} {
    set left [expr {2 * $half}]
    set leaf_x [expr {($pin_x($left) + $pin_x([expr {$left + 1}])) / 2.0}]
    set pins [lmap column [list $left [expr {$left + 1}]] {get_pins [[$tile_pin($row,$column) getInst] getName]/clk}]
    set leaf [tree_buffer $pins clk_tiles_leaf_${row}_$half $leaf_x $line_y($row)]
    set leaf [tree_buffer [list $leaf] clk_tiles_drop_${row}_$half $leaf_x $y]
    lappend middles [tree_buffer [list $leaf] clk_tiles_middle_${row}_$half [expr {($leaf_x + $row_x) / 2.0}] $y]
  }
  set row_input($row) [tree_buffer $middles clk_tiles_row_$row $row_x $y]
}
set centre_y [expr {($line_y(0) + $line_y(1) + $line_y(2) + $line_y(3)) / 4.0}]
set repeaters {}
foreach pair {0 1} {
  set low [expr {2 * $pair}]
  set high [expr {$low + 1}]
  set pair_y [expr {($line_y($low) + $line_y($high)) / 2.0}]
  # Add a repeater where each branch turns into its row's channel, to keep
  # the slew at the row nodes low
  set turns [lmap row [list $low $high] {tree_buffer [list $row_input($row)] clk_tiles_turn_$row $channel_x $branch_y($row)}]
  set pair_input [tree_buffer $turns clk_tiles_pair_$pair $channel_x $pair_y]
  lappend repeaters [tree_buffer [list $pair_input] clk_tiles_repeater_$pair $channel_x [expr {($pair_y + $centre_y) / 2.0}]]
}
set input [tree_buffer $repeaters clk_tiles_centre $channel_x $centre_y]

# Run the trunk from the centre back to the port: down the vertical channel
# to channel 1, west to the vertical channel between columns 0 and 1, down
# to the band and west along it to the port, with a repeater every 140 um or
# less. The trunk leaves the band before the SRAMs, where the global router
# took it round by channel 1.
set column_0 [[$tile_pin(0,0) getInst] getBBox]
set west_channel_x [expr {([$column_0 xMax] + [$column_1 xMin]) / 2.0 / $units}]
set path [list [list $channel_x $centre_y] [list $channel_x $line_y(1)] [list $west_channel_x $line_y(1)] \
  [list $west_channel_x $line_y(0)] [list $root_x $line_y(0)] [list $root_x $root_y]]
set length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {int(ceil($length / 140.0))}]
proc along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $step} {
      set f [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {[lindex $from 0] + $f * ([lindex $to 0] - [lindex $from 0])}] [expr {[lindex $from 1] + $f * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}
for {set k 1} {$k < $segments} {incr k} {
  lassign [along $path [expr {$length * $k / $segments}]] x y
  set input [tree_buffer [list $input] clk_tiles_trunk_$k $x $y]
}
set tile_root_pin [tree_buffer [list $input] clk_tiles_root $root_x $root_y]

# Hang the registers' root on row 0's turn node through a feed buffer, so
# that the register tree and the tiles share the trunk and the H-tree down
# to that node. Past it the two sides are shorter and alike, so less of the
# clock path scales apart from SS to FF and less of it is derated.
set turn_net [get_full_name [get_nets -of_objects [get_pins clk_tiles_turn_0*/Y]]]
connect_pin $turn_net [get_pins [$core_root getName]/A]
set feed [$block findInst [get_full_name [insert_buffer -buffer_cell $tree_cell -net $turn_net -load_pins [get_pins [$core_root getName]/A] \
  -buffer_name clk_core_feed -net_name clk_core_feed_net -location [list $channel_x [expr {($line_y(0) + $line_y(1)) / 2.0}]]]]]
if {$feed eq "NULL"} {
  error "clock_tiles: the feed of the registers' root was not made"
}
puts "clock_tiles: [$core_root getName] behind [$feed getName] on $turn_net"

# Route the feed 100 um out along the band and back before the root, so
# that the registers' clock takes most of its extra delay in wire. The
# tiles' side past the turn node is mostly wire and scales less from SS to
# FF than a chain of delay buffers, which alone left the registers 25 ps late
# at SS and 25 ps early at FF. The detour buffers are named as part of the
# registers' delay chain, which the global-route stage lengthens or shortens
# to match the two trees again on the routed wires.
set detour {}
foreach step {1} {
  lappend detour [list [expr {$channel_x - 100.0 * $step}] $line_y(0)]
}
set load [get_pins [$core_root getName]/A]
foreach location [lreverse $detour] {
  set stage [insert_buffer -buffer_cell $tree_cell -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
    -buffer_name clk_delay_detour -net_name clk_delay_detour_net -location $location]
  set load [get_pins [get_full_name $stage]/A]
}
puts "clock_tiles: [llength $detour] detour buffers between [$feed getName] and [$core_root getName]"
set tile_root [lindex $::tree_buffers end]
puts [format "clock_tiles: [llength $::tree_buffers] tree buffers, trunk %.1f um in $segments segments, root [$tile_root getName]" $length]
global_connect

# Hang each group of scan retiming flops on the clock net of the first tile
# of the row above it, and each column's column registers on the net of its
# row-0 tile. The branches are made here, before any wire is
# estimated, because a pin moved after the estimate stops the next one with
# EST-0104. After the trim, delay buffers at the tap bring each group's
# mean arrival to the tiles' registers at SS and FF alike.
proc insts_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre [$inst getBBox]] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc new_buffer {cell pins name location} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -net clk -load_pins $pins -buffer_name $name -net_name ${name}_net -location $location]]]
  if {$inst eq "NULL"} {
    error "clock_tiles: buffer $name was not made"
  }
  return $inst
}
set retime_groups {}
foreach iterm $retime_pins {
  set flop_top [[[$iterm getInst] getBBox] yMax]
  set row_above ""
  for {set row 0} {$row < 4} {incr row} {
    set bottom [[[$tile_pin($row,0) getInst] getBBox] yMin]
    if {$bottom >= $flop_top && ($row_above eq "" || $bottom < $row_bottom)} {
      set row_above $row
      set row_bottom $bottom
    }
  }
  if {$row_above eq ""} {
    error "clock_tiles: [[$iterm getInst] getName] lies under no tile row"
  }
  dict lappend retime_groups $row_above $iterm
}
# Branch from a tile-tree net: a driver beside the pins, a BUFx24 halfway
# where the way is long, and a BUFx4 at the tap
proc tap_branch {name pins tap_net driver_cell} {
  set tap_driver NULL
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_driver [$iterm getInst]
    }
  }
  if {$tap_driver eq "NULL"} {
    error "clock_tiles: the tap net [$tap_net getName] of $name has no driver"
  }
  set group_location [insts_centre [lmap iterm $pins {$iterm getInst}]]
  set tap_location [insts_centre [list $tap_driver]]
  set driver [new_buffer $driver_cell [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] $name $group_location]
  set next $driver
  set way [expr {abs([lindex $group_location 0] - [lindex $tap_location 0]) + abs([lindex $group_location 1] - [lindex $tap_location 1])}]
  if {$way > 95.0} {
    set next [new_buffer $::tree_cell [list [get_pins [$driver getName]/A]] ${name}_feed \
      [list [expr {([lindex $group_location 0] + [lindex $tap_location 0]) / 2.0}] [expr {([lindex $group_location 1] + [lindex $tap_location 1]) / 2.0}]]]
  }
  set first [new_buffer BUFx4_ASAP7_75t_L [list [get_pins [$next getName]/A]] ${name}_delay $tap_location]
  disconnect_pin clk [get_pins [$first getName]/A]
  connect_pin [$tap_net getName] [get_pins [$first getName]/A]
  return [list $pins $driver $first $tap_location [$tap_net getName]]
}
set branches {}
foreach row [lsort -integer [dict keys $retime_groups]] {
  set pins [dict get $retime_groups $row]
  set driver_cell [expr {[llength $pins] > 32 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  dict set branches "scan retiming row $row" [tap_branch clk_retime_r$row $pins [$tile_pin($row,0) getNet] $driver_cell]
}
dict for {column pins} $column_pins {
  dict set branches "column registers $column" [tap_branch clk_column_$column $pins [$tile_pin(0,$column) getNet] BUFx4_ASAP7_75t_L]
}
global_connect

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement

# Arrival at a tile pin, in ps
proc tile_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    error "clock_tiles: no arrival of clk at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}
set tile_pins [lmap key [lsort [array names tile_pin]] {set tile_pin($key)}]
# Arrivals at all tile pins, by corner
proc tile_arrivals {tile_pins label} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach corner {SS FF} {
    set times [lmap iterm $tile_pins {tile_arrival $iterm $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock_tiles: $label tile pins at $corner from %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
    dict set arrivals $corner $times
  }
  return $arrivals
}

# Take each pin's lag as the mean of its lags at SS and FF behind the
# untrimmed tree's latest pins. The targets stay fixed, because the two
# corners' latest pins differ and a moving target lets the trim run away.
proc tile_lags {arrivals targets} {
  return [lmap ss [dict get $arrivals SS] ff [dict get $arrivals FF] {
    expr {(([dict get $targets SS] - $ss) + ([dict get $targets FF] - $ff)) / 2.0}
  }]
}
proc report_tree_slew {} {
  set worst 0.0
  foreach inst $::tree_buffers {
    foreach name {A Y} {
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/$name] slew_max])}]
    }
  }
  puts [format "clock_tiles: worst slew on the tree buffers' pins %.1f ps at the slowest corner" $worst]
}

set arrivals [tile_arrivals $tile_pins "tree legalized:"]
set targets [dict create SS [tcl::mathfunc::max {*}[dict get $arrivals SS]] FF [tcl::mathfunc::max {*}[dict get $arrivals FF]]]
set lags [tile_lags $arrivals $targets]
report_tree_slew

# Trim early tile pins with delay buffers
proc delay_pin {iterm index} {
  lassign [centre [$iterm getBBox]] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -buffer_name clk_tile_delay_$index -net_name clk_tile_delay_${index}_net -location [list $x [expr {$y - 1.5}]]
}
set index 0
for {set round 0} {$round < 30} {incr round} {
  set added 0
  foreach iterm $tile_pins lag $lags {
    if {$lag > 8.0} {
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
  set lags [tile_lags [tile_arrivals $tile_pins "round $round, $added buffers:"] $targets]
}
puts "clock_tiles: $index delay buffers in front of the tile pins"
tile_arrivals $tile_pins "trimmed:"

# Match the scan retiming groups to the tiles' registers
proc tile_registers {corner} {
  set handle [open [file join [file dirname $::env(TILE_LIB_$corner)] ciu_tile_$corner.latency]]
  set latency [string trim [read $handle]]
  close $handle
  set times [dict get [tile_arrivals $::tile_pins "retiming target:"] $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $latency}]
}
proc retime_offset {pins targets label} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach corner {SS FF} {
    set sum 0.0
    foreach iterm $pins {
      set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]}]
    }
    set group [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
    set offset [expr {$group - [dict get $targets $corner]}]
    puts [format "clock_tiles: $label at $corner group %.1f ps, tile registers %.1f ps, offset %.1f ps" $group [dict get $targets $corner] $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
set retime_targets [dict create SS [tile_registers SS] FF [tile_registers FF]]
dict for {label branch} $branches {
  lassign $branch pins group_driver first tap_location tap_net
  set previous [retime_offset $pins $retime_targets "$label, first buffers:"]
  set converged 0
  for {set count 0} {$count < 40} {incr count} {
    set name [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$first getName]/A] \
      -buffer_name [$group_driver getName]_delay_$count -net_name [$group_driver getName]_delay_${count}_net -location $tap_location]]
    global_connect
    estimate_parasitics -placement
    set worst [retime_offset $pins $retime_targets "$label, delay buffer $count:"]
    if {$worst < $previous} {
      set previous $worst
      set first [$block findInst $name]
      continue
    }
    # remove_buffers strips every buffer when its argument matches nothing,
    # so name the one buffer that exists
    if {[llength [get_cells $name]] != 1} {
      error "clock_tiles: delay buffer $name is missing"
    }
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
    set converged 1
    break
  }
  if {!$converged} {
    error "clock_tiles: 40 delay buffers did not bring the $label to the tiles' registers"
  }
  puts "clock_tiles: $label: [llength $pins] clock pins on [$group_driver getName] behind $count more delay buffers from $tap_net"
}
detailed_placement
global_connect
estimate_parasitics -placement
dict for {label branch} $branches {
  retime_offset [lindex $branch 0] $retime_targets "$label, legalized:"
}
tile_arrivals $tile_pins "with the branches:"

check_supplies 0
check_placement -verbose

save_stage clock_tiles
