source $::env(FLOW_DIR)/route_settings.tcl
set_thread_count $::env(ROUTE_THREADS)

open_route_db $route_dir/7_global_route.odb
read_route_constraints

# DETAILED ROUTE
# The iteration bound stops a route that does not converge, and the markers
# it leaves are counted below like any others.
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -or_seed 1 \
    -droute_end_iter $route_end_iterations \
    -output_drc $route_reports/route_drc.rpt \
    -verbose 1

# CHECKS
set markers 0
if {[file exists $route_reports/route_drc.rpt]} {
    set report [open $route_reports/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
set left [check_antennas -report_file $route_reports/antenna_routed.rpt]
puts "Router: $markers markers, $left nets over the antenna limit"
# A failed route is kept under another name for inspection, so make does
# not take it for a finished stage.
if {$markers > 0 || $left > 0} {
    save_route_stage 8_detail_route_failed
    error "detailed route left $markers markers and $left antenna nets"
}

save_route_stage 8_detail_route
