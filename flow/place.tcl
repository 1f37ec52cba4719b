# Repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage scan_stitch SS

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_SL]

# Leave scan_en free, so that buffer_ports gives it a buffer and
# repair_design a tree. Under its case analysis both skip the net. Sign-off
# times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer every port, so that the scan chains' new wires get a driver of
# their own
buffer_ports -inputs -outputs

# Give the tile's hop ports delay cells as their buffers. Their minimum
# delay of 0 is taken from a register at the mean clock arrival, so an input
# needs about 45 ps at FF before its register: HB4xp67 gives the inputs the
# first of the hold cells that they need, and HB1xp67 is the smallest buffer
# for the outputs.
if {$level eq "ciu_tile"} {
  set swapped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(rst_n|bcast_in_|bcast_out_|hit_in_|hit_out_)} [$bterm getName]]} {
      continue
    }
    set delay_cell [expr {[$bterm getIoType] eq "INPUT" ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $delay_cell]
        incr swapped
      }
    }
  }
  puts "place: $swapped hop port buffers on delay cells"
}
estimate_parasitics -placement

# Put the tile's clock-gate enable gate at the centre of the six clock gates
# it feeds, so that the stall's long wire is the two-pin net from the port
# buffer, which the repair below sizes and buffers
if {$level eq "ciu_tile"} {
  set block [ord::get_db_block]
  set enable_net [$block findNet hold_enable]
  if {$enable_net eq "NULL"} {
    error "place: no net hold_enable in the tile"
  }
  set enable_gate NULL
  set sum_x 0
  set sum_y 0
  set gates 0
  foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set enable_gate $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr gates
    }
  }
  if {$enable_gate eq "NULL" || $gates == 0} {
    error "place: hold_enable has no driver or feeds no clock gate"
  }
  $enable_gate setLocation [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]
  $enable_gate setPlacementStatus PLACED
  puts "place: [$enable_gate getName] ([[$enable_gate getMaster] getName]) at the centre of $gates clock gates"
  estimate_parasitics -placement
}

# Repair slew, capacitance and fanout. The tile caps fanout at 64, because
# a net of many loads behind one buffer can pass the slew limit once routed;
# the global route stage repairs slew again on the routed estimate.
if {$level eq "ciu_tile"} {
  set_max_fanout 64 [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# Repair setup with SLVT allowed
unset_dont_use [get_lib_cells *_SL]
set_dont_use $dont_use_cells
repair_setup placement -setup_margin 10

# Legalize
detailed_placement

# Connect the supplies of the repair buffers
global_connect
check_supplies 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage place

save_stage place
