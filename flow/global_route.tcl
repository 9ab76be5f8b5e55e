source $::env(FLOW_DIR)/route_settings.tcl

open_route_db_corners $::env(ROUTE_START)
read_route_constraints
set registers [count_registers]

dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_report $route_reports/global_route_congestion.rpt

# A full route each time, because an incremental update after the repair
# left overflow that a full route does not. Returns the overflow in tracks,
# from the last column of the total line.
proc route_design {} {
    tee -variable route_text [list global_route -congestion_report_file $::congestion_report -verbose]
    set overflow ""
    foreach line [split $route_text \n] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> count]} {
            set overflow $count
        }
    }
    if {$overflow eq ""} {
        error "no congestion table in the global route output"
    }
    estimate_parasitics -global_routing
    puts "Global route: overflow $overflow"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    return $overflow
}

# Hold is repaired after the tree on placement estimates and after routing
# on the sign-off extraction, not here. On T42 this stage's hold repair
# added about 1,750 cells on global-route estimates, and 1,390 of them sat
# on paths that met the 0.05 ns margin without them at the fast corner on
# the sign-off extraction. The setup repair still inserts hold buffers
# where its own changes would break hold (145 on T43, 56 on T49).
proc repair_design_timing {} {
    repair_design
    repair_timing -setup -setup_margin $::route_setup_margin
    detailed_placement
    global_connect
}

# PIXEL STREAM SPACING
# The pixel stream runs at full rate in every mode, idle included, and its
# three legs of about a millimetre each carry most of the idle power. Double
# spacing on those nets cuts their coupling capacitance. The nets are traced
# from the stage flops' D and Q pins through buffers and inverters, and again
# after each repair, which splits nets.
# Only the long runs on the horizontal layers get the rule, since short nets
# and jogs gain little and the stage fences' edges are crowded.
create_ndr -name pixel_spacing -spacing {Metal3 *2 Metal5 *2}
set pixel_min_span 100.0

proc pixel_net_walk {iterm forward} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::pixel_nets [$net getName]]} {
        return
    }
    dict set ::pixel_nets [$net getName] $net
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        if {$forward && [$other isInputSignal]} {
            pixel_net_walk [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] 1
        } elseif {!$forward && [$other isOutputSignal]} {
            pixel_net_walk [$inst findITerm A] 0
        }
    }
}

proc space_pixel_nets {} {
    set ::pixel_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::pixel_stage_cells {
            if {[string match $pattern [$inst getName]]} {
                pixel_net_walk [$inst findITerm Q] 1
                pixel_net_walk [$inst findITerm D] 0
            }
        }
    }
    set spaced 0
    dict for {name net} $::pixel_nets {
        set box [odb::Rect]
        $box mergeInit
        foreach iterm [$net getITerms] {
            $box merge [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            $box merge [$bterm getBBox]
        }
        if {[microns [$box dx]] < $::pixel_min_span} {
            continue
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr pixel_spacing -net $name
            incr spaced
        }
    }
    puts "Pixel stream: [dict size $::pixel_nets] nets, $spaced more given double spacing"
}

# ROUTE AND REPAIR
# The repair moves the critical nets, and the route after it can lengthen
# them again, so a second round is needed to close. Further rounds, up to
# four, are run only where the last leaves an overflow, which has been one
# or two tracks at a few spots.
space_pixel_nets
route_design
foreach round {1 2 3 4} {
    if {$round > 2 && $overflow == 0} {
        break
    }
    repair_design_timing
    space_pixel_nets
    set overflow [route_design]
}
check_placement -verbose -report_file_name $route_reports/repair_placement.rpt

# CHECKS
if {$overflow > 0} {
    error "global route left an overflow of $overflow tracks, see $congestion_report"
}
# Register names must stay paired with the netlist for the equivalence check
if {[count_registers] != $registers} {
    error "timing repair changed the register count from $registers to [count_registers]"
}
report_tns -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -digits 3 > $route_reports/global_route_${corner}.rpt
}

# ANTENNAS
set found [check_antennas -report_file $route_reports/antenna_global.rpt]
puts "Antenna: $found nets over the limit after global route"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set left [check_antennas -report_file $route_reports/antenna_repaired.rpt]
puts "Antenna: $left nets over the limit after repair"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $route_reports/fill_placement.rpt

save_route_stage 7_global_route
