source $::env(FLOW_DIR)/settings.tcl

set mode $::env(MODE)
open_stage 5_detail_place

# CONSTRAINTS
# Derates come first so that the mode's SDC can replace them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
tee -variable sdc_text [list read_sdc $::env(SDC_FILE)]
set_wire_values
estimate_parasitics -placement

# STRUCTURAL CHECKS
set misses {}
foreach line [split $sdc_text \n] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} {
        lappend misses "constraint: $line"
    }
}

# The spare flops' clock pins are tied low until a fix uses them, so they
# are the only unclocked register pins allowed.
tee -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set details {}
set unclocked_pins {}
set unclocked_line ""
set listing none
foreach line [split $setup_text \n] {
    if {[regexp -nocase {warning.*unclocked} $line]} {
        set unclocked_line $line
        set listing unclocked
    } elseif {[regexp -nocase {warning.*unconstrained endpoint|warning.*combinational loop|warning.*generated clock} $line]} {
        lappend misses "setup: $line"
        set listing other
    } elseif {$listing eq "unclocked" && [string match " *" $line]} {
        lappend unclocked_pins [string trim $line]
    } elseif {$listing eq "other" && [string match " *" $line]} {
        lappend details "    [string trim $line]"
    } else {
        set listing none
    }
}
set spare_clock_pins [lsearch -all -inline -glob $unclocked_pins {spare_*_flop_*/CLK}]
set other_unclocked [lsearch -all -inline -not -glob $unclocked_pins {spare_*_flop_*/CLK}]
if {$unclocked_line ne "" && ([llength $other_unclocked] > 0 || [llength $unclocked_pins] == 0)} {
    lappend misses "setup: $unclocked_line"
    foreach pin $other_unclocked {
        lappend details "    $pin"
    }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $report_dir/${mode}_summary.rpt w]
puts $summary [format "mode %s, slow corner, placement parasitics, ideal clocks" $mode]
puts $summary [format "worst setup slack %.3f ns" $setup]
puts $summary [format "wns %.3f ns" [expr {min($setup, 0.0)}]]
puts $summary [format "tns %.3f ns" $tns]
puts $summary [format "worst hold slack %.3f ns" $hold]
puts $summary "unclocked spare flops [llength $spare_clock_pins]"
puts $summary "structural misses [llength $misses]"
foreach line [concat $misses $details] {
    puts $summary $line
}
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/${mode}_paths.rpt
report_wns -digits 3
report_tns -digits 3

if {[llength $misses] > 0} {
    puts [join [concat $misses [lrange $details 0 20]] \n]
    error "$mode: [llength $misses] structural misses, see $report_dir/${mode}_summary.rpt"
}
