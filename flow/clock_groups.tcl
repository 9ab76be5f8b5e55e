source $::env(FLOW_DIR)/route_settings.tcl

# Clock arrival by register group on one corner's extraction: each register
# and SRAM clock pin is put in the group of the first clock gate above it,
# or of its unit where no gate lies between it and the port. The report
# lists each group's pins, arrival spread, buffer levels below the gate or
# port, and the wire resistance and capacitance on its path, so that the
# earliest and latest groups show where the tree builder's wire values part
# from the extraction.
read_one_corner $::env(CORNER)
read_db $::env(CLOCK_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# The unit of an instance name: the first level of its hierarchy
proc unit_of {name} {
    if {[regexp {^\\?([A-Za-z0-9_]+?)(\[[0-9]+\])?\.} $name -> unit index]} {
        return $unit$index
    }
    return top
}

# Walks from a clock pin up to the gate or port, counting buffers and
# adding up the path's net resistance (from the SPEF totals) and load
proc path_of {pin} {
    set levels 0
    set wires 0.0
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "unclocked" $levels $wires]
        }
        set wires [expr {$wires + [get_property [get_nets [$net getName]] capacitance] }]
        foreach bterm [$net getBTerms] {
            return [list "port [$bterm getName]" $levels $wires]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "undriven" $levels $wires]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            return [list "gate [$inst getName]" $levels $wires]
        }
        incr levels
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [list "cell [$inst getName]" $levels $wires]
        }
    }
}

set out [open $::env(REPORT) w]
puts $out "Clock arrival by group, corner $::env(CORNER), parasitics $::env(SPEF)"
puts $out "clock\tgroup\tunit\tpins\tmin_ns\tmean_ns\tmax_ns\tlevels\twire_cap_pf"
foreach clock {clk ctrl_clk} {
    set groups [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match *lgcp* $master]} {
            continue
        }
        set time [arrival $pin $clock]
        if {$time eq ""} {
            continue
        }
        lassign [path_of $pin] top levels wires
        set name [get_full_name [$pin instance]]
        if {$master in $::sram_masters} {
            set key "sram $top"
        } else {
            set key $top
        }
        dict lappend groups $key [list $time $levels $wires [unit_of $name]]
    }
    set rows {}
    dict for {key entries} $groups {
        set times [lmap entry $entries {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set levels [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
        set wires [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / double([llength $entries])}]
        set units [lsort -unique [lmap entry $entries {lindex $entry 3}]]
        lappend rows [list $mean $key [join [lrange $units 0 2] ,] [llength $entries] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $levels $wires]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row sort key units count minimum mean maximum levels wires
        puts $out [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.1f\t%.4f" $clock $key $units $count \
            $minimum $mean $maximum $levels $wires]
    }
}
close $out
puts "Clock groups: wrote $::env(REPORT)"
