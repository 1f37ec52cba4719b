# Placement of the top's scan retiming flops
#
# Run after global placement; detailed placement legalizes each flop where
# it is put here. Each tile chain passes a flop of u_scan_retime after its
# scan_in port and one before its scan_out port. The ports of a tile row
# stand on the west edge at the row's middle, where the row's first tile
# leaves no room, so the flops go to the west end of the channel under the
# row, and row 0's to the channel above it. The placer would otherwise put
# each flop anywhere on the line between its port and its tile.

# Follow a net through buffers and inverters to a port, backwards to the
# driver for an input stage and forwards to the load for an output stage.
# Returns the port's name and the cells passed on the way.
proc scan_retime_port {net forward} {
  set cells {}
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $cells]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      if {$forward && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
        lappend cells $inst
      } elseif {!$forward && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
        lappend cells $inst
      }
    }
    set net $next
  }
  return [list "" {}]
}

proc place_scan_retime {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {round(0.270 * $dbu)}]
  set site_width [expr {round(0.054 * $dbu)}]

  # Tile rows from the tiles' placement, lowest first
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_tile_r(\d+)_c\d+$} [$inst getName] -> row]} {
      set box [$inst getBBox]
      dict set rows $row [list [$box yMin] [$box yMax]]
    }
  }
  if {[dict size $rows] == 0} {
    error "top_place: no tile found"
  }

  # Each retiming flop, its port and its stage
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match "u_scan_retime/*" [$inst getName]] || ![string match "DFF*" [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_retime_port [[$inst findITerm D] getNet] 0] port cells
    set stage 0
    if {![string match "scan_in*" $port]} {
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
      lassign [scan_retime_port [$output getNet] 1] port cells
      set stage 1
    }
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} {
      error "top_place: [$inst getName] reaches no scan port"
    }
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_row ""
    dict for {row span} $rows {
      if {$pin_y >= [lindex $span 0] && $pin_y <= [lindex $span 1]} {
        set pin_row $row
      }
    }
    if {$pin_row eq ""} {
      error "top_place: port $port lies beside no tile row"
    }
    lappend flops [list $pin_row $stage $chain $inst $cells]
  }
  if {[llength $flops] != 128} {
    error "top_place: [llength $flops] retiming flops, 128 expected"
  }

  # West end of the channel below each row: input stages four rows above its
  # floor, output stages twelve rows above it. Row 0's flops go to the
  # channel above row 0, beside row 1's, eight and sixteen rows above its
  # floor: in the routing band under row 0, which carries row 0's broadcast
  # bus from the strip, they added to the band's congestion, and the last
  # global route of run top-16 took long broadcast nets round it. The
  # inverters that synthesis put between a flop and its port go one row
  # above the flop, so that the port's path stays short; those on the
  # tile's side stay where the placer put them, along the channel.
  set placed 0
  set beside 0
  foreach flop $flops {
    lassign $flop row stage chain inst cells
    if {$row == 0} {
      set floor [lindex [dict get $rows 0] 1]
      set offsets {8 16}
    } else {
      set floor 0
      dict for {other span} $rows {
        if {[lindex $span 1] <= [lindex [dict get $rows $row] 0]} {
          set floor [expr {max($floor, [lindex $span 1])}]
        }
      }
      set offsets {4 12}
    }
    set floor [expr {[$core yMin] + (($floor - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set y [expr {$floor + [lindex $offsets $stage] * $row_height}]
    set slot [expr {($chain - 4) % 16}]
    set x [expr {[$core xMin] + (8 + 26 * $slot) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
    foreach cell $cells {
      $cell setLocation $x [expr {$y + $row_height}]
      $cell setPlacementStatus PLACED
      incr beside
    }
  }
  puts "top_place: $placed retiming flops at the west ends of the channels, $beside cells between them and their ports beside them"
}

place_scan_retime

# Column registers of the stall and the reset, and their repeaters. Each
# column register stands in the routing band under its column's row-0 tile,
# below the pin it drives, and its net rises through one repeater in each
# channel of the column, so that every segment is one tile high. The repair
# may still size them and add hold delay, since the tiles take these inputs
# from their registers' mean clock arrival on.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc column_driver {net prefix} {
  set cells {}
  for {set step 0} {$step < 4} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    lappend cells $driver
    if {[string match "${prefix}/*" [$driver getName]] && [string match "*DF*" [[$driver getMaster] getName]]} {
      return $cells
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Take out the buffers that timing-driven global placement put between a
# column register and its pins, so that the column's four pins share the
# register's net again
proc collapse_column {iterm prefix} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "top_place: [$net getName] has no driver"
    }
    if {[string match "${prefix}/*" [$driver getName]]} {
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "top_place: [$driver getName] ([[$driver getMaster] getName]) stands between ${prefix} and [[$iterm getInst] getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach other [$next getITerms] {
      set inst [$other getInst]
      if {[$other isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  # Name each buffer, since remove_buffers strips every buffer of the design
  # when its arguments match nothing, and check the count afterwards
  if {[llength $buffers]} {
    set before [llength [get_cells -hierarchical -filter "ref_name =~ BUF*" *]]
    remove_buffers {*}$buffers
    set after [llength [get_cells -hierarchical -filter "ref_name =~ BUF*" *]]
    if {$before - $after != [llength $buffers]} {
      error "top_place: remove_buffers took [expr {$before - $after}] buffers, not the [llength $buffers] named"
    }
  }
  return [llength $buffers]
}

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc place_column_chain {pin prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.270 * $dbu)}]
  set site_width [expr {round(0.054 * $dbu)}]
  set core [$block getCoreArea]
  set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

  for {set column 0} {$column < 4} {incr column} {
    # Find the column's pins, one net, and its register
    set iterms {}
    set tiles {}
    for {set row 0} {$row < 4} {incr row} {
      set tile [$block findInst u_tile_r${row}_c${column}]
      lappend tiles $tile
      lappend iterms [$tile findITerm $pin]
    }
    set removed [collapse_column [lindex $iterms 0] ${prefix}_$column]
    if {$removed} {
      puts "top_place: $removed placement buffers taken off the $pin pins of column $column"
    }
    set net [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
      if {[$iterm getNet] ne $net} {
        error "top_place: the $pin pins of column $column are not on one net"
      }
    }
    set cells [column_driver $net ${prefix}_$column]
    if {$cells eq ""} {
      error "top_place: no register ${prefix}_$column drives [$net getName]"
    }

    # Put the register and its output cells in the band, under the pin
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set band_y [snap_down [expr {[[[lindex $tiles 0] getBBox] yMin] - 6 * $row_height}] [$core yMin] $row_height]
    set step 0
    foreach cell $cells {
      $cell setLocation [snap_down [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] [$core xMin] $site_width] [expr {$band_y - $step * $row_height}]
      $cell setPlacementStatus PLACED
      incr step
    }

    # Chain a repeater in each channel from row 1 up
    for {set row 1} {$row < 4} {incr row} {
      set below [[lindex $tiles [expr {$row - 1}]] getBBox]
      set above [[lindex $tiles $row] getBBox]
      set name ${prefix}_${column}_repeater_$row
      set buffer [odb::dbInst_create $block $repeater $name]
      set next [odb::dbNet_create $block ${prefix}_${column}_row_$row]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      [lindex $iterms $row] disconnect
      [lindex $iterms $row] connect $next
      set y [snap_down [expr {([$below yMax] + [$above yMin]) / 2}] [$core yMin] $row_height]
      $buffer setLocation [snap_down [expr {$pin_x - [$repeater getWidth] / 2}] [$core xMin] $site_width] $y
      $buffer setPlacementStatus PLACED
      set net $next
    }
  }
  puts "top_place: $prefix registers in the band under columns 0 to 3, a repeater in each channel above"
}

place_column_chain stall u_stall_column
place_column_chain rst_n u_reset_column

# Put the hit FIFO's words in horizontal stripes. Global placement spreads
# each word's 96 flops over the whole FIFO, so the 32 word clocks get trees
# of one outline whose trunks share its middle row, more than the global
# route can clear there. The words, in the order of their mean height,
# each take a stripe of the flops' places sorted by height, and in each
# stripe the bits, in the order of their mean x, take the places from west
# to east, so that a bit's 32 flops stand in one column under its write
# data and read select. Each word's clock gate goes to its stripe's centre.
proc place_hit_fifo_words {} {
  set block [ord::get_db_block]
  set flops [dict create]
  set gates [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_hit_fifo/gen_word_(\d+)_\.word_(\d+)_$} $name -> word bit]} {
      dict set flops $word $bit $inst
    } elseif {[regexp {^u_hit_fifo/gen_word\\\[(\d+)\\\]\.u_word_gate/u_gate$} $name -> word]} {
      dict set gates $word $inst
    }
  }
  set word_count [dict size $flops]
  if {$word_count == 0 || [dict size $gates] != $word_count} {
    error "top_place: $word_count hit FIFO words and [dict size $gates] word gates"
  }
  set bit_count [dict size [dict get $flops 0]]
  set places {}
  set word_y {}
  set bit_x [dict create]
  dict for {word bits} $flops {
    if {[dict size $bits] != $bit_count} {
      error "top_place: hit FIFO word $word has [dict size $bits] flops, not $bit_count"
    }
    set sum 0
    dict for {bit inst} $bits {
      lassign [$inst getLocation] x y
      lappend places [list $x $y]
      incr sum $y
      dict lappend bit_x $bit $x
    }
    lappend word_y [list $word [expr {double($sum) / $bit_count}]]
  }
  set bit_order {}
  dict for {bit xs} $bit_x {
    lappend bit_order [list $bit [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
  }
  set bit_order [lsort -real -index 1 $bit_order]
  set places [lsort -integer -index 1 $places]
  set stripe 0
  foreach entry [lsort -real -index 1 $word_y] {
    set word [lindex $entry 0]
    set row [lsort -integer -index 0 [lrange $places [expr {$stripe * $bit_count}] [expr {($stripe + 1) * $bit_count - 1}]]]
    set sum_x 0
    set sum_y 0
    foreach place $row bit_entry $bit_order {
      lassign $place x y
      set inst [dict get $flops $word [lindex $bit_entry 0]]
      $inst setLocation $x $y
      incr sum_x $x
      incr sum_y $y
    }
    [dict get $gates $word] setLocation [expr {$sum_x / $bit_count}] [expr {$sum_y / $bit_count}]
    incr stripe
  }
  puts "top_place: $word_count hit FIFO words of $bit_count flops in stripes, each clock gate at its stripe's centre"
}

place_hit_fifo_words

# Give every load of a tie net a tie cell of its own. Synthesis makes one
# tie cell for the level, whose net reaches the 388 hit_in pins of row 3's
# tiles, and the tile views hold those pins to the kit's slew limit.
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set port [lindex [get_lib_pins -quiet */$tie_port] 0]
  if {$port eq ""} {
    error "top_place: no library pin $tie_port"
  }
  repair_tie_fanout -separation 1 $port
}

