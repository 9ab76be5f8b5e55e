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
# Metal2 to Metal4 for vertical routes, so each overlap gets a short one.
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

# SUPPLY PINS
# Each rail is fed only at six TopMetal1 taps, three on the north edge and
# three on the south edge, at one sixth, one half and five sixths of the width.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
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
