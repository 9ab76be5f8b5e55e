source $::env(FLOW_DIR)/route_settings.tcl

open_route_db $route_dir/9_eco.odb
read_route_constraints

# CHECKS
# Diodes that the router adds must sit legally among the fill cells.
global_connect
check_placement -verbose -report_file_name $route_reports/final_placement.rpt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $route_reports/final_grid_$net_name.rpt
}
set left [check_antennas -report_file $route_reports/antenna_final.rpt]
if {$left > 0} {
    error "$left nets over the antenna limit"
}

# OUTPUTS
# The database and the DEF go out before any extraction, which would drop
# the router's patches.
write_db $route_dir/final.odb
write_def $route_dir/final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $route_dir/final.v

# SUMMARY
set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 diodes 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name]} {
        dict incr counts fill
    } elseif {$name eq $antenna_cell} {
        dict incr counts diodes
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } else {
        dict incr counts cells
    }
}
set summary [open $route_reports/final_summary.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%-8s %d" $kind $count]
}
close $summary
puts "Final: $counts"
