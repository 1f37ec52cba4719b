# Intersection tile, scan shift mode

set period 10000

# Compute clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high for the shift. It also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Environment
source [file join [file dirname [info script]] ciu_environment.sdc]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# Every port: 40% of the period each way
set inputs [get_ports {rst_n stall bcast_in_valid bcast_in_kind* bcast_in_data* hit_in_valid hit_in_data* hit_out_ready scan_in*}]
set_input_delay {*}$compute -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$compute -min 0 $inputs
set_output_delay {*}$compute -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$compute -min 0 [all_outputs]
