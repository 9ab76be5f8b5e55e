source $::env(FLOW_DIR)/settings.tcl

read_corner_libraries
read_db $stage_dir/5_detail_place.odb

# CONSTRAINTS
# The scan enable stays free, so that shift paths between scan flops get
# hold repair in the same pass as the functional ones.
set ::scan_en_free 1
read_sdc $::env(SDC_FUNC)
set_wire_values
foreach layer {Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance $clock_layer_resistance -capacitance $clock_layer_capacitance
}

# CLOCK TREE
# Clock gates are not copied, so that each unit keeps its one gate for the
# equivalence check and sign-off.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none -no_gate_clones

# CLOCK FANOUT
# The Liberty fanout limit holds on clock nets too. The network is walked
# from the ports through buffers, inverters and gates.
set block [ord::get_db_block]
proc clock_net_loads {} {
    set found [dict create]
    set queue [lmap port {clk ctrl_clk} {[$::block findBTerm $port] getNet}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        dict set found [$net getName] $loads
    }
    return $found
}

set widest 0
set over {}
dict for {name loads} [clock_net_loads] {
    set widest [expr {max($widest, $loads)}]
    if {$loads > $clock_cluster_size} {
        lappend over "$name ($loads)"
    }
}
puts "Clock: widest clock net drives $widest pins"
if {[llength $over] > 0} {
    error "clock nets over the fanout limit of $clock_cluster_size: [join $over {, }]"
}

# POST-TREE CONSTRAINTS
# Port budgets follow the tree once it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -copy_registers off
set_clock_uncertainty -hold $sram_hold_margin [get_pins $sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin -copy_registers off

# SHIFT HOLD
# Shift opens the reset bypass, which brings the control reset into core
# flops. Those paths exist only with test_mode high, so hold is repaired
# once more under the shift constraints. Functional setup is timed again
# by the stage's reports.
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin -copy_registers off

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
global_connect

save_stage 6_cts
write_def $stage_dir/6_cts.def
write_verilog $stage_dir/6_cts.v
