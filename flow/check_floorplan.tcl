source $::env(FLOW_DIR)/settings.tcl

if {[info exists ::env(CHECK_DEF)]} {
    read_libraries
    read_def $::env(CHECK_DEF)
    set stage [file rootname [file tail $::env(CHECK_DEF)]]
} else {
    set stage $::env(CHECK_STAGE)
    open_stage $stage
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set misses {}

# A DEF carries no core outline, so the core is taken as the die less the
# margins of the floorplan, and a database must agree with it.
set core [odb::Rect [expr {[$die xMin] + [dbu $margin_x]}] [expr {[$die yMin] + [dbu $margin_y]}] \
    [expr {[$die xMax] - [dbu $margin_x]}] [expr {[$die yMax] - [dbu $margin_y]}]]
if {![info exists ::env(CHECK_DEF)]} {
    set stored [$block getCoreArea]
    if {[$stored xMin] != [$core xMin] || [$stored yMin] != [$core yMin] || [$stored xMax] != [$core xMax] || [$stored yMax] != [$core yMax]} {
        lappend misses "the core outline differs from the die less its margins"
    }
}

proc miss {text} {
    lappend ::misses $text
}

proc um {dbu} {
    return [format %.2f [microns $dbu]]
}

set site [find_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [dbu $macro_halo]
set channel [dbu $macro_channel]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set placed_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} {
            lappend placed_cells $inst
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Check: core %s x %s um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    miss [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# MACROS
set macros [find_macros]
set boxes {}
dict for {role insts} $macros {
    set index 0
    foreach inst $insts {
        set name [$inst getName]
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        set expected [expected_orientation $role $index]
        if {$orientation ne $expected} {
            miss "$name is in $orientation, expected $expected"
        }
        if {![$inst isFixed]} {
            miss "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            miss "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            miss "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site and row grid"
        }
        lappend boxes [list $name $box $role $index]
        incr index
    }
}

# No macro overlaps another, and channels keep their width
foreach first $boxes {
    foreach second $boxes {
        lassign $first name_a box_a
        lassign $second name_b box_b
        if {[string compare $name_a $name_b] >= 0} {
            continue
        }
        set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
        set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            miss "$name_a overlaps $name_b"
        } elseif {max($gap_x, $gap_y) < $channel} {
            miss "$name_a and $name_b are [um [expr {max($gap_x, $gap_y)}]] um apart, under the [um $channel] um channel"
        }
    }
}

# Input buffer flush north, south row flush south, bank rows from the west edge
foreach inst [dict get $macros ib] {
    if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
        miss "[$inst getName] is not flush with the north edge"
    }
}
foreach role {ob cov_bank} {
    foreach inst [dict get $macros $role] {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            miss "[$inst getName] is not flush with the south edge"
        }
    }
}
lassign [dict get $macros ob] ob0 ob1
if {[$core xMax] - [[$ob1 getBBox] xMax] >= $site_width} {
    miss "[$ob1 getName] is not flush with the east edge"
}
if {[[$ob0 getBBox] xMax] > [[$ob1 getBBox] xMin]} {
    miss "[$ob0 getName] is not west of [$ob1 getName]"
}
set cov_box [[dict get $macros cov_bank] getBBox]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
if {[$cov_box xMax] > $centre || [[$ob0 getBBox] xMin] < $centre} {
    miss "the centre of the south edge is not free between the covariance bank and [$ob0 getName]"
}
if {[$cov_box xMin] - [$core xMin] < [dbu $south_pin_span]} {
    miss "the covariance bank reaches into the west [format %.0f $south_pin_span] um of the south edge"
}
lassign [lane_rows] row_a_count row_b_count
set lane_banks [dict get $macros lane_bank]
foreach row [list [lrange $lane_banks 0 [expr {$row_a_count - 1}]] [lrange $lane_banks $row_a_count end]] {
    set west [[lindex $row 0] getBBox]
    if {[$west xMin] != [$core xMin]} {
        miss "[[lindex $row 0] getName] does not start at the west edge"
    }
    set east [[lindex $row end] getBBox]
    if {[$core xMax] - [$east xMax] < [dbu $east_column]} {
        miss "the east column beside [[lindex $row end] getName] is narrower than [format %.0f $east_column] um"
    }
    foreach inst $row {
        if {[[$inst getBBox] yMin] != [$west yMin]} {
            miss "[$inst getName] is out of line with its bank row"
        }
    }
}

# KEEP-OUTS
proc inside_halo {box} {
    foreach entry $::boxes {
        set macro [lindex $entry 1]
        if {[$box xMax] > [$macro xMin] - $::halo && [$box xMin] < [$macro xMax] + $::halo
            && [$box yMax] > [$macro yMin] - $::halo && [$box yMin] < [$macro yMax] + $::halo} {
            return [lindex $entry 0]
        }
    }
    return ""
}

set short_rows 0
set halo_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [dbu $min_row_width]} {
        incr short_rows
    }
    if {[inside_halo $box] ne ""} {
        incr halo_rows
    }
}
if {$short_rows > 0} {
    miss "$short_rows rows are shorter than [format %.0f $min_row_width] um"
}
if {$halo_rows > 0} {
    miss "$halo_rows rows reach into a macro halo"
}

set halo_cells 0
foreach inst $placed_cells {
    if {[inside_halo [$inst getBBox]] ne ""} {
        incr halo_cells
    }
}
if {$halo_cells > 0} {
    miss "$halo_cells cells lie in a macro halo"
}

# PIN SIDES
proc edge_of {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

proc macro_span {insts axis} {
    return [lmap inst $insts {
        set box [$inst getBBox]
        if {$axis eq "x"} { list [$box xMin] [$box xMax] } else { list [$box yMin] [$box yMax] }
    }]
}

set ib_spans [macro_span [dict get $macros ib] x]
set ib_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $macros ib] {[$inst getBBox] yMin}]]
set row_a_top [tcl::mathfunc::max {*}[lmap inst [lrange $lane_banks 0 [expr {$row_a_count - 1}]] {[$inst getBBox] yMax}]]
set south_top [tcl::mathfunc::max {*}[lmap inst [concat [dict get $macros ob] [dict get $macros cov_bank]] {[$inst getBBox] yMax}]]
set signal_layers_allowed {Metal2 Metal3 Metal4 Metal5}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers_allowed} {
        miss "port $name is on $layer"
    }
    set edge [edge_of $box]
    set wanted ""
    dict for {side patterns} [port_sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$edge ne $wanted} {
        miss "port $name is on the $edge edge, expected $wanted"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match seg_* $name]} {
        foreach span $ib_spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                miss "port $name sits over an input-buffer macro"
            }
        }
    } elseif {[string match pix_* $name]} {
        if {$y < $row_a_top + $halo || $y > $ib_bottom - $halo} {
            miss "port $name at y = [um $y] um is outside the input band"
        }
    } elseif {[string match roi_* $name]} {
        if {$y < $south_top} {
            miss "port $name at y = [um $y] um is beside the south macro row"
        }
    } elseif {$name in {clk rst_n}} {
        if {$x < [$cov_box xMax] || $x > [[$ob0 getBBox] xMin]} {
            miss "port $name at x = [um $x] um is outside the centre gap"
        }
    } elseif {$x > [$core xMin] + [dbu $south_pin_span]} {
        miss "port $name at x = [um $x] um is outside the west [format %.0f $south_pin_span] um of the south edge"
    }
}

# ROUTING LAYERS AND SUPPLIES
set grid_layers {Metal1 Metal5 TopMetal1}
set tm1 [$tech findLayer TopMetal1]
set width [$die dx]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        if {$stage ne "1_floorplan"} {
            miss "$net_name has no grid"
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni $grid_layers} {
                miss "$net_name has a strap on [[$box getTechLayer] getName]"
                break
            }
        }
    }

    # Six taps on TopMetal1 at one sixth, one half and five sixths of the width
    set taps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $tm1} {
                    miss "$net_name has a pin on [[$box getTechLayer] getName]"
                    continue
                }
                lappend taps [list [edge_of $box] [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    if {[llength $taps] != 6} {
        miss "$net_name has [llength $taps] supply pins, expected 6"
    }
    foreach tap $taps {
        lassign $tap edge x
        set share [expr {6.0 * ($x - [$die xMin]) / $width}]
        set nearest [expr {2 * round(($share - 1) / 2) + 1}]
        if {$edge ni {top bottom} || $nearest ni {1 3 5} || abs($x - ([$die xMin] + $nearest * $width / 6)) > [dbu $tm1_strap_pitch]} {
            miss "$net_name pin at x = [um $x] um on the $edge edge is not at a tap"
        }
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq [$net getSigType] && [$iterm getNet] eq "NULL"} {
                miss "[$inst getName]/[[$iterm getMTerm] getName] is not on $net_name"
            }
        }
    }
}

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
                miss "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# PIXEL STAGES
# After placement each stage's centre lies near its share of the die width.
if {[string match {[4-9]_*} $stage] || [info exists ::env(CHECK_DEF)]} {
    foreach share $pixel_stage_share pattern $pixel_stage_cells index {1 2} {
        set xs {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
            }
        }
        if {[llength $xs] != 129} {
            miss "pixel stage $index has [llength $xs] flops, expected 129"
            continue
        }
        set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$die xMin]}]
        set offset [expr {abs($centre / [$die dx] - $share)}]
        if {$offset > $pixel_stage_slack} {
            miss [format "pixel stage %d centred at %.1f um, %.1f%% of the width from its place at %.0f%%" \
                $index [microns $centre] [expr {100 * $offset}] [expr {100 * $share}]]
        }
    }
}

# SCAN
# Spare flops stay out of the chains until a metal fix uses them.
if {$stage ne "1_floorplan"} {
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && ![string match $scan_family $master]
                && ![string match spare_* [$inst getName]]} {
            incr plain
        }
    }
    if {$plain > 0} {
        miss "$plain flops have no scan input"
    }
}

# SCAN CHAINS
# Chains are traced in the netlist from each scan input, through the
# buffers that repair may have added, to the scan output.
# Repair may have put buffers and inverter pairs on the scan wires, so
# both are followed and the inversions counted.
set repeater_pattern {^sg13g2_(buf|inv|dlygate)}

proc repeater_output {inst} {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return ""
}

proc inverts {inst} {
    return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match $::scan_family $master] && $pin eq "SCD"} {
                lappend found [list inst $inst $parity]
            } elseif {$master eq $::lockup_latch && $pin eq "D"} {
                lappend found [list inst $inst $parity]
            } elseif {[regexp $::repeater_pattern $master]} {
                set output [repeater_output $inst]
                if {$output ne ""} {
                    lappend queue [list $output [expr {$parity ^ [inverts $inst]}]]
                }
            }
        }
    }
    return $found
}

# Port name and inversion count from an enable pin back to its source
proc enable_source {net} {
    set parity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $parity]
        }
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
                set parity [expr {$parity ^ [inverts $inst]}]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set stitched [expr {[info exists ::env(CHECK_DEF)] || $stage ni {1_floorplan 2_scan 3_power_grid 4_global_place}}]
if {$stitched} {
    set on_chain [dict create]
    set traced_chains [dict create]
    set chain_count 0
    set lockup_count 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            miss "scan_in\[$chain\] is missing"
            continue
        }
        set net [$bterm getNet]
        set traced {}
        set length 0
        set domain ""
        set last ""
        set previous_latch 0
        set ended ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                miss "chain $chain forks or stops after [expr {$last eq "" ? "its input" : [$last getName]}] ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] kind item parity
            if {$parity} {
                miss "chain $chain inverts on the way to $item"
            }
            if {$kind eq "port"} {
                set ended $item
                break
            }
            set inst $item
            if {[dict exists $on_chain [$inst getName]]} {
                miss "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
                break
            }
            dict set on_chain [$inst getName] $chain
            lappend traced [$inst getName]
            if {[[$inst getMaster] getName] eq $lockup_latch} {
                incr lockup_count
                if {$domain ne "ctrl_clk" || [clock_root [$inst findITerm GATE_N]] ne "ctrl_clk"} {
                    miss "lock-up [$inst getName] on chain $chain is not behind a ctrl_clk flop and on its clock"
                }
                set previous_latch 1
            } else {
                incr length
                set flop_domain [clock_root [$inst findITerm CLK]]
                if {$domain ne "" && $flop_domain ne $domain && !$previous_latch} {
                    miss "chain $chain passes from $domain to $flop_domain at [$inst getName] without a lock-up"
                }
                if {$previous_latch && $flop_domain ne "clk"} {
                    miss "lock-up ahead of [$inst getName] on chain $chain is not at a change to clk"
                }
                if {$domain eq "clk" && $flop_domain eq "ctrl_clk"} {
                    miss "chain $chain passes from clk back to ctrl_clk at [$inst getName]"
                }
                set domain $flop_domain
                set previous_latch 0
                set last $inst
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                miss "[$inst getName] on chain $chain has no output net"
                break
            }
        }
        if {$ended eq ""} {
            continue
        }
        incr chain_count
        dict set traced_chains $chain [list $length $traced]
        if {$ended ne "scan_out\[$chain\]"} {
            miss "chain $chain ends at $ended"
        }
        if {$length > $scan_chain_limit} {
            miss "chain $chain holds $length flops, over $scan_chain_limit"
        }
        if {$last ne ""} {
            foreach pattern $sync_first_stages {
                if {[string match $pattern [$last getName]]} {
                    miss "chain $chain ends on the first synchronizer stage [$last getName]"
                }
            }
        }
    }
    if {$chain_count != $scan_chains} {
        miss "$chain_count complete scan chains, expected $scan_chains"
    }

    # The chain report of the stitching stage must still describe the netlist
    set chain_report $report_dir/scan_chains.txt
    if {![file exists $chain_report]} {
        miss "$chain_report is missing"
    } else {
        set stream [open $chain_report]
        set reported [dict create]
        foreach line [split [read $stream] \n] {
            if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length names]} {
                dict set reported $chain [list $length [split $names " "]]
            }
        }
        close $stream
        dict for {chain entry} $traced_chains {
            if {![dict exists $reported $chain] || [dict get $reported $chain] ne $entry} {
                miss "chain $chain differs from $chain_report"
            }
        }
    }

    set off_chain 0
    set enable_misses 0
    foreach inst [$block getInsts] {
        if {![string match $scan_family [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $on_chain [$inst getName]]} {
            incr off_chain
        }
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [enable_source $enable] ne {scan_en 0}} {
            incr enable_misses
        }
    }
    if {$off_chain > 0} {
        miss "$off_chain scan flops are on no chain"
    }
    if {$enable_misses > 0} {
        miss "$enable_misses scan enables do not follow scan_en through buffers"
    }
    puts "Check: $chain_count scan chains, [dict size $on_chain] cells on them, $lockup_count lock-up latches"
}

# VERDICT
if {[llength $misses] > 0} {
    foreach text [lrange $misses 0 49] {
        puts "MISS: $text"
    }
    puts "Check: [llength $misses] misses in $stage"
    exit 1
}
puts "Check: $stage passes"
