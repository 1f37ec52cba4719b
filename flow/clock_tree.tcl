# Clock tree and hold repair
#
# Both levels: one register tree for clk, built by the tree builder with the
# clock gates, and the SRAM clock pins hung on leaves of its ungated part.
# The top starts from its tile tree (flow/clock_tiles.tcl) and delays one
# of the two branches past the shared trunk until the top's registers are
# clocked when the tiles' registers are: at the tile pins' arrival plus the
# tiles' own mean register latency, which the tile views give
# (ciu_tile_CORNER.latency).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners $::env(CLOCK_START)

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on M5. The kit's clock setting assumes 51 ohm/um,
# more than twice what M5 has.
set_wire_rc -clock -layer M5

# Take the clock pins of a master off their net
proc detach_clock_pins {master_pattern pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $pin_name]
      lappend pins $iterm
      $iterm disconnect
    }
  }
  return $pins
}

# Take the SRAM clock pins off the net, so that the tree builder does not put
# them on a macro tree of their own
set sram_clock_pins [detach_clock_pins fakeram* clk]

# The top's H-tree to the tile pins comes from the tile-tree stage, with
# clk_core_root, the root of the top's registers and clock gates, on its
# trunk. The tree builder must not see the H-tree: where it did (run
# top-10's first form), it buffered the nets of two loads and put a chain of
# 20 delay buffers on the trunk's last net, in front of clk_core_root, to
# balance that root against the tiles. So while the register tree is built
# the tile root is off the port and clk_core_root on it alone; the tree
# builder skips the port net, which then has one load, and builds below the
# root, which counts as the netlist's own (a BUFx12 root made by
# insert_buffer had its nets skipped, CTS-0105, in run top-9). After the
# tree, both go back to where the tile-tree stage put them.
set clock_net [$block findNet clk]
if {$level eq "ciu_top"} {
  set core_root NULL
  set centre NULL
  set tile_root NULL
  foreach inst [$block getInsts] {
    if {[string match clk_core_root* [$inst getName]]} {
      set core_root $inst
    } elseif {[string match clk_tiles_centre* [$inst getName]]} {
      set centre $inst
    } elseif {[string match clk_tiles_root* [$inst getName]]} {
      set tile_root $inst
    }
  }
  if {$centre eq "NULL" || $core_root eq "NULL" || $tile_root eq "NULL"} {
    error "clock_tree: no clk_tiles_root, clk_tiles_centre or clk_core_root in the tile-tree stage's database"
  }
  $core_root setSourceType NETLIST
  set tap_net [get_full_name [get_nets -of_objects [get_pins [$core_root getName]/A]]]
  disconnect_pin clk [get_pins [$tile_root getName]/A]
  disconnect_pin $tap_net [get_pins [$core_root getName]/A]
  connect_pin clk [get_pins [$core_root getName]/A]
  set tile_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ciu_tile"} {
      lappend tile_clock_pins [$inst findITerm clk]
    }
  }
}

# Build the trees from LVT buffers. The tree builder balances the gated
# branches against the free ones.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_options {}

# Keep the tile's leaf clusters within 30 um. With the default 50 um the
# broadcast clock's leaves, spread along the tile's edge, missed the clock
# slew limit at TT on one pin, and most of that slew was in the leaf wire.
if {$level eq "ciu_tile"} {
  lappend cluster_options -sink_clustering_max_diameter 30
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable {*}$cluster_options -repair_clock_nets -dont_use_dummy_load
if {$level eq "ciu_top"} {
  disconnect_pin clk [get_pins [$core_root getName]/A]
  connect_pin $tap_net [get_pins [$core_root getName]/A]
  connect_pin clk [get_pins [$tile_root getName]/A]
  foreach root [list $core_root $centre $tile_root] {
    puts "clock_tree: [$root getName]/A on [[[$root findITerm A] getNet] getName]"
  }
}

# The clock port that a clock net comes from through buffers alone, or
# "gated" where a clock gate lies between them
proc clock_source {net} {
  for {set depth 0} {$depth < 400} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock_tree: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {![info exists ::gated_example]} {
        set ::gated_example "[$net getName] behind [$driver getName] ($master)"
      }
      return gated
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "clock_tree: [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock_tree: no port within 400 levels above [$net getName]"
}

# The nearest leaf buffer of the clk register tree whose branch no clock
# gate cuts off; run top-9 first hung all four SRAMs on a leaf of the hclk
# tree
proc nearest_ungated_leaf {iterm} {
  set block [ord::get_db_block]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set source [clock_source $net]
    dict incr ::leaf_sources $source
    if {$source ne "clk"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  return $best_net
}
set ::leaf_sources {}
foreach iterm $sram_clock_pins {
  set net [nearest_ungated_leaf $iterm]
  if {$net eq "NULL"} {
    error "clock_tree: no ungated leaf buffer of clk for [[$iterm getInst] getName]; leaves by source: $::leaf_sources; a gated one: [expr {[info exists ::gated_example] ? $::gated_example : {none}}]"
  }
  $iterm connect $net
  puts "clock_tree: [[$iterm getInst] getName]/clk on [$net getName]"
}

# Port budgets follow the tree, so read the constraints again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the tiles' pins, in ps at one corner
proc mean_tile_pin_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
      error "clock_tree: no arrival of clk at [get_full_name $pin] at $corner: $arrivals"
    }
    set sum [expr {$sum + [dict get $arrivals clk $corner]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
}

# Top: delay the early tree's root by a chain of buffers until the top's
# registers are clocked when the tiles' registers are. Wires scale less from
# SS to FF than cells do, so the two trees cannot meet at both corners; the
# chain is made as long as brings the larger of the two offsets, at SS and
# at FF, to its least.
proc tile_latency {corner} {
  set file [file join [file dirname $::env(TILE_LIB_$corner)] ciu_tile_$corner.latency]
  set handle [open $file]
  set value [string trim [read $handle]]
  close $handle
  return $value
}
proc clock_offset {tile_pins corner} {
  set registers [mean_clock_arrival clk $corner]
  set tiles [expr {[mean_tile_pin_arrival $tile_pins $corner] + [tile_latency $corner]}]
  return [list $registers $tiles [expr {$registers - $tiles}]]
}
proc worst_offset {tile_pins label} {
  set worst 0.0
  set signs {}
  foreach corner {SS FF} {
    set offset [clock_offset $tile_pins $corner]
    puts [format "clock_tree: $label at $corner registers %.1f ps, tile registers %.1f ps, offset %.1f ps" {*}$offset]
    set worst [expr {max($worst, abs([lindex $offset 2]))}]
    lappend signs [lindex $offset 2]
  }
  return [list $worst [expr {([lindex $signs 0] + [lindex $signs 1]) / 2.0}]]
}
proc delay_root {root_inst index} {
  # insert_buffer keeps the timing graph up to date; buffers made through
  # the database alone left the arrivals unchanged
  set block [ord::get_db_block]
  set location [$root_inst getLocation]
  set units [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$root_inst getName]/A] \
    -buffer_name clk_delay_$index -net_name clk_delay_${index}_net \
    -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]]
  global_connect
  return [$block findInst [get_full_name $buffer]]
}
if {$level eq "ciu_top"} {
  lassign [worst_offset $tile_clock_pins "tree built:"] previous mean
  set early [expr {$mean > 0 ? $centre : $core_root}]
  set converged 0
  for {set index 0} {$index < 80} {incr index} {
    set last [delay_root $early $index]
    estimate_parasitics -placement
    lassign [worst_offset $tile_clock_pins "delay buffer $index before [$early getName]:"] worst mean
    if {$worst < $previous} {
      set previous $worst
      continue
    }
    # The last buffer brought the larger offset no lower: take it out.
    # remove_buffers strips every buffer when its argument matches nothing,
    # so name the one buffer that exists.
    if {$last eq "NULL" || [llength [get_cells [$last getName]]] != 1} {
      error "clock_tree: the last delay buffer is missing"
    }
    remove_buffers [get_cells [$last getName]]
    estimate_parasitics -placement
    set converged 1
    break
  }
  if {!$converged} {
    error "clock_tree: 80 delay buffers did not bring the two trees together"
  }
  puts "clock_tree: $index delay buffers before [$early getName]"
  worst_offset $tile_clock_pins "matched:"
  foreach corner {SS FF} {
    set times {}
    foreach iterm $tile_clock_pins {
      set pin [sta::find_pin [[$iterm getInst] getName]/clk]
      lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
    }
    puts [format "clock_tree: tile pins at $corner from %.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Leave scan_en free, so that the shift paths into the SI pins get hold
# repair as well. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Setup, then hold at both corners. Most of the tile's scan hops between
# neighbouring flops have 10 to 20 ps of hold slack before repair, so a
# margin of 15 ps there would buffer about 1,200 more of them.
repair_setup placement -setup_margin 10
set hold_margin [expr {$level eq "ciu_tile" ? 10 : 15}]
repair_hold -hold_margin $hold_margin -max_buffer_percent 40

# Legalize
detailed_placement
global_connect
check_supplies 0
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage clock_tree

save_stage clock_tree
