source $::env(FLOW_DIR)/route_settings.tcl

# LIBRARIES AND DATABASE
# Slow first, so that reports without a corner name read it
define_corners slow typ fast
foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}
foreach corner {slow typ fast} {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $route_dir/8_detail_route.odb
read_route_constraints

# RESET ASSERTION
# A reset asserts on a clock edge and its flops' clears then reach the SRAM
# pins and the output ports, which the own check times with the clear arcs
# on. The repair here sees those paths too. Paths through a clear into
# flops are false for it: the flops of the same tree are held cleared, and
# the paths into the other domain's flops rest on the toggle protocol
# between the domains. On T41 the clear of mbist_done reached its port
# through two minimum inverters at -0.103 ns, unrepaired while the ports
# were false here too.
set ::sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -hierarchical */RESET_B]
set flop_data_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfrbp*"] \
    -filter "name == D || name == SCD"]
set_false_path -through $clear_pins -to $flop_data_pins

# Every clock gate of the core holds its clock open through its test enable
# while the core is in reset, so the core tree's clears reach no gate
# enable in time to matter; the own check proves that mask. Left in, these
# paths stopped the setup repair of T42 at its first endpoint (-0.553 ns),
# and the reset of mbist_done behind them went unrepaired.
set core_clear_pins {}
foreach pin $clear_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match core_reset_* [get_full_name [$driver instance]]]} {
        lappend core_clear_pins $pin
    }
}
if {[llength $core_clear_pins] == 0} {
    error "no clear pin on the core reset tree"
}
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
set_false_path -through $core_clear_pins -to $gate_enables

# The scan outputs carry chain data, which only shift reads with the
# synchronizers bypassed, so the own check judges no clear into them. At
# 7.407 ns such a path stopped the setup repair of T46 at -1.34 ns.
set_false_path -through $clear_pins -to [get_ports scan_out*]

# The ECO aims 5% inside the library's slew limit, because sign-off's
# extraction reads a few long nets up to 2% slower than this one.
set_max_transition [expr {2.507 * 0.95}] [current_design]

# The SRAM inputs have a limit of their own, the top of their Liberty
# tables, far below the library default. A net worn down by a slow edge
# upstream can end just over it at sign-off while this extraction reads it
# just under, so these pins are held 5% inside it too.
set sram_slew_limit  0.5952
set sram_slew_target [expr {$sram_slew_limit * 0.95}]
set sram_buffer_cell sg13g2_buf_4

# SHARED STEPS
# The platform's rules are nominal. The slow and fast corners scale the
# extracted capacitance by 1.12 and 0.88 through the SPEF unit, as the
# sign-off extraction does, so the limits are judged on the same loads.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}

# The router's own extraction reads long nets at about a third of the
# sign-off extraction's resistance, enough to hide slew and hold misses, so
# each check reads the sign-off extractor's result on a DEF of the moment.
proc read_extracted {name} {
    set def $::route_dir/$name.def
    set nominal $::route_dir/$name.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$nominal {*}$::env(EXTRACTOR) \
        $::env(FLOW_DIR)/extract_def.tcl > $::route_dir/$name.extract.log 2>@1
    file delete $def
    if {![file readable $nominal]} {
        error "the extraction of $name wrote no SPEF, see $::route_dir/$name.extract.log"
    }
    dict for {corner scale} $::cap_scale {
        set copy $::route_dir/${name}_$corner.spef
        set source [open $nominal]
        set scaled [open $copy w]
        set unit_found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line -> value unit]} {
                puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
                set unit_found 1
                break
            }
            puts $scaled $line
        }
        fcopy $source $scaled
        close $source
        close $scaled
        if {!$unit_found} {
            error "no capacitance unit in $nominal"
        }
        read_spef -corner $corner $copy
        file delete $copy
    }
    file delete $nominal
}

# Writes the limit checks of each corner and returns the failing pins of
# each, by corner and kind
proc limit_checks {name} {
    set found [dict create]
    foreach corner {slow typ fast} {
        set report $::route_reports/${name}_limits_$corner.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            -corner $corner -digits 3 > $report
        set pins [dict create slew {} capacitance {} fanout {}]
        set kind ""
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {^max (slew|capacitance|fanout)} $line -> heading]} {
                set kind $heading
            } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $kind ne ""} {
                if {$pin ni [dict get $pins $kind]} {
                    dict lappend pins $kind $pin
                }
            }
        }
        close $file
        if {$corner eq "slow"} {
            foreach pin [sram_slew_pins] {
                if {$pin ni [dict get $pins slew]} {
                    dict lappend pins slew $pin
                }
            }
        }
        dict set found $corner $pins
    }
    return $found
}

# SRAM input pins over the 5% margin at the slow corner
proc sram_slew_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $::sram_slew_target} {
                lappend pins $name
            }
        }
    }
    return $pins
}

proc count_violations {limits} {
    set count 0
    dict for {corner kinds} $limits {
        dict for {kind pins} $kinds {
            incr count [llength $pins]
        }
    }
    return $count
}

proc worst_slacks {} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks $corner $side [format %.3f $worst]
        }
    }
    return $slacks
}

# CLOCK SKEW
# Rising clock arrival at a pin at one corner, midway between early and
# late
proc corner_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock with their arrivals, earliest first
proc register_arrivals {clock {corner slow}} {
    set rows {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::sram_masters || [string match *lgcp* $master]} {
            continue
        }
        set time [corner_arrival $pin $clock $corner]
        if {$time eq ""} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        lappend rows [list $time $pin]
    }
    return [lsort -real -index 0 $rows]
}

proc register_skew {clock {corner slow}} {
    set arrivals [register_arrivals $clock $corner]
    return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

proc mean_register_arrival {clock corner} {
    set sum 0.0
    set arrivals [register_arrivals $clock $corner]
    foreach row $arrivals {
        set sum [expr {$sum + [lindex $row 0]}]
    }
    return [expr {$sum / [llength $arrivals]}]
}

# CLOCK TRUNK AND BALANCE CHAIN
# The trunk is every buffer between a clock port and a unit's clock gate.
# The balance chain sits between the ctrl_clk port and its tree and is
# left out of the trunk.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_trunk_buffers {} {
    set trunk [dict create]
    foreach gate [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
            continue
        }
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver_inst $net]
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            if {![string match clkbuf_balance_* [$driver getName]]} {
                dict set trunk [$driver getName] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [dict keys $trunk]
}

# Every clock buffer whose routed edge is slower than the tree's aim takes
# a larger size: a trunk buffer the largest, any other the next size up.
# The held SRAM roots and lead buffers and the balance chain keep theirs.
# Returns the counts of trunk and other buffers resized.
proc upsize_slow_clock_buffers {} {
    set largest [lindex $::clock_buffers end]
    set trunk [clock_trunk_buffers]
    set trunk_resized 0
    set other_resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $::clock_buffers $master]
        set output [$inst findITerm X]
        if {$size < 0 || $master eq $largest || [$inst isDoNotTouch] || [string match clkbuf_balance_* [$inst getName]]
                || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {[get_property [get_pins [$inst getName]/X] slew_max] <= $::clock_max_slew} {
            continue
        }
        if {[lsearch -exact $trunk [$inst getName]] >= 0} {
            replace_cell [get_cells [$inst getName]] $largest
            incr trunk_resized
        } else {
            replace_cell [get_cells [$inst getName]] [lindex $::clock_buffers [expr {$size + 1}]]
            incr other_resized
        }
        $inst setPlacementStatus PLACED
    }
    return [list $trunk_resized $other_resized]
}

# The chain's buffers from the ctrl_clk port on
proc ctrl_chain {} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm ctrl_clk] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_balance_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}

# Moves the chain by the count of buffers that brings the mean register
# arrivals of the two clocks nearest together over both corners, on this
# session's extraction. A buffer taken out brings ctrl_clk earlier by its
# measured delay; one put in adds the chain's mean delay a buffer.
proc rebalance_ctrl_chain {} {
    set block [ord::get_db_block]
    set chain [ctrl_chain]
    set port_net [[$block findBTerm ctrl_clk] getNet]
    set offsets [dict create]
    set steps [dict create]
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[mean_register_arrival clk $corner] - [mean_register_arrival ctrl_clk $corner]}]
        set start [corner_arrival [get_ports ctrl_clk] ctrl_clk $corner]
        if {$start eq ""} {
            error "no arrival of ctrl_clk at its port ($corner)"
        }
        set removed {0.0}
        foreach buffer $chain {
            set at [corner_arrival [get_pins [$buffer getName]/X] ctrl_clk $corner]
            if {$at eq ""} {
                error "no arrival of ctrl_clk at [$buffer getName]/X ($corner)"
            }
            lappend removed [expr {$at - $start}]
        }
        dict set steps $corner $removed
    }
    set best 0
    set best_worst 1e9
    for {set change -[llength $chain]} {$change <= 3} {incr change} {
        set worst 0.0
        foreach corner {slow fast} {
            set removed [dict get $steps $corner]
            if {$change <= 0} {
                set shift [lindex $removed [expr {-$change}]]
            } else {
                set shift [expr {-$change * [lindex $removed end] / [llength $chain]}]
            }
            dict set expected $corner [expr {[dict get $offsets $corner] + $shift}]
            set worst [expr {max($worst, abs([dict get $expected $corner]))}]
        }
        if {$worst < $best_worst - 1e-6} {
            set best $change
            set best_worst $worst
            set best_expected $expected
        }
    }

    set anchor [[lindex $chain 0] getBBox]
    set anchor_x [$anchor xMin]
    set anchor_y [$anchor yMin]

    # Buffers out from the port end, their loads onto the port net
    for {set count 0} {$count < -$best} {incr count} {
        set inst [lindex $chain $count]
        set out_net [[$inst findITerm X] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        # The round unlocks its locked cells after legalizing
        set ::locked [lsearch -all -inline -not -exact $::locked $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }

    # Buffers in at the port end, beside the chain's first buffer
    for {set count 0} {$count < $best} {incr count} {
        set name clkbuf_balance_ctrl_clk_eco_$count
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_balance_buffer] $name]
        set out_net [odb::dbNet_create $block clknet_balance_ctrl_clk_eco_$count]
        $out_net setSigType CLOCK
        set loads {}
        foreach iterm [$port_net getITerms] {
            lappend loads $iterm
        }
        $inst setLocation $anchor_x $anchor_y
        $inst setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        [$inst findITerm A] connect $port_net
        [$inst findITerm X] connect $out_net
    }
    return [list $best [dict get $best_expected slow] [dict get $best_expected fast]]
}

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $cells
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc count_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $file
    }
    return $markers
}

proc route_eco {report} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer \
        -or_seed 1 \
        -droute_end_iter $::route_end_iterations \
        -output_drc $report \
        -verbose 1
    set_thread_count $::env(LAYOUT_THREADS)
    return [count_markers $report]
}

# BEFORE
read_extracted 9_eco_before
set before_limits [limit_checks eco_before]
set before_slacks [worst_slacks]
set before_cells [cell_snapshot]
set before_nets [net_snapshot]

# Each failing pin with what drives and loads its net, to show the cause
set causes {}
dict for {corner kinds} $before_limits {
    dict for {kind pins} $kinds {
        foreach pin $pins {
            set net [get_nets -of_objects [get_pins $pin]]
            set db_net [odb::dbBlock_findNet [ord::get_db_block] [get_property $net full_name]]
            set driver ""
            set loads 0
            set diodes 0
            foreach iterm [$db_net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isOutputSignal]} {
                    set driver $master
                } elseif {$master eq $antenna_cell} {
                    incr diodes
                } else {
                    incr loads
                }
            }
            set wire [$db_net getWire]
            set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
            lappend causes [format "%-6s %-12s %-56s %-22s %5d %6d %9.1f" \
                $corner $kind $pin $driver $loads $diodes $length]
        }
    }
}

# DETOURED CLOCK NETS
# A clock net whose loads lie on both sides of a macro row can cross the
# row only in the 30 um channels between the macros, and the global router
# sends a few such nets far round when the channels fill. On T56's route a
# net of the fit_seq tree with a pin box of 813 um came out 3,384 um long,
# and the registers behind it up to 0.5 ns after the rest at the slow
# corner, beyond the reach of the tree repair below. Each clock net over
# twice its pin box and over 600 um loses its wires and is routed again
# ahead of the other nets, held to 1.5 times its box and 100 um more (an
# aim, which a crossing may miss). The SRAM lead nets count too.
source $::env(LAYOUT_HOOKS)
set skew_routed [register_skew clk]
set skew_routed_fast [register_skew clk fast]
set skew_rerouted $skew_routed
set skew_rerouted_fast $skew_routed_fast
set detour_share 2.0
set detour_floor 600.0
proc pin_box_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set detoured {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set length [microns [[$net getWire] getLength]]
    set box [pin_box_um $net]
    if {$length > $detour_share * $box && $length > $detour_floor} {
        lappend detoured [list $net $length $box]
    }
}
set detour_lines {}
if {[llength $detoured] > 0} {
    global_route -start_incremental
    foreach entry $detoured {
        lassign $entry net length box
        odb::dbWire_destroy [$net getWire]
        route_first [get_nets [$net getName]] [expr {1.5 * $box + 100.0}]
    }
    global_route -end_incremental
    set detour_markers [route_eco $route_reports/eco_route_drc.rpt]
    foreach entry $detoured {
        lassign $entry net length box
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "the detoured clock net [$net getName] was left without wires"
        }
        lappend detour_lines [format "%-32s %8.1f %8.1f %8.1f" [$net getName] $box $length [microns [$wire getLength]]]
    }
    puts "ECO: [llength $detoured] detoured clock nets routed again, $detour_markers router markers"
    read_extracted 9_eco_detours
    set skew_rerouted [register_skew clk]
    set skew_rerouted_fast [register_skew clk fast]
}
foreach line $detour_lines {
    puts "ECO detour: $line"
}

# CLOCK BALANCE
# The tree was balanced on estimated wires, and its routed branches read
# apart by up to 0.38 ns on the sign-off extraction (T29a). The router's own
# tree repair evens out the routed tree on the same extraction rules and
# reroutes what it changes, ahead of the limit and hold repairs on the new
# clock. The aim sits 0.10 ns inside the target, because the rounds below
# still move clock wires. The fill stays in place for the balancing: with it
# taken out, the repair's legalizing left a gap that it could not fill
# (DPL-0002 on T31) and undid its only round.
# The repair counts the macros' leading clock pins as skew too, but their
# lead buffers and roots are held, so it moves only the registers' tree.
# With the lead buffers taken out of timing while it ran, its first round
# read worse and was undone (T46's routed database, 0.397 ns left against
# 0.315 ns with them in).
balance_routed_clock_tree [expr {$tree_skew_limit - 0.10}] $rc_rules
read_extracted 9_eco_balanced
set skew_balanced [register_skew clk]
set skew_balanced_fast [register_skew clk fast]
puts [format "ECO: clock skew %.3f ns routed, %.3f ns balanced (slow), %.3f and %.3f ns (fast)" \
    $skew_routed $skew_balanced $skew_routed_fast $skew_balanced_fast]

# REPAIR
# Fill comes out so that new cells find room beside their nets. Only the
# plain fill is taken, since remove_fillers also takes the decap cells that
# the router placed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}

# Rounds of repair and route. The repair sizes new buffers from estimated
# wires, and a routed wire can come out longer, so a round that leaves a
# limit violation is followed by another on the new extraction, up to three.
set eco_rounds 3
set eco_hold_margin 0.05
# The balancing moves the clock after the repairs at global route, and on
# T34 it left a fit-lane path at +0.022 ns, its launch in the late fit_seq
# branch and its capture in an early lane branch. Setup is repaired to a
# margin for that reason, and to the 0.20 ns that the reset-path check
# asks of every judged reset-assertion path at the slow corner. This
# session loads three corners, and the port budgets' reference registers
# it picks read the ROI port's reset rows about 0.09 ns better than the
# check's one-corner sessions on T51, hence 0.35 ns.
set eco_setup_margin 0.35
repair_past_worst_end
set eco_hold_cell sg13g2_dlygate4sd1_1
set held_hold_pins {}
set touched [dict create]
set left [count_violations $before_limits]
for {set round 1} {$round == 1 || ($round <= $eco_rounds && $left > 0)} {incr round} {
    set round_cells [cell_snapshot]
    set round_nets [net_snapshot]

    # Every placed cell is locked before the repair, which would otherwise
    # make room for a larger cell by moving its neighbours. Only the new
    # cells are then left to the legalizer.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10

    # A buffer beside each SRAM pin still over the margin restores the edge
    foreach pin [sram_slew_pins] {
        insert_buffer -buffer_cell $sram_buffer_cell -load_pins [get_pins $pin] \
            -buffer_name eco_sram -net_name eco_sram
    }
    repair_timing -setup -setup_margin $eco_setup_margin

    # The port buffers are held, so the repair leaves them alone. The core
    # reset's clear reaches the output ports through its whole tree, and at
    # 7.407 ns the ROI port's reset rows came to +0.159 ns behind buf_1 port
    # buffers on T51, so each output port under the margin gets a buf_4 at
    # least.
    if {$round == 1} {
        set port_buffers 0
        foreach port [get_ports -filter "direction == output"] {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
            if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $eco_setup_margin} {
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
                unset_dont_touch $cell
                replace_cell $cell sg13g2_buf_4
                set_dont_touch $cell
                [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus PLACED
                incr port_buffers
            }
        }
        puts "ECO: $port_buffers output port buffers made buf_4"
    }

    # CLOCK TRUNK AND EDGES
    # The tree builder sizes the tree on estimated wires. On T53 the buffer
    # below the clk root drove 0.18 pF of routed wire with a 0.30 ns edge,
    # the latest clk register came at 2.541 ns and the clk registers 0.138 ns
    # after the ctrl_clk ones. On T56 a buf_8 of the ungated tree drove six
    # leaves with a 0.224 ns edge, and the core reset's synchronizer behind
    # one of them came 0.10 ns after the mean register, which took the ROI
    # ports' reset rows to +0.131 ns against the reset-path check's 0.20.
    # Each clock buffer over the tree's slew aim takes a larger size, and
    # the ctrl_clk chain then follows the new clk arrival.
    if {$round == 1} {
        lassign [upsize_slow_clock_buffers] trunk_resized edges_resized
        lassign [rebalance_ctrl_chain] chain_change offset_slow offset_fast
        puts [format "ECO: %d clock trunk buffers made %s, %d other clock buffers a size up, ctrl_clk chain %+d, offset %+.3f ns slow, %+.3f ns fast expected" \
            $trunk_resized [lindex $clock_buffers end] $edges_resized $chain_change $offset_slow $offset_fast]
    }

    # Hold gets one delay cell ahead of each endpoint that misses the margin
    # at the fast corner. The general hold repair also pads paths that
    # already meet it. The margin covers the sign-off extraction, which read
    # the worst hold path of this block about 35 ps shorter than this one.
    # Pins on the held reset and scan-enable trees take no cell, since the
    # insertion fails there (RSZ-3017); they are reported instead.
    set hold_pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set db_net [expr {$net eq "" ? "NULL" : [odb::dbBlock_findNet [ord::get_db_block] [get_property $net full_name]]}]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
            lappend held_hold_pins [format "%s %.3f" [get_full_name $pin] [get_property $path slack]]
        } else {
            lappend hold_pins [get_full_name $pin]
        }
    }
    foreach pin $hold_pins {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold
    }

    # LEGALIZATION
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ROUTE
    # Nets whose pins changed or moved lose their wires and are routed afresh.
    set round_touched [dict create]
    dict for {name pins} [net_snapshot] {
        if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins} {
            dict set round_touched $name 1
        }
    }
    dict for {name entry} [cell_snapshot] {
        if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq $entry} {
            continue
        }
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set round_touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $round_touched] {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched [dict merge $touched $round_touched]
    global_route -end_incremental
    set markers [route_eco $route_reports/eco_route_drc.rpt]

    # ANTENNAS
    set antenna_nets [check_antennas -report_file $route_reports/antenna_eco.rpt]
    if {$antenna_nets > 0} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        set markers [route_eco $route_reports/eco_route_drc.rpt]
        set antenna_nets [check_antennas -report_file $route_reports/antenna_eco.rpt]
    }

    # The router leaves its patches in the database through this
    # extraction, so the round needs no save ahead of it.
    read_extracted 9_eco_round
    set left [count_violations [limit_checks eco_round]]
    puts "ECO round $round: $left limit violations, $markers router markers, $antenna_nets antenna nets"
}
set rounds [expr {$round - 1}]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $route_reports/eco_placement.rpt

# CHECKS
file delete $route_reports/eco_drc.rpt
drt::check_drc -output_file $route_reports/eco_drc.rpt
if {![file exists $route_reports/eco_drc.rpt]} {
    error "the router's checker wrote no report"
}
set checker_markers [count_markers $route_reports/eco_drc.rpt]
puts "ECO: router $markers markers, checker $checker_markers markers, $antenna_nets antenna nets"
if {$markers > 0 || $checker_markers > 0 || $antenna_nets > 0} {
    save_route_stage 9_eco_failed
    error "the ECO route left $markers router markers, $checker_markers checker markers and $antenna_nets antenna nets"
}

# SPARES
set misses [spare_misses]
if {[llength $misses] > 0} {
    save_route_stage 9_eco_failed
    error "[llength $misses] spare cells lost or changed: [join [lrange $misses 0 9] {, }]"
}

# The database goes out before the extraction below.
save_route_stage 9_eco

# AFTER
read_extracted 9_eco_after
set after_limits [limit_checks eco_after]
set after_slacks [worst_slacks]
set after_cells [cell_snapshot]

# CHANGES
set counts [dict create added 0 removed 0 resized 0 moved 0]
set added_masters [dict create]
set removed_masters [dict create]
dict for {name entry} $after_cells {
    if {![dict exists $before_cells $name]} {
        dict incr counts added
        dict incr added_masters [lindex $entry 0]
        continue
    }
    set old [dict get $before_cells $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
        dict incr counts resized
    }
    if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
        dict incr counts moved
    }
}
dict for {name entry} $before_cells {
    if {![dict exists $after_cells $name]} {
        dict incr counts removed
        dict incr removed_masters [lindex $entry 0]
    }
}

# REPORT
set report [open $route_reports/eco.rpt w]
puts $report "ECO on 8_detail_route.odb, mode func, extracted parasitics"
puts $report "(capacitance x1.12 slow, x1.0 typ, x0.88 fast), propagated clocks"
puts $report ""
puts $report "Limit violations, pins"
puts $report [format "%-8s %-12s %8s %8s" corner kind before after]
foreach corner {slow typ fast} {
    foreach kind {slew capacitance fanout} {
        puts $report [format "%-8s %-12s %8d %8d" $corner $kind \
            [llength [dict get $before_limits $corner $kind]] \
            [llength [dict get $after_limits $corner $kind]]]
    }
}
puts $report ""
puts $report "Worst slack, ns"
puts $report [format "%-8s %-6s %8s %8s" corner check before after]
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        puts $report [format "%-8s %-6s %8s %8s" $corner $check \
            [dict get $before_slacks $corner $side] [dict get $after_slacks $corner $side]]
    }
}
puts $report ""
puts $report "Cells"
dict for {kind count} $counts {
    puts $report [format "%-8s %6d" $kind $count]
}
puts $report [format "%-8s %6d" nets [dict size $touched]]
puts $report ""
puts $report "Added:   [lsort -stride 2 $added_masters]"
puts $report "Removed: [lsort -stride 2 $removed_masters]"
puts $report ""
puts $report "Rounds: $rounds"
puts $report [format "Clock skew of clk at the slow corner: %.3f ns routed, %.3f ns with detours routed again, %.3f ns after balancing, %.3f ns at the end" \
    $skew_routed $skew_rerouted $skew_balanced [register_skew clk]]
puts $report [format "Clock skew of clk at the fast corner: %.3f ns routed, %.3f ns with detours routed again, %.3f ns after balancing, %.3f ns at the end" \
    $skew_routed_fast $skew_rerouted_fast $skew_balanced_fast [register_skew clk fast]]
puts $report "Detoured clock nets routed again: [llength $detour_lines] (net, pin box, length before and after, um)"
foreach line $detour_lines {
    puts $report "  $line"
}
puts $report "Hold endpoints on held tree nets, left to sign-off: [llength $held_hold_pins]"
foreach line $held_hold_pins {
    puts $report "  $line"
}
puts $report "Route: $markers router markers, $checker_markers checker markers, $antenna_nets antenna nets"
puts $report ""
puts $report "Failing pins before the ECO"
puts $report [format "%-6s %-12s %-56s %-22s %5s %6s %9s" corner kind pin driver loads diodes wire_um]
foreach line $causes {
    puts $report $line
}
close $report
puts "ECO: $counts"

# A stage that leaves a limit violation keeps its database under another
# name, so make does not take it for a finished stage.
set left [count_violations $after_limits]
if {$left > 0} {
    file rename -force $route_dir/9_eco.odb $route_dir/9_eco_failed.odb
    error "$left slew, capacitance or fanout violations left after the ECO, see $route_reports/eco.rpt"
}
