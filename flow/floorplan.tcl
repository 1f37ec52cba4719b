# Tile floorplan

source $::env(FLOW_DIR)/common.tcl
load_stage netlist SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count flops as scan flops
set scan_flop_area 0.3645
set logic_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    incr flops
    set logic_area [expr {$logic_area + $scan_flop_area}]
  } else {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Allow for the clock tree, hold buffers and repair. The routed tile came
# out 14.2% over its synthesized area with scan flops.
set tree_allowance 0.15
set utilization 0.58
set core_area [expr {$logic_area * (1.0 + $tree_allowance) / $utilization}]
puts [format "outline: %d flops, %.1f um2 with scan flops, %.1f um2 of core" $flops $logic_area $core_area]

# Choose the outline so that the top's die comes out at its ratio. The top
# is 4 tiles plus channels and margins wide, and 4 tiles plus channels,
# margins, the strip and its routing band high, placed on the top's sites and
# M5 tracks in x and on M4 tracks in y. Two rows stay free at the north and
# south edges, so that the M5 straps end short of the M5 pins there.
set channel $::env(CHANNEL)
set margin $::env(MARGIN)
set strip [expr {$::env(STRIP) + $::env(BAND)}]
set aspect $::env(ASPECT)
set row_height 0.27
set edge_rows [expr {2 * $row_height}]
set x_grid 0.432
set y_grid 0.048
set channel_x [expr {ceil($channel / $x_grid) * $x_grid}]
set array_base [expr {ceil(($margin + $strip) / $y_grid) * $y_grid}]

# Take the lowest height that keeps the utilization at or below its target
set die_height $row_height
while {1} {
  set top_height [expr {$array_base + 4 * $die_height + 3 * $channel + $margin}]
  set tile_width [expr {floor(($aspect * $top_height - 2 * $margin - 3 * $channel_x) / 4 / $x_grid) * $x_grid}]
  set core_height [expr {$die_height - 2 * $edge_rows}]
  if {$tile_width > 0 && $core_height * $tile_width >= $core_area} {
    break
  }
  set die_height [expr {$die_height + $row_height}]
}
set tile_utilization [expr {100.0 * $utilization * $core_area / ($tile_width * $core_height)}]
puts [format "outline: %.3f x %.3f um, %.1f%% with the allowance" $tile_width $die_height $tile_utilization]

# A frozen outline overrides the computed one
if {$::env(TILE_OUTLINE) ne ""} {
  lassign $::env(TILE_OUTLINE) tile_width die_height
  set core_height [expr {$die_height - 2 * $edge_rows}]
  set tile_utilization [expr {100.0 * $utilization * $core_area / ($tile_width * $core_height)}]
  puts [format "outline: frozen at %.3f x %.3f um, %.1f%% with the allowance" $tile_width $die_height $tile_utilization]
}

initialize_floorplan -die_area [list 0 0 $tile_width $die_height] -core_area [list 0 $edge_rows $tile_width [expr {$die_height - $edge_rows}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Well taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage floorplan
