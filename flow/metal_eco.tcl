source $::env(FLOW_DIR)/route_settings.tcl

# A metal-only change on a routed release: spare cells take the new logic
# through their pins, and only the nets whose pins change are routed again.
# No cell is added, removed, resized or moved.
open_route_db $::env(ECO_START)
read_route_constraints
set block [ord::get_db_block]

# NAMES
# The database escapes the brackets of bus bits in its names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    return [$::block findNet [db_name $name]]
}

proc find_iterm {spec} {
    set at [string last / $spec]
    set inst [$::block findInst [db_name [string range $spec 0 [expr {$at - 1}]]]]
    if {$inst eq "NULL"} {
        error "no instance [string range $spec 0 [expr {$at - 1}]]"
    }
    set iterm [$inst findITerm [string range $spec [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $spec"
    }
    return $iterm
}

# HIGH NETS
# A pin tied high takes the output of a spare buffer, whose input the
# spares stage tied high. A tie cell of the netlist would serve too, but
# almost all of them hold SRAM pins, and a weak tie net shared over a
# millimetre with a clear pin invites a glitch. Each buffer drives at most
# eight pins, the Liberty fanout limit, and a pin takes the nearest buffer
# with room within high_reach.
set high_reach 700.0
set high_buffers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_buf_[0-9]+$} [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [$inst findITerm X]
    if {$input eq "NULL" || [$output getNet] ne "NULL"} {
        continue
    }
    set driven_high 0
    foreach load [$input getITerms] {
        if {[$load isOutputSignal] && [[[$load getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            set driven_high 1
        }
    }
    if {$driven_high} {
        dict set high_buffers [$inst getName] 0
    }
}

proc high_net {iterm} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {name loads} $::high_buffers {
        if {$loads >= 8} {
            continue
        }
        lassign [[$::block findInst $name] getLocation] buffer_x buffer_y
        set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq "" || $best_distance > $::high_reach} {
        error "no spare buffer with room within $::high_reach um of $pin"
    }
    set loads [dict get $::high_buffers $best]
    dict set ::high_buffers $best [expr {$loads + 1}]
    set name eco_high_$best
    if {$loads == 0} {
        set inst [$::block findInst $best]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend ::held $inst
        }
        set net [odb::dbNet_create $::block $name]
        [$inst findITerm X] connect $net
        lappend ::created $name
    }
    lappend ::tied [list $pin $name [format %.0f $best_distance]]
    return [$::block findNet $name]
}

# PATCH
set rows {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || $line eq "instance\tpin\tnet"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "patch line not read: $line"
    }
    lappend rows $fields
}
close $stream
if {[llength $rows] == 0} {
    error "the patch $::env(ECO_PATCH) holds no row"
}

# Nets named by a pin are taken before any pin moves.
set pin_nets [dict create]
foreach row $rows {
    set net [lindex $row 2]
    if {[string match pin:* $net]} {
        set iterm [find_iterm [string range $net 4 end]]
        if {[$iterm getNet] eq "NULL"} {
            error "$net is not connected"
        }
        dict set pin_nets $net [[$iterm getNet] getName]
    }
}

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [cell_snapshot]
set nets_before [llength [$block getNets]]

# EDITS
# The spares and their tie nets are dont_touch, so that no repair takes
# them. The patch lifts it for its own pins and sets it again afterwards.
set held {}
foreach row $rows {
    set iterm [find_iterm [lindex $row 0]/[lindex $row 1]]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [lsearch -exact $held $inst] < 0} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $held $net] < 0} {
        $net setDoNotTouch 0
        lappend held $net
    }
}

global_route -start_incremental
set touched [dict create]
set created {}
set tied {}
foreach row $rows {
    lassign $row spec_inst pin spec_net
    set iterm [find_iterm $spec_inst/$pin]
    if {$spec_net eq "tie:high"} {
        set net [high_net $iterm]
    } elseif {[string match new:* $spec_net]} {
        set name [string range $spec_net 4 end]
        if {[find_net $name] ne "NULL"} {
            error "new net $name exists already"
        }
        set net [odb::dbNet_create $block [db_name $name]]
        lappend created [$net getName]
    } elseif {[dict exists $pin_nets $spec_net]} {
        set net [$block findNet [dict get $pin_nets $spec_net]]
    } else {
        set net [find_net $spec_net]
        if {$net eq "NULL"} {
            error "no net $spec_net"
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial]} {
            error "$spec_inst/$pin is on the supply net [$old getName]"
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {[$net isDoNotTouch] && [lsearch -exact $held $net] < 0} {
        $net setDoNotTouch 0
        lappend held $net
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach object $held {
    $object setDoNotTouch 1
}

# A net that gained a pin, a new net included, loses its wires and is
# routed afresh. A net that only lost pins keeps its wires, and the router
# cuts the stubs to the freed pins from them.
set gained [dict create]
foreach row $rows {
    set spec_net [lindex $row 2]
    if {[dict exists $pin_nets $spec_net]} {
        dict set gained [dict get $pin_nets $spec_net] 1
    } elseif {$spec_net eq "tie:high"} {
        continue
    } else {
        dict set gained [db_name [regsub {^new:} $spec_net {}]] 1
    }
}
foreach entry $tied {
    dict set gained [lindex $entry 1] 1
}
set trimmed {}
foreach name [dict keys $touched] {
    if {![dict exists $gained $name]} {
        lappend trimmed $name
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# DETAILED ROUTE
proc route_changes {report} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer \
        -or_seed 1 \
        -droute_end_iter $::route_end_iterations \
        -output_drc $report \
        -verbose 1
    set_thread_count $::env(LAYOUT_THREADS)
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

set markers [route_changes $route_reports/eco_route_drc.rpt]

# ANTENNAS
# A diode is a base-layer cell, so a new net over the limit is mended with
# metal bridges alone.
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $route_reports/antenna_eco.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
    set markers [route_changes $route_reports/eco_route_drc.rpt]
    set antenna_nets [check_antennas -report_file $route_reports/antenna_eco.rpt]
}

# CHECKS
file delete $route_reports/eco_drc.rpt
drt::check_drc -output_file $route_reports/eco_drc.rpt
if {![file exists $route_reports/eco_drc.rpt]} {
    error "the router's checker wrote no report"
}
set checker_markers 0
set file [open $route_reports/eco_drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr checker_markers
    }
}
close $file

# Base layers: the same cells, with the same masters, places and
# orientations, fill included
set cells_after [cell_snapshot]
set moved {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        lappend moved $name
    }
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend moved $name
    }
}

set misses [spare_misses]

# REPORT
set report [open $route_reports/eco.rpt w]
puts $report "patch rows       [llength $rows]"
puts $report "nets created     [llength $created]"
puts $report "nets rerouted    [expr {[dict size $touched] - [llength $trimmed]}]"
puts $report "nets cut         [llength $trimmed]"
puts $report "router markers   $markers"
puts $report "checker markers  $checker_markers"
puts $report "antenna nets     $antenna_nets (after $antenna_rounds bridge rounds)"
puts $report "cells changed    [llength $moved]"
puts $report "spares lost      [llength $misses]"
puts $report "pins tied high   [llength $tied], by [llength [lsort -unique [lmap entry $tied {lindex $entry 1}]]] spare buffers"
puts $report ""
foreach entry $tied {
    puts $report "  tied high: [lindex $entry 0] -> [lindex $entry 1], [lindex $entry 2] um"
}
puts $report ""
puts $report "nets whose pins changed (* cut at the freed pins only):"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name[expr {$name in $trimmed ? { *} : {}}]"
}
close $report
puts "Metal ECO: [llength $rows] rows, [llength $created] new nets, [expr {[dict size $touched] - [llength $trimmed]}] nets rerouted, [llength $trimmed] nets cut at the freed pins, $markers router markers, $checker_markers checker markers, $antenna_nets antenna nets, [llength $moved] cells changed"

if {$markers > 0 || $checker_markers > 0 || $antenna_nets > 0 || [llength $moved] > 0 || [llength $misses] > 0} {
    save_route_stage 9_eco_failed
    error "the metal ECO left $markers router markers, $checker_markers checker markers, $antenna_nets antenna nets, [llength $moved] changed cells and [llength $misses] lost spares"
}

save_route_stage 9_eco
