# Intersection tile, functional mode

set period 1111

# Compute clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, its value in functional operation. The shift mode times
# scan_en itself and the scan paths.
set_case_analysis 0 [get_ports scan_en]

# Environment
source [file join [file dirname [info script]] ciu_environment.sdc]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# Chain hop inputs: arrive 45% into the period
set hop_inputs [get_ports {rst_n bcast_in_valid bcast_in_kind* bcast_in_data* hit_in_valid hit_in_data* hit_out_ready}]
set_input_delay {*}$compute -max [expr {0.45 * $period}] $hop_inputs
set_input_delay {*}$compute -min 0 $hop_inputs

# Chain hop outputs: 40% of the period inside the tile
set hop_outputs [get_ports {bcast_out_valid bcast_out_kind* bcast_out_data* hit_out_valid hit_out_data* hit_in_ready}]
set_output_delay {*}$compute -max [expr {0.60 * $period}] $hop_outputs
set_output_delay {*}$compute -min 0 $hop_outputs

# Global stall: 500 ps through the top's channels
set_input_delay {*}$compute -max 500 [get_ports stall]
set_input_delay {*}$compute -min 0 [get_ports stall]

# Scan: 40% of the period each way
set_input_delay {*}$compute -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$compute -min 0 [get_ports scan_in*]
set_output_delay {*}$compute -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$compute -min 0 [get_ports scan_out*]

# Scan enable's hold, the shift mode's minimum. The flow lifts the case
# analysis so that repair buffers scan_en, and this lets hold repair see its
# paths too. Its setup budget is the shift mode's alone.
set_input_delay {*}$compute -min 0 [get_ports scan_en]
