# Intersection unit top, functional mode

set compute_period 1111
set fabric_period 2000

# Compute clock
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en low, its value in functional operation. The shift mode times
# scan_en itself and the scan paths.
set_case_analysis 0 [get_ports scan_en]

# Environment
source [file join [file dirname [info script]] ciu_environment.sdc]

# Derate fakeram_256x64 by 10%, because the kit gives it only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ray interface
set ray_inputs [get_ports {ray_valid ray_data*}]
set_input_delay {*}$compute -max 440 $ray_inputs
set_input_delay {*}$compute -min 0 $ray_inputs
set_output_delay {*}$compute -max 440 [get_ports ray_ready]
set_output_delay {*}$compute -min 0 [get_ports ray_ready]

# Fill interface
set fill_inputs [get_ports {fill_valid fill_point* fill_strand_start}]
set_input_delay {*}$compute -max 500 $fill_inputs
set_input_delay {*}$compute -min 0 $fill_inputs
set_output_delay {*}$compute -max 440 [get_ports fill_ready]
set_output_delay {*}$compute -min 0 [get_ports fill_ready]

# Hit interface
set hit_outputs [get_ports {hit_valid hit_data*}]
set_output_delay {*}$compute -max 500 $hit_outputs
set_output_delay {*}$compute -min 0 $hit_outputs
set_input_delay {*}$compute -max 500 [get_ports hit_ready]
set_input_delay {*}$compute -min 0 [get_ports hit_ready]

# AHB-Lite and its bus reset
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains: chain 3 shifts on hclk, every other chain on clk
set fabric_chain 3
set compute_scan_inputs {}
set compute_scan_outputs {}
for {set chain 0} {$chain < 68} {incr chain} {
    if {$chain != $fabric_chain} {
        lappend compute_scan_inputs "scan_in\[$chain\]"
        lappend compute_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$compute -max [expr {0.40 * $compute_period}] [get_ports $compute_scan_inputs]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_inputs]
set_output_delay {*}$compute -max [expr {0.40 * $compute_period}] [get_ports $compute_scan_outputs]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_outputs]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# rst_n is asynchronous and enters only the reset synchronizer, which resolves its release.
# Bound its path to one compute period and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $compute_period
set_false_path -hold -from [get_ports rst_n]

# Configuration words, counter selects and the requests cross into clk through synchronizers or held data.
# Bound every path to one compute period, below the two-flop synchronizer's delay, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $compute_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Counter snapshots, acknowledges, status bits and the compute-reset flag cross into hclk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $compute_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan enable's hold, the shift mode's minimum. The flow lifts the case
# analysis so that repair buffers scan_en, and this lets hold repair see its
# paths too. Its setup budget is the shift mode's alone.
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
