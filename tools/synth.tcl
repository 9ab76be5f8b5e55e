set options [dict create {*}$argv]
foreach key {top lanes out threads libs lefs sdc sdc_dir files} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing $key"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
read_liberty {*}[dict get $options libs]
read_lef {*}[dict get $options lefs]

# The layout swaps every sg13g2_dfrbpq_1 for sg13g2_sdfrbpq_1, so synthesis
# may use no other flop. Clock gates come only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_lgcp_* sg13g2_dl?r* sg13g2_dlh* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# DESIGN
read_rtl -top $top -parameter LANES=[dict get $options lanes] {*}[dict get $options files]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# Clock gates must stay even where an enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set gates_in_rtl [llength $gates]
if {$gates_in_rtl > 0} {
    set_dont_touch $gates
}

# The reset synchronizers' test bypass is a kit cell in the RTL; folding it
# into logic would let the reset pins reach the domain through case analysis.
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypasses] != 2} {
    error "synth.tcl: expected the two reset bypass cells, found [llength $bypasses]"
}
set_dont_touch $bypasses

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt

set all_cells [get_cells *]
set total [llength $all_cells]
set logic 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell $all_cells {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* $name]} {
        incr flops
    } elseif {$name eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $name]} {
        incr logic
    }
}
set summary [open $out/summary.rpt w]
puts $summary [format "%-28s %s" "lanes" [dict get $options lanes]]
puts $summary [format "%-28s %d" "cells" $total]
puts $summary [format "%-28s %d" "cells without buffers, ties" $logic]
puts $summary [format "%-28s %d" "flops" $flops]
puts $summary [format "%-28s %d" "clock gates" $clock_gates]
puts $summary [format "%-28s %d" "macros" $macros]
puts $summary [format "%-28s %.1f" "standard cell area um2" $cell_area]
puts $summary [format "%-28s %.1f" "macro area um2" $macro_area]
close $summary

if {$clock_gates != $gates_in_rtl} {
    error "synth.tcl: $gates_in_rtl clock gates in the RTL, $clock_gates in the netlist"
}

# RESULTS
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
