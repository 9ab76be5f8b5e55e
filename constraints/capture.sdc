set clk_period  40.0
set ctrl_period 40.0
set test_budget 10.0
set core_reset_budget [expr {0.5 * $clk_period}]
set ctrl_reset_budget [expr {0.5 * $ctrl_period}]

# TEST INPUTS
# Test mode bypasses the reset synchronizers, opens the clock gates and deselects the macros.
set_case_analysis 1 [get_ports test_mode]
# The chains capture the logic's response on this mode's edge.
set_case_analysis 0 [get_ports scan_en]
# BIST stays off during scan test.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
