# Global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage scan_swap SS

# Constraints and their checks
read_constraints
check_constraints $::env(STRICT_CONSTRAINTS)
check_supplies
check_macros $::env(MACRO_ORIENTATIONS)
set_parasitics

# LVT first: SLVT is kept for timing repair after placement
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_SL]

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The top's scan retiming flops beside the west edge
if {$level eq "ciu_top"} {
  source $::env(FLOW_DIR)/top_place.tcl
}

# Connect the supplies of the buffers that placement added
global_connect
check_supplies 0
estimate_parasitics -placement
report_stage global_place

save_stage global_place
