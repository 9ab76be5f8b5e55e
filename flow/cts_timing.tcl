source $::env(FLOW_DIR)/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_one_corner $corner
read_db $stage_dir/6_cts.odb

# CONSTRAINTS
set ::clock_tree_built 1
tee -variable sdc_text [list read_sdc $::env(SDC_FILE)]
set_wire_values
estimate_parasitics -placement

set misses {}
foreach line [split $sdc_text \n] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} {
        lappend misses "constraint: $line"
    }
}

# CLOCK TREE
# Insertion delay and skew over the rising-edge registers of each clock,
# and the arrival at the SRAM clock pins beside them.
proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set clock_lines {}
set clk_mean ""
foreach clock {clk ctrl_clk} {
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] == 0} {
        lappend misses "clock $clock: no register arrivals"
        continue
    }
    set times [dict values [lindex [dict values $sinks] 0]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    lappend clock_lines [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f skew %.3f ns" \
        $clock [llength $times] $low $mean $high $skew]
    if {$clock eq "clk"} {
        set clk_mean $mean
    }
    if {$skew > $tree_skew_limit} {
        lappend misses [format "clock %s: skew %.3f ns over %.2f ns" $clock $skew $tree_skew_limit]
    }
    if {max($high - $mean, $mean - $low) > $tree_port_window} {
        lappend misses [format "clock %s: registers spread more than %.2f ns from the mean" $clock $tree_port_window]
    }
    if {$corner eq "slow" && $high > $tree_delay_limit} {
        lappend misses [format "clock %s: insertion delay %.3f ns over %.1f ns" $clock $high $tree_delay_limit]
    }
}

set slew_worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew_worst [expr {max($slew_worst, [get_property $pin slew_max])}]
}
lappend clock_lines [format "clock pin slew max %.3f ns" $slew_worst]
if {$corner eq "typ" && $slew_worst > $tree_slew_limit} {
    lappend misses [format "clock pin slew %.3f ns over %.3f ns at the typical corner" $slew_worst $tree_slew_limit]
}

# Each SRAM clock pin should lead the mean register arrival by the planned
# lead of its macro at this corner less the correction for these
# parasitics; the typical corner has none planned and is only reported.
set macro_leads {}
set lead_misses 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [$iterm getNet] ne "NULL" && [sta::is_clock $pin] && $clk_mean ne ""} {
            set time [pin_arrival $pin]
            if {$time ne ""} {
                set lead [expr {$clk_mean - $time}]
                lappend macro_leads $lead
                if {[dict exists $sram_clock_lead $master $corner] &&
                    abs($lead - [dict get $sram_clock_lead $master $corner] + [dict get $sram_lead_correction $master $corner]) \
                        > $sram_lead_tolerance} {
                    incr lead_misses
                }
            }
        }
    }
}
if {[llength $macro_leads] == 0} {
    lappend misses "no SRAM clock pin has an arrival"
} else {
    lappend clock_lines [format "SRAM clock pins %d lead the mean clk register arrival by %.3f to %.3f ns" \
        [llength $macro_leads] [tcl::mathfunc::min {*}$macro_leads] [tcl::mathfunc::max {*}$macro_leads]]
    if {$lead_misses > 0} {
        lappend misses [format "%d SRAM clock pins lie more than %.2f ns from the aim of their macro" \
            $lead_misses $sram_lead_tolerance]
    }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [open $report_dir/cts_${mode}_${corner}_summary.rpt w]
puts $summary [format "mode %s, %s corner, placement parasitics, propagated clocks" $mode $corner]
puts $summary [format "wns %.3f ns" [expr {min($setup, 0.0)}]]
puts $summary [format "tns %.3f ns" $tns]
puts $summary [format "worst setup slack %.3f ns" $setup]
puts $summary [format "worst hold slack %.3f ns" $hold]
puts $summary [format "hold tns %.3f ns" $hold_tns]
foreach line $clock_lines {
    puts $summary $line
}
puts $summary "structural misses [llength $misses]"
foreach line $misses {
    puts $summary $line
}
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/cts_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/cts_${mode}_${corner}_hold.rpt
report_clock_skew -digits 3
report_wns -digits 3
report_tns -digits 3

if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "$mode at $corner: [llength $misses] structural misses"
}
