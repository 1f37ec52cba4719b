# Repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage scan_stitch SS

read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_SL]

# Leave scan_en free, so that buffer_ports gives it a buffer and
# repair_design a tree: under its case analysis both skip the net, which
# left 9,824 SE pins of run tile-9 at up to 355 ns of slew. Sign-off times
# each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Put a buffer at every port, so that ports see one cell and the scan
# chains' new wires get a driver of their own
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Slew, capacitance and fanout. The tile's nets of many loads are split
# here: in run tile-11, net14002, 88 loads behind one BUFx10 from this
# repair, read 228 ps of slew at SS on the global route's estimate and
# 347 ps once extracted, against the limit of 320 ps.
if {$level eq "ciu_tile"} {
  set_max_fanout 32 [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# Setup, now with SLVT allowed
unset_dont_use [get_lib_cells *_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10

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
