source $::env(FLOW_DIR)/route_settings.tcl

# Slack of the paths that the metal-only patch made or changed, one mode
# and one corner a session, on the corner's extraction, as sign-off times
# them: setup at the slow corner, hold at the fast one.
set corner $::env(CORNER)
set mode   $::env(MODE)
read_one_corner $corner
read_db $route_dir/final.odb
read_spef $route_dir/final_[expr {$corner eq "slow" ? "rcmax" : "rcmin"}].spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# ENDPOINTS
# The data pins of the map registers and of read-data bits 27:16
set endpoints {}
set patch [open $::env(ECO_PATCH)]
set map_flops {}
foreach line [split [read $patch] \n] {
    if {[regexp {^(\S+)\tQ\tu_mbist\.mbist_map\[(\d+)\]$} $line -> inst bit]} {
        lappend map_flops [list $bit $inst]
    }
}
close $patch
if {[llength $map_flops] == 0} {
    error "no map register in $::env(ECO_PATCH)"
}
foreach entry [lsort -integer -index 0 $map_flops] {
    lappend endpoints [list "map\[[lindex $entry 0]\]" [lindex $entry 1]/D]
}
for {set bit 16} {$bit <= 27} {incr bit} {
    lappend endpoints [list "rdata\[$bit\]" "u_ctrl_regs.axi_rdata\\\[$bit\\\]\$_DFFE_PN0P_/D"]
}

# REPORT
set side [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(REPORT) w]
puts $out "endpoint\tpin\tmode\tcorner\tcheck\tslack_ns\tstartpoint"
foreach endpoint $endpoints {
    lassign $endpoint label pin
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        error "no pin $pin"
    }
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $side path to $pin in $mode at $corner"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $label $pin $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] $start]
}
close $out
puts "Patched paths: [llength $endpoints] endpoints in $mode at $corner, written to $::env(REPORT)"
