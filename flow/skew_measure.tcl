source $::env(FLOW_DIR)/route_settings.tcl

# The ECO stage's skew measure on a finished layout: one corner, one
# extraction (the sign-off extraction at maximum RC for the slow corner, as
# the ECO reads it), the functional SDC with its derates, and each
# register's arrival midway between early and late. The clock-tree check
# reads the router's own extraction with derates of 1.0 instead.
read_one_corner $::env(CORNER)
read_db $route_dir/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc midway_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

set out [open $::env(REPORT) w]
puts $out "clock\tpins\tmin_ns\tmax_ns\tskew_ns\tearliest\tlatest"
foreach clock {clk ctrl_clk} {
    set rows {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::sram_masters || [string match *lgcp* $master]} {
            continue
        }
        set time [midway_arrival $pin $clock]
        if {$time eq ""} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        lappend rows [list $time [get_full_name $pin]]
    }
    if {[llength $rows] == 0} {
        error "no register of $clock"
    }
    set rows [lsort -real -index 0 $rows]
    set skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
    puts $out [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%s" $clock [llength $rows] [lindex $rows 0 0] \
        [lindex $rows end 0] $skew [lindex $rows 0 1] [lindex $rows end 1]]
    puts [format "Skew measure: %s %.3f ns over %d register clock pins" $clock $skew [llength $rows]]
}
close $out
