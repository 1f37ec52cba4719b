# Intersection unit top, scan shift mode

set shift_period 10000

# Both clocks at the shift rate, still asynchronous to each other
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Environment
source [file join [file dirname [info script]] ciu_environment.sdc]

# Derate fakeram_256x64 by 10%, because the kit gives it only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.40 * $shift_period}]

# Compute ports: 40% of the period each way
set fabric_chain 3
set compute_inputs [get_ports {ray_valid ray_data* fill_valid fill_point* fill_strand_start hit_ready}]
set compute_outputs [get_ports {ray_ready fill_ready hit_valid hit_data*}]
for {set chain 0} {$chain < 68} {incr chain} {
    if {$chain != $fabric_chain} {
        lappend compute_inputs [get_ports "scan_in\[$chain\]"]
        lappend compute_outputs [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$compute -max $budget $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max $budget $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# Fabric ports and chain 3: 40% of the period each way
set fabric_inputs [get_ports [list hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready "scan_in\[$fabric_chain\]"]]
set fabric_outputs [get_ports [list hreadyout hresp hrdata* "scan_out\[$fabric_chain\]"]]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan enable: 40% of the period each way against both clocks, since it
# reaches scan flops of both and the clock gates on clk. No case analysis holds
# it at 1, because it is also the gates' test enable, and a constant on it or
# on their SE pins leaves those paths untimed. With their enables free the
# timer still clocks through every gate, so the registers behind the gates
# stay timed.
set_input_delay {*}$compute -max $budget [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# rst_n is asynchronous and enters only the reset synchronizer, which resolves its release.
# Bound its path to one shift period and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]

# Configuration words, counter selects and the requests cross into clk through synchronizers or held data.
# Bound every path to one shift period and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Counter snapshots, acknowledges, status bits and the compute-reset flag cross into hclk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
