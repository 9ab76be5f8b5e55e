# CLOCKS
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Setup uncertainty is 3% of the period, rounded up to the next picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $ctrl_period) / 1000.0}] [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctrl_clk}]

# The two clock pins may arrive up to 0.10 ns apart at the block, and the
# trees start from separate pins, so every path between the domains carries
# that skew on top of the capturing clock's own uncertainty.
set pin_skew 0.10
set_clock_uncertainty -setup [expr {ceil(30.0 * $ctrl_period) / 1000.0 + $pin_skew}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0 + $pin_skew}] -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks ctrl_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ctrl_edge [at_mean_arrival ctrl_clk]

# Segment link
set_input_delay {*}$core_edge -max 3.5 [get_ports {seg_valid seg_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {seg_valid seg_data*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports seg_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports seg_ready]

# ROI link
set_output_delay {*}$core_edge -max 3.9 [get_ports {roi_valid roi_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {roi_valid roi_data*}]
set_input_delay {*}$core_edge -max 3.9 [get_ports roi_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports roi_ready]

# Pixel stream
set_input_delay {*}$core_edge -max 4.7 [get_ports {pix_in_valid pix_in_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {pix_in_valid pix_in_data*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {pix_out_valid pix_out_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pix_out_valid pix_out_data*}]

# Control port
set_input_delay {*}$ctrl_edge -max 8.7 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$ctrl_edge -min 0.0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$ctrl_edge -max 8.7 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$ctrl_edge -min 0.0 [get_ports axi_* -filter "direction == output"]

# Each reset enters a two-stage synchronizer without an asynchronous clear,
# so it is timed as a port of its domain, with the budget that the mode
# gives. In shift the synchronizers are bypassed and the same budget then
# bounds recovery and removal at the clear pins.
set_input_delay {*}$core_edge -max $core_reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$ctrl_edge -max $ctrl_reset_budget [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_edge -min 0.0 [get_ports ctrl_rst_n]

# Test data ports
# Chain 0 starts on the control domain's flops, so its input counts from
# ctrl_clk; every other chain starts on clk flops.
set core_scan_inputs [lsearch -all -inline -not -exact [lmap port [get_ports scan_in*] {get_full_name $port}] {scan_in[0]}]
set_input_delay {*}$ctrl_edge -max $test_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ctrl_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max $test_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $test_budget [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out* mbist_done mbist_fail}]
