source [file join [file dirname [info script]] grade.sdc]
set test_budget 4.3
# Half of the 115 MHz grade's periods, kept in ns at every grade
set core_reset_budget 4.35
set ctrl_reset_budget 8.7

# TEST INPUTS
# Functional mode runs with the reset synchronizers and clock gates in use.
set_case_analysis 0 [get_ports test_mode]
# BIST is off in functional mode.
set_case_analysis 0 [get_ports mbist_en]

# The layout flow sets scan_en_free to leave the scan enable switching, so
# that the shift paths between scan flops get hold repair. Only its hold
# matters there: its setup is timed in shift and capture at the test
# clock, and a functional budget sent the layout's setup repair after
# scan_en paths into the clock gates and scan_out that no mode has.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set scan_en_budget 0.0
} else {
    # The chains do not shift in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

if {[info exists scan_en_budget]} {
    set_input_delay {*}$core_edge -max $scan_en_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}
