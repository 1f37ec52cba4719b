# Intersection tile, scan shift mode

set period 10000

# Compute clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Scan enable: 40% of the period each way, to the scan flops and the clock
# gates. No case analysis holds it at 1, because it is also the gates' test
# enable, and a constant on it or on their SE pins leaves those paths untimed.
# With their enables free the timer still clocks through every gate, so the
# registers behind the gates stay timed.
set_input_delay {*}$compute -max [expr {0.40 * $period}] [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
