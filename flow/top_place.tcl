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
