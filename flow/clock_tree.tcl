# Clock tree and hold repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage_corners place

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on M5. The kit's clock setting assumes 51 ohm/um,
# more than twice what M5 has.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder does not
# put them on a macro tree of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Build the tree from LVT buffers
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Hang each SRAM clock pin on the nearest leaf buffer of the register tree
proc nearest_leaf_net {iterm} {
  set block [ord::get_db_block]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set leaf 0
    foreach sink [$net getITerms] {
      if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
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
foreach iterm $sram_clock_pins {
  set net [nearest_leaf_net $iterm]
  if {$net eq "NULL"} {
    error "clock_tree: no leaf buffer for [[$iterm getInst] getName]"
  }
  $iterm connect $net
  puts "clock_tree: [[$iterm getInst] getName]/clk on [$net getName]"
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so read the constraints again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave scan_en free, so that the shift paths into the SI pins get hold
# repair as well. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# Legalize
detailed_placement
global_connect
check_supplies 0
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage clock_tree

save_stage clock_tree
