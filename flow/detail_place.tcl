source $::env(FLOW_DIR)/settings.tcl

open_stage 4_signal_trees
read_sdc $::env(SDC_FUNC)
set_wire_values

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/placement.rpt
global_connect

# SUPPLIES
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.rpt
}

save_stage 5_detail_place
write_def $stage_dir/placed.def
write_verilog $stage_dir/placed.v

# CONGESTION ESTIMATE
# The routes are not kept, because the stage database is written before them.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
