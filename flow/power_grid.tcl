source $::env(FLOW_DIR)/settings.tcl

open_stage 2_scan
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset \
    -extend_to_boundary
# A via along the whole length of a rail under its strap would wall off
# Metal2 to Metal4 for vertical routes. pdngen makes one short via for each
# such overlap, and the rail stacks below add the rest.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2 -max_rows 1
# The wide TopMetal1 straps take their rails through stacks no wider than
# the Metal5 ones, so that Metal2 to Metal4 stay open under them.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross
# them. The pitch keeps a strap of each net over the periphery pins, which
# end 39 um to 47 um from the pin edge.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# RAIL STACKS UNDER METAL5
# Rails under a Metal5 strap of their own net get the stack of their
# neighbours at every TopMetal1 strap of the net. pdngen gives such a rail
# only the one short via above, so it would be fed along Metal1 over half
# the die.
set tech [ord::get_db_tech]
set m1 [$tech findLayer Metal1]
set m5 [$tech findLayer Metal5]
set tm1 [$tech findLayer TopMetal1]
set stack_layers {Metal1 Metal2 Metal3 Metal4}
set m5_width [dbu $m5_strap_width]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set covers {}
    set columns {}
    set uses {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] in $stack_layers} {
                    dict incr uses $via
                }
                continue
            }
            set layer [$box getTechLayer]
            set horizontal [expr {[$box getDX] > [$box getDY]}]
            if {$layer eq $m1 && $horizontal} {
                lappend rails $box
            } elseif {$layer eq $m5 && $horizontal && [$box getDY] == $m5_width} {
                lappend covers $box
            } elseif {$layer eq $tm1 && !$horizontal} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }

    # The via that pdngen used most on each cut layer
    set stack {}
    foreach layer_name $stack_layers {
        set best ""
        dict for {via count} $uses {
            if {[[$via getBottomLayer] getName] eq $layer_name && ($best eq "" || $count > $most)} {
                set best $via
                set most $count
            }
        }
        if {$best eq ""} {
            error "no $layer_name stack via on $net_name"
        }
        lappend stack $best
    }
    set reach [expr {[[[lindex $stack 0] getBBox] getDX] / 2}]

    set wire [odb::dbSWire_create $net ROUTED]
    set added 0
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        foreach cover $covers {
            if {[$cover yMin] > [$rail yMin] || [$cover yMax] < [$rail yMax]} {
                continue
            }
            set left [expr {max([$rail xMin], [$cover xMin]) + $reach}]
            set right [expr {min([$rail xMax], [$cover xMax]) - $reach}]
            foreach x $columns {
                if {$x < $left || $x > $right} {
                    continue
                }
                foreach via $stack {
                    odb::dbSBox_create $wire $via $x $y STRIPE
                }
                incr added
            }
        }
    }
    if {$added == 0} {
        error "no rail of $net_name lies under a Metal5 strap"
    }
    puts "Grid: $added stacks on $net_name rails under Metal5 straps"
}

# SUPPLY PINS
# Each rail is fed only at six TopMetal1 taps, three on the north edge and
# three on the south edge, at one sixth, one half and five sixths of the width.
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set depth [dbu $tap_depth]

proc straps {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                lappend found $box
            }
        }
    }
    return $found
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set candidates [straps $net $tm1]
    if {[llength $candidates] == 0} {
        error "no TopMetal1 straps on $net_name"
    }
    # pdngen may have made the terminal already, without shapes
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach share {1 3 5} {
        set target [expr {[$die xMin] + $share * $die_width / 6}]
        set best ""
        foreach box $candidates {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$best eq "" || abs($centre - $target) < $distance} {
                set best $box
                set distance [expr {abs($centre - $target)}]
            }
        }
        if {[$best yMax] < [$die yMax] || [$best yMin] > [$die yMin]} {
            error "the $net_name strap near x = [microns $target] um does not reach both die edges"
        }
        foreach {bottom top} [list [expr {[$die yMax] - $depth}] [$die yMax] [$die yMin] [expr {[$die yMin] + $depth}]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $tm1 [$best xMin] $bottom [$best xMax] $top
            $bpin setPlacementStatus FIRM
        }
        puts [format "Grid: %s tap at x = %.2f um" $net_name [microns [expr {([$best xMin] + [$best xMax]) / 2}]]]
    }
}

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $report_dir/grid_$net_name.rpt
}

save_stage 3_power_grid
