# TARGETS
set skew_limit      0.30    ;# ns, register clock pins, each clock and corner
set sram_limit      0.50    ;# ns, SRAM clock pin from the mean register arrival at typical
set insertion_limit 2.5     ;# ns, latest clock pin at the slow corner
set offset_limit    0.10    ;# ns, mean clk from mean ctrl_clk register arrival, slow and fast
set clock_names     {clk ctrl_clk}

# INPUTS
set database    $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set sdc_file    $::env(SDC_FUNC)
set corner      $::env(CLOCK_CORNER)
set spef_file   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# The layout settings give the kit paths, LEFs and wire values. Their
# report folder is left untouched because LAYOUT_DIR points at our own.
source $::env(FLOW_DIR)/settings.tcl

# CORNER
# One corner a session, as sign-off times them. With several corners in
# one session the latencies of one corner leak into another.
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}

foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_db $database

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Derates are reset to 1, so that early and late arrivals differ only by
# slew and the latency is that of the corner alone.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_wire_values
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        error "no parasitics file $spef_file"
    }
    read_spef $spef_file
    set parasitics "parasitics from $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# CLOCK PINS
# Registers are the edge-triggered sinks without the macros and clock gates.
# Lock-up latches are level-sensitive and drop out with -edge_triggered.
proc is_macro {cell} {
    return [expr {[get_property $cell ref_name] in $::sram_masters}]
}

proc is_clock_gate {cell} {
    return [string match *lgcp* [get_property $cell ref_name]]
}

proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![is_macro $cell] && ![is_clock_gate $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sram_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Rising arrival of one clock at a pin, midway between early and late
proc arrival {pin clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# MEASURE
set misses {}
set register_rows {}
set sram_rows {}
set all_sram_pins [sram_pins]
set sram_count [llength [lsort -unique [lmap pin $all_sram_pins {get_full_name [$pin instance]}]]]
if {$sram_count != $lanes + 7} {
    lappend misses "found clock pins on $sram_count SRAMs, expected [expr {$lanes + 7}]"
}

set clocked_sram_pins 0
foreach clock $clock_names {
    set times {}
    set unknown 0
    set pins [register_pins $clock]
    foreach pin $pins {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            incr unknown
        } else {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        lappend misses "$corner $clock: no register clock pin has an arrival"
        continue
    }
    if {$unknown > 0} {
        lappend misses "$corner $clock: $unknown register clock pins have no arrival"
    }
    lassign [spread $times] minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    lappend register_rows [list $corner $clock [llength $times] $minimum $mean $maximum $skew]
    if {$skew > $skew_limit} {
        lappend misses [format "%s %s: register skew %.3f ns above %.2f ns" $corner $clock $skew $skew_limit]
    }
    if {$corner eq "slow" && $maximum > $insertion_limit} {
        lappend misses [format "%s %s: register insertion delay %.3f ns above %.2f ns" $corner $clock $maximum $insertion_limit]
    }

    # SRAM pins of this clock against the mean register arrival. At slow and
    # fast each pin must lead that mean by the planned lead of its macro,
    # within the tolerance; the typical corner has no plan and keeps the
    # band of the specification.
    set sram_times {}
    set missed_pins 0
    set worst_miss -1.0
    set worst_pin ""
    set worst_lead 0.0
    set worst_aim 0.0
    foreach pin $all_sram_pins {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            continue
        }
        lappend sram_times $time
        incr clocked_sram_pins
        set lead [expr {$mean - $time}]
        set master [get_property [$pin instance] ref_name]
        if {[dict exists $sram_clock_lead $master $corner]} {
            set aim [dict get $sram_clock_lead $master $corner]
            set miss [expr {abs($lead - $aim) - $sram_lead_tolerance}]
        } elseif {[dict exists $sram_clock_lead $master]} {
            set aim 0.0
            set miss [expr {abs($lead) - $sram_limit}]
        } else {
            lappend misses "$corner $clock: no planned lead for the SRAM [get_full_name [$pin instance]] ($master)"
            continue
        }
        if {$miss > 0.0} {
            incr missed_pins
        }
        if {$miss > $worst_miss} {
            set worst_miss $miss
            set worst_pin [get_full_name $pin]
            set worst_lead $lead
            set worst_aim $aim
        }
    }
    if {[llength $sram_times] == 0} {
        continue
    }
    lassign [spread $sram_times] sram_min sram_mean sram_max
    lappend sram_rows [list $corner $clock [llength $sram_times] [expr {$mean - $sram_max}] [expr {$mean - $sram_min}] \
        $worst_pin $worst_lead $worst_aim]
    if {$worst_miss > 0.0} {
        lappend misses [format "%s %s: %d SRAM clock pins beyond their limit, worst %s, which leads by %+.3f ns, %.3f ns beyond its limit around %+.2f ns" \
            $corner $clock $missed_pins $worst_pin $worst_lead $worst_miss $worst_aim]
    }
    if {$corner eq "slow" && $sram_max > $insertion_limit} {
        lappend misses [format "%s %s: SRAM insertion delay %.3f ns above %.2f ns" $corner $clock $sram_max $insertion_limit]
    }
}
if {$clocked_sram_pins != [llength $all_sram_pins]} {
    lappend misses "$corner: [expr {[llength $all_sram_pins] - $clocked_sram_pins}] of [llength $all_sram_pins] SRAM clock pins have no rising arrival of one clock"
}

if {[llength $sram_rows] == 0} {
    lappend misses "no SRAM clock pin has an arrival of [join $clock_names { or }]"
}
foreach clock $clock_names {
    if {[lsearch -index 1 $register_rows $clock] < 0} {
        lappend misses "clock $clock has no register row"
    }
}

# REPORT
set report [open $report_file w]
puts $report "Clock tree of $database, $corner corner"
puts $report "Propagated clocks from $sdc_file, $parasitics, derates 1.0."
puts $report [format "Targets: register skew %.2f ns, SRAM pin within %.2f ns of its macro's planned lead at slow and fast and within %.2f ns of the mean register arrival at typical, insertion delay %.2f ns at slow, mean arrivals of the two clocks within %.2f ns at slow and fast." \
    $skew_limit $sram_lead_tolerance $sram_limit $insertion_limit $offset_limit]
puts $report "Planned leads (ns, slow and fast): [join [lmap {master plan} $sram_clock_lead {format "%s %.2f %.2f" $master [dict get $plan slow] [dict get $plan fast]}] {, }]"
puts $report ""
puts $report "Latency at the register clock pins (ns)"
puts $report [format "%-6s %-9s %6s %8s %8s %8s %8s" corner clock pins min mean max skew]
foreach row $register_rows {
    puts $report [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $report ""
puts $report "Lead of the SRAM clock pins before the mean register arrival (ns), and the pin nearest its limit"
puts $report [format "%-6s %-9s %6s %8s %8s  %s" corner clock pins "least" "most" "pin, its lead and aim"]
foreach row $sram_rows {
    lassign $row row_corner row_clock count least most pin lead aim
    puts $report [format "%-6s %-9s %6d %8.3f %8.3f  %s %+.3f %+.2f" $row_corner $row_clock $count $least $most $pin $lead $aim]
}
puts $report ""
puts $report "Mean register arrival of clk after ctrl_clk (ns), for the paths between the domains"
set core_row [lsearch -inline -index 1 [lsearch -all -inline -index 0 $register_rows $corner] clk]
set ctrl_row [lsearch -inline -index 1 [lsearch -all -inline -index 0 $register_rows $corner] ctrl_clk]
if {$core_row ne "" && $ctrl_row ne ""} {
    set offset [expr {[lindex $core_row 4] - [lindex $ctrl_row 4]}]
    puts $report [format "%-6s %+8.3f" $corner $offset]
    if {$corner in {slow fast} && abs($offset) > $offset_limit} {
        lappend misses [format "%s: mean clk register arrival %+.3f ns from the mean ctrl_clk one, limit %.2f ns" \
            $corner $offset $offset_limit]
    }
}
puts $report ""
foreach miss $misses {
    puts $report "MISS $miss"
}
if {[llength $misses] == 0} {
    puts $report "Clock tree check $corner: PASS"
} else {
    puts $report "Clock tree check $corner: FAIL, [llength $misses] misses"
}
close $report

set report [open $report_file r]
puts [read $report]
close $report
if {[llength $misses] > 0} {
    exit 1
}
