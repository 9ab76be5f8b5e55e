source $::env(FLOW_DIR)/settings.tcl

# ONE CORNER
# Cells from the platform's Liberty and SRAMs from the kit's, as sign-off
# times the block. Fill changes no cell or net, so every case reads the
# released database and only the parasitics differ.
set corner $::env(FILL_CORNER)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$srams.lib
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# RESULTS
set prefix $::env(FILL_REPORT)
set ends_kept 500
set table [open $prefix.tsv.part w]
puts $table [join [list summary setup_wns [worst_slack -max]] \t]
puts $table [join [list summary hold_wns [worst_slack -min]] \t]
puts $table [join [list summary setup_tns [total_negative_slack -max]] \t]
puts $table [join [list summary hold_tns [total_negative_slack -min]] \t]
puts $table [join [list summary slew_violations [sta::max_slew_violation_count]] \t]
puts $table [join [list summary capacitance_violations [sta::max_capacitance_violation_count]] \t]
# Worst slack of each limit as a share of that limit
puts $table [join [list summary slew_margin [sta::max_slew_check_slack_limit]] \t]
puts $table [join [list summary capacitance_margin [sta::max_capacitance_check_slack_limit]] \t]

proc write_ends {table type side paths} {
    foreach path $paths {
        puts $table [join [list $type $side [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]] \t]
    }
}

foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $ends_kept -endpoint_path_count 1 -sort_by_slack]
    write_ends $table end $side $paths
}

# Pixel stream: both register stages and the output ports, which with the
# input ports' paths into the first stage cover the whole corridor
set pixel_ends [concat [get_pins {u_pix_pass.*/D}] [get_ports {pix_out_*}]]
if {[llength $pixel_ends] != 258 + 129} {
    error "found [llength $pixel_ends] pixel endpoints, expected 387"
}
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $pixel_ends -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    write_ends $table pixel $side $paths
}
close $table

# PATH REPORTS
# The worst setup, hold and pixel path, each to its own endpoint
set worst [list \
    [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] max \
    [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] min \
    [lindex [find_timing_paths -path_delay max -to $pixel_ends -group_path_count 1 -sort_by_slack] 0] max]
file delete -force $prefix.paths.rpt
foreach {path side} $worst {
    report_checks -path_delay $side -to [get_property $path endpoint] -format full_clock_expanded \
        -fields {cap slew} -digits 3 >> $prefix.paths.rpt
}
report_check_types -max_slew -max_capacitance -digits 3 >> $prefix.paths.rpt

file rename -force $prefix.tsv.part $prefix.tsv
