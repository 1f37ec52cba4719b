# Top clock reports

# Tile pin arrivals by corner, in pin order
proc tile_pin_arrivals {pins label} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach corner {SS FF} {
    set times {}
    foreach pin $pins {
      lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "global_route: $label tile pins at $corner from %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
    dict set arrivals $corner $times
  }
  return $arrivals
}

# Offset of the top's registers from the tiles' registers, with the tiles'
# own latency read from their views
proc tile_latency {corner} {
  set handle [open [file join [file dirname $::env(TILE_LIB_$corner)] ciu_tile_$corner.latency]]
  set value [string trim [read $handle]]
  close $handle
  return $value
}
proc report_register_offset {pins label} {
  set arrivals [tile_pin_arrivals $pins $label]
  foreach corner {SS FF} {
    set times [dict get $arrivals $corner]
    set tiles [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times] + [tile_latency $corner]}]
    set registers [mean_clock_arrival clk $corner]
    puts [format "global_route: $label at $corner top registers %.1f ps, tile registers %.1f ps, offset %.1f ps" $registers $tiles [expr {$registers - $tiles}]]
  }
  return $arrivals
}
