source [file join [file dirname [info script]] grade.sdc]
set test_budget 4.3
# Half of the 115 MHz grade's periods, kept in ns at every grade
set core_reset_budget 4.35
set ctrl_reset_budget 8.7

# TEST INPUTS
# mbist_en is static and high for the whole BIST run.
set_case_analysis 1 [get_ports mbist_en]
# BIST runs with the reset synchronizers and clock gates in use.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift during BIST.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
