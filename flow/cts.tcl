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

# SRAM CLOCK PINS
# The macros' clock pins leave the gated clock nets before the tree is
# built, so that the tree builder balances the registers alone; the lead
# below hangs them on the units' gates again. Each macro must be clocked
# straight from one clock gate.
set block [ord::get_db_block]
set lead_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set lead_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set pins {}
    set gates {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $lead_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]]} {
            error "the clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        lappend pins [[$iterm getMTerm] getName]
        lappend gates [$driver getName]
    }
    set gates [lsort -unique $gates]
    if {[llength $pins] == 0 || [llength $gates] != 1} {
        error "SRAM [$inst getName] has [llength $pins] clock pins on [llength $gates] clock gates, expected one gate"
    }
    foreach name $pins {
        [$inst findITerm $name] disconnect
    }
    lappend lead_macros [list [$inst getName] $pins [lindex $gates 0]]
}
if {[llength $lead_macros] != $lanes + 7} {
    error "found [llength $lead_macros] SRAMs, expected [expr {$lanes + 7}]"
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

# BALANCE OF THE TWO TREES
# The clk tree is about twice as deep as the ctrl_clk tree, which clocks
# the control domain's registers about 1 ns before the core's at the slow
# corner. A chain of the tree's own buffers between the ctrl_clk port and
# its tree takes up the difference, so that the mean register arrivals of
# the two clocks meet at both corners. Hold repair then runs on the
# balanced trees. Arrivals are measured as the clock-tree check measures
# them: rising edge-triggered registers without macros and clock gates,
# midway between early and late with the derates at 1.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master ni $::sram_masters && ![string match *lgcp* $master]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins clock scene} {
    set head "($clock ^) r "
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising $clock arrival at [get_full_name $pin] ($scene)"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [expr {$sum / [llength $pins]}]
}

# {slow offset fast offset}: clk mean minus ctrl_clk mean, in ns
proc clock_offsets {} {
    estimate_parasitics -placement
    set offsets {}
    foreach scene {slow fast} {
        lappend offsets $scene [expr {[mean_arrival $::core_pins clk $scene] - [mean_arrival $::ctrl_pins ctrl_clk $scene]}]
    }
    return $offsets
}

# Adds or removes chain buffers at the port end until the chain has $count
proc set_chain_length {count} {
    global block balance_chain
    set port_net [[$block findBTerm ctrl_clk] getNet]
    while {[llength $balance_chain] > $count} {
        # The first buffer goes: its output net's loads move to the port net.
        set inst [lindex $balance_chain 0]
        set out_net [[$inst findITerm X] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        set balance_chain [lrange $balance_chain 1 end]
    }
    while {[llength $balance_chain] < $count} {
        # A new first buffer between the port net and its loads
        set index [incr ::balance_serial]
        set master [[ord::get_db] findMaster $::clock_balance_buffer]
        set inst [odb::dbInst_create $block $master clkbuf_balance_ctrl_clk_$index]
        set out_net [odb::dbNet_create $block clknet_balance_ctrl_clk_$index]
        $out_net setSigType CLOCK
        set loads {}
        foreach iterm [$port_net getITerms] {
            lappend loads $iterm
        }
        set anchor [lindex $loads 0]
        set box [[$anchor getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        [$inst findITerm A] connect $port_net
        [$inst findITerm X] connect $out_net
        set balance_chain [linsert $balance_chain 0 $inst]
    }
}

set block [ord::get_db_block]
set balance_chain {}
set balance_serial 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_values
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set core_pins [register_clock_pins clk]
set ctrl_pins [register_clock_pins ctrl_clk]

# SRAM CLOCK LEAD
# The SRAM read paths bind at the 135 MHz grade: clock to DOUT leaves the
# read register too little of the period (floorplan notes, section The
# 135 MHz grade). Each unit's clock gate that clocks macros gets a macro
# root, a small buffer and a large one beside the gate, and every macro a
# lead buffer of its own on the root's net, which drives all its clock
# pins. The gate's output reaches the registers through the whole tree
# below it, so the macros lead them. Each lead buffer is tried at the
# shares of the way to its macro that the settings give, then in each
# size, all buffers at once, and keeps what comes nearest its macro's
# planned lead at the slow corner on placement parasitics. Beside the root,
# each buffer drives its own wire, and the root only the buffers: with the
# buffers spread out towards the macros (T47), the root's net reached all
# six banks, and some banks came out later than the registers. The buffers
# and their nets are then kept from later resizing, removal and tree
# repair.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set lead_roots [dict create]
set lead_buffers {}
set lead_serial 0
foreach entry $lead_macros {
    lassign $entry macro_name pins gate_name
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    if {![dict exists $lead_roots $gate_name]} {
        # A chain of root buffers beside the gate: a small first one that
        # loads the gate little, then a large one that drives the wires
        set index [dict size $lead_roots]
        set box [$gate getBBox]
        set input_net $gate_net
        set roots {}
        set stage 0
        foreach master $sram_lead_root_masters {
            set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sram_root_${index}_$stage]
            set root_net [odb::dbNet_create $block clknet_sram_root_${index}_$stage]
            $root_net setSigType CLOCK
            $root setLocation [$box xMin] [$box yMin]
            $root setPlacementStatus PLACED
            [$root findITerm A] connect $input_net
            [$root findITerm X] connect $root_net
            lappend roots $root $root_net
            set input_net $root_net
            incr stage
        }
        dict set lead_roots $gate_name $roots
    }
    set root_net [lindex [dict get $lead_roots $gate_name] end]
    set inst [$block findInst $macro_name]
    set index [incr lead_serial]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_lead_masters 0]] clkbuf_sram_lead_$index]
    set out_net [odb::dbNet_create $block clknet_sram_lead_$index]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $out_net
    $buffer setPlacementStatus PLACED
    foreach name $pins {
        [$inst findITerm $name] connect $out_net
    }
    lappend lead_buffers [list $buffer [get_pins $macro_name/[lindex $pins 0]] [list $root_net] $macro_name]
}
dict for {name root} $lead_roots {
    if {[input_loads [lindex $root end]] > $clock_cluster_size} {
        error "the macro root of $name drives more than $clock_cluster_size lead buffers"
    }
}

# Candidates of a buffer: the root's net, with the buffer at each share of
# the way from the root to the macro's clock pin.
proc lead_candidates {entry} {
    lassign $entry buffer pin chain
    set target [[ord::get_db_block] findITerm [get_full_name $pin]]
    set pin_box [$target getBBox]
    set found {}
    foreach net $chain {
        set box [[[net_driver $net] getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        foreach share $::sram_lead_shares {
            lappend found [list $net [expr {round($x + $share * ([$pin_box xMin] - $x))}] \
                [expr {round($y + $share * ([$pin_box yMin] - $y))}] [format "%.0f%%" [expr {100 * $share}]]]
        }
    }
    return $found
}

proc place_lead {buffer candidate} {
    lassign $candidate net x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    $buffer setLocation $x $y
}

set register_mean [mean_arrival $core_pins clk slow]
set lead_targets [lmap entry $lead_buffers {
    set master [get_property [[lindex $entry 1] instance] ref_name]
    expr {$register_mean - [dict get $sram_clock_lead $master slow] + [dict get $sram_lead_correction $master slow]}
}]
set candidates [lmap entry $lead_buffers {lead_candidates $entry}]
set rounds [tcl::mathfunc::max {*}[lmap list $candidates {llength $list}]]
# by buffer index: candidate and master tried now, and the best so far
set lead_now [dict create]
set lead_best [dict create]
set steps {}
for {set round 0} {$round < $rounds} {incr round} {
    lappend steps [list place $round]
}
foreach master $sram_lead_masters {
    lappend steps [list master $master]
}
foreach step $steps {
    lassign $step kind value
    set index 0
    foreach entry $lead_buffers {
        set buffer [lindex $entry 0]
        set own [lindex $candidates $index]
        if {$kind eq "place"} {
            set choice [expr {min($value, [llength $own] - 1)}]
            set net [lindex $own $choice 0]
            # The Liberty fanout limit holds on the tapped net too
            if {[[$buffer findITerm A] getNet] ne $net && [input_loads $net] >= $clock_cluster_size} {
                set choice [dict get $lead_now $index choice]
            }
            set master [[$buffer getMaster] getName]
        } else {
            set choice [dict get $lead_best $index choice]
            set master $value
        }
        place_lead $buffer [lindex $own $choice]
        $buffer swapMaster [[ord::get_db] findMaster $master]
        dict set lead_now $index [dict create choice $choice master $master]
        incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach entry $lead_buffers {
        set pin [lindex $entry 1]
        set miss [expr {abs([mean_arrival [list $pin] clk slow] - [lindex $lead_targets $index])}]
        if {![dict exists $lead_best $index] || $miss < [dict get $lead_best $index miss] - 1e-6} {
            dict set lead_best $index [dict merge [dict get $lead_now $index] [dict create miss $miss]]
        }
        incr index
    }
}

set index 0
foreach entry $lead_buffers {
    set best [dict get $lead_best $index]
    set buffer [lindex $entry 0]
    place_lead $buffer [lindex $candidates $index [dict get $best choice]]
    $buffer swapMaster [[ord::get_db] findMaster [dict get $best master]]
    incr index
}
estimate_parasitics -placement

set register_mean [mean_arrival $core_pins clk slow]
set register_mean_fast [mean_arrival $core_pins clk fast]
set report [open $report_dir/sram_lead.rpt w]
puts $report "# SRAM clock lead of the tree stage: placement parasitics, derates 1, built at the slow corner"
puts $report [format "# mean clk register arrival %.3f ns slow, %.3f ns fast" $register_mean $register_mean_fast]
puts $report "# macro buffer master tapped_net place lead_slow_ns aim_slow_ns lead_fast_ns aim_fast_ns (aim: planned lead less its correction)"
set index 0
foreach entry $lead_buffers {
    lassign $entry buffer pin chain macro
    set best [dict get $lead_best $index]
    lassign [lindex $candidates $index [dict get $best choice]] net x y place
    set master [get_property [$pin instance] ref_name]
    set plan [dict get $sram_clock_lead $master]
    set correction [dict get $sram_lead_correction $master]
    set line [format "%s %s %s %s %s %.3f %.2f %.3f %.2f" $macro [$buffer getName] [dict get $best master] \
        [$net getName] $place [expr {$register_mean - [mean_arrival [list $pin] clk slow]}] \
        [expr {[dict get $plan slow] - [dict get $correction slow]}] \
        [expr {$register_mean_fast - [mean_arrival [list $pin] clk fast]}] \
        [expr {[dict get $plan fast] - [dict get $correction fast]}]]
    puts $report $line
    puts "SRAM lead: $line"
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    incr index
}
close $report
dict for {name roots} $lead_roots {
    foreach {inst net} $roots {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
}

# Counts 0, 1 and 2 are measured first. Each next count is the one that a
# straight line through the nearest two measured counts predicts to give
# the smallest larger offset of the two corners, each with its correction
# for the extraction; the search stops at a count already measured, and
# the best measured count is kept.
proc worst_offset {offsets} {
    set worst 0.0
    foreach scene {slow fast} {
        set corrected [expr {[dict get $offsets $scene] + [dict get $::clock_balance_correction $scene]}]
        set worst [expr {max($worst, abs($corrected))}]
    }
    return $worst
}
set tried [dict create]
foreach count {0 1 2} {
    set_chain_length $count
    dict set tried $count [clock_offsets]
}
set count 2
for {set round 0} {$round < 4} {incr round} {
    set others [lsearch -all -inline -not -exact [dict keys $tried] $count]
    set nearest [lindex [lsort -command [list apply {{from a b} {expr {abs($a - $from) - abs($b - $from)}}} $count] $others] 0]
    set best $count
    set best_worst 1e9
    for {set next 0} {$next <= $clock_balance_limit} {incr next} {
        set predicted {}
        foreach scene {slow fast} {
            set slope [expr {([dict get $tried $count $scene] - [dict get $tried $nearest $scene]) / double($count - $nearest)}]
            dict set predicted $scene [expr {[dict get $tried $count $scene] + ($next - $count) * $slope}]
        }
        if {[worst_offset $predicted] < $best_worst - 1e-9} {
            set best $next
            set best_worst [worst_offset $predicted]
        }
    }
    if {[dict exists $tried $best]} {
        break
    }
    set count $best
    set_chain_length $count
    dict set tried $count [clock_offsets]
}
# The count of those tried with the smallest larger offset
set best_count 0
set best_worst 1e9
foreach tried_count [lsort -integer [dict keys $tried]] {
    set worst [worst_offset [dict get $tried $tried_count]]
    puts [format "Clock balance: %d chain buffers, clk minus ctrl_clk %+.3f ns slow, %+.3f ns fast (placement parasitics)" \
        $tried_count [dict get $tried $tried_count slow] [dict get $tried $tried_count fast]]
    if {$worst < $best_worst - 1e-9} {
        set best_count $tried_count
        set best_worst $worst
    }
}
set_chain_length $best_count
set offsets [clock_offsets]
puts [format "Clock balance: chose %d chain buffers of %s, offset %+.3f ns slow, %+.3f ns fast" \
    $best_count $clock_balance_buffer [dict get $offsets slow] [dict get $offsets fast]]
set report [open $report_dir/clock_balance.rpt w]
puts $report "# Clock balance of the tree stage: clk minus ctrl_clk mean register arrival, placement parasitics, derates 1"
puts $report "# buffers slow_ns fast_ns"
foreach tried_count [lsort -integer [dict keys $tried]] {
    puts $report [format "%d %+.4f %+.4f" $tried_count [dict get $tried $tried_count slow] [dict get $tried $tried_count fast]]
}
puts $report [format "chosen %d %+.4f %+.4f" $best_count [dict get $offsets slow] [dict get $offsets fast]]
puts $report [format "expected at sign-off extraction %+.4f %+.4f" \
    [expr {[dict get $offsets slow] + [dict get $clock_balance_correction slow]}] \
    [expr {[dict get $offsets fast] + [dict get $clock_balance_correction fast]}]]
close $report

# TIMING REPAIR
# The constraints are read again, which sets the derates back.
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement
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
