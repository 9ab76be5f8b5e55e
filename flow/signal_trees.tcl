source $::env(FLOW_DIR)/settings.tcl

open_stage 4_spares
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable stays free, so that its nets carry slews.
set ::scan_en_free 1
read_sdc $::env(SDC_FUNC)
set_wire_values

# LIBRARY VALUES
proc liberty_text {} {
    if {![info exists ::liberty_text]} {
        set file [open [lindex $::slow_libs 0]]
        set ::liberty_text [read $file]
        close $file
    }
    return $::liberty_text
}

proc output_cap_limit {master} {
    set text [liberty_text]
    set start [string first "cell ($master)" $text]
    if {$start < 0 || ![regexp -start $start {max_capacitance : ([\d.]+)} $text -> limit]} {
        error "no capacitance limit for $master"
    }
    return $limit
}

if {![regexp {default_max_transition : ([\d.]+)} [liberty_text] -> slew_limit]} {
    error "no slew limit in [lindex $slow_libs 0]"
}
set drive [dict create]
foreach master $signal_tree_buffers {
    dict set drive $master [get_property [get_lib_pins $master/X] drive_resistance]
}

# GEOMETRY
# Buffers are planned at the nearest point of a row. Rows are cut into
# pieces at the pixel stage fences, and a piece inside a fence takes only
# buffers whose loads are all members of that fence.
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
}

proc cut_at_fence {piece fence} {
    lassign $piece x0 y0 x1 y1 group
    lassign $fence fx0 fy0 fx1 fy1 name
    if {$group ne "" || $y1 <= $fy0 || $y0 >= $fy1 || $x1 <= $fx0 || $x0 >= $fx1} {
        return [list $piece]
    }
    set pieces [list [list [expr {max($x0, $fx0)}] $y0 [expr {min($x1, $fx1)}] $y1 $name]]
    if {$x0 < $fx0} {
        lappend pieces [list $x0 $y0 $fx0 $y1 ""]
    }
    if {$x1 > $fx1} {
        lappend pieces [list $fx1 $y0 $x1 $y1 ""]
    }
    return $pieces
}

set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]]
    foreach fence $fence_boxes {
        set pieces [concat {*}[lmap piece $pieces {cut_at_fence $piece $fence}]]
    }
    foreach piece $pieces {
        dict lappend row_pieces [$box yMin] $piece
    }
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# The nearest point on a row piece open to the group, searched outward
# from the point's own row
proc free_point {x y group} {
    set edge [dbu 2.0]
    set best {}
    set best_distance -1
    foreach row_y [lsort -integer -index 1 [lmap row_y $::row_ys {list $row_y [expr {abs($row_y - $y)}]}]] {
        lassign $row_y row_y dy
        if {$best_distance >= 0 && $dy > $best_distance} {
            break
        }
        foreach piece [dict get $::row_pieces $row_y] {
            lassign $piece x0 y0 x1 y1 owner
            if {($owner ne "" && $owner ne $group) || $x1 - $x0 < 2 * $edge} {
                continue
            }
            set px [expr {min(max($x, $x0 + $edge), $x1 - $edge)}]
            set py [expr {($y0 + $y1) / 2}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no row near [microns $x], [microns $y] um"
    }
    return $best
}

# OLD BUFFERS
# The buffers that repair strung below each driver go, plain buffers that
# are not held. Inverters and logic stay and become loads of the new tree.
# They are destroyed one by one through the database, because
# remove_buffers with an empty or unmatched list strips every buffer, the
# clock tree's too.
proc driver_net {pin_name} {
    lassign [split $pin_name /] inst_name pin
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no driver $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$pin_name drives no net"
    }
    return [list $inst $net]
}

set sinks [dict create]
set old_count [dict create]
foreach {tree driver_pin} $signal_trees {
    lassign [driver_net $driver_pin] driver net
    set queue [list $net]
    set old_buffers {}
    set old_nets {}
    set loads {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        $net setDoNotTouch 0
        if {[llength [$net getBTerms]] > 0} {
            error "$tree reaches port [[lindex [$net getBTerms] 0] getName]"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend old_buffers $inst
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                    lappend old_nets $output
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $old_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    dict set sinks $tree $loads
    dict set old_count $tree [llength $old_buffers]
    puts "Trees: $tree has [llength $loads] loads, [llength $old_buffers] repair buffers removed"
}

# PLAN
# A group is cut into as many parts as the level below it needs, by halving
# along the longer side of its bounding box, so that the loads of a part lie
# close together. Cuts fall on whole leaves, which keeps the leaves full. A
# group that spans a row of macros is cut at that row instead, because
# wires across it go round the macros.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Macro rows from south to north, each as {low high gaps}, where the gaps
# are the stretches of the core width that no macro of the row covers
set spans {}
foreach macro [lsort -integer -index 1 $macros] {
    lassign $macro x0 y0 x1 y1
    if {[llength $spans] > 0 && $y0 <= [lindex $spans end 1]} {
        lassign [lindex $spans end] low high covered
        lset spans end [list $low [expr {max($high, $y1)}] [concat $covered [list [list $x0 $x1]]]]
    } else {
        lappend spans [list $y0 $y1 [list [list $x0 $x1]]]
    }
}
set macro_rows {}
foreach span $spans {
    lassign $span low high covered
    set gaps {}
    set x [$core xMin]
    foreach piece [lsort -integer -index 0 $covered] {
        lassign $piece x0 x1
        if {$x0 > $x} {
            lappend gaps [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$core xMax]} {
        lappend gaps [list $x [$core xMax]]
    }
    lappend macro_rows [list $low $high $gaps]
}

# Macro rows below a height
proc band {y} {
    set count 0
    foreach row $::macro_rows {
        if {[lindex $row 1] < $y} {
            incr count
        }
    }
    return $count
}

# The corners of a link's path. A link across a macro row passes through
# the gap of the row that makes it shortest.
proc link_path {x y px py} {
    set corners [list [list $x $y]]
    set rows $::macro_rows
    if {$py < $y} {
        set rows [lreverse $rows]
    }
    foreach row $rows {
        lassign $row low high gaps
        if {$low <= min($y, $py) || $high >= max($y, $py)} {
            continue
        }
        set cx [lindex $corners end 0]
        set best ""
        foreach gap $gaps {
            lassign $gap g0 g1
            set inset [expr {min([dbu 15.0], ($g1 - $g0) / 2)}]
            foreach target [list $cx $px] {
                set gx [expr {min(max($target, $g0 + $inset), $g1 - $inset)}]
                set length [expr {abs($cx - $gx) + abs($gx - $px)}]
                if {$best eq "" || $length < [lindex $best 1]} {
                    set best [list $gx $length]
                }
            }
        }
        set gx [lindex $best 0]
        if {$py > $y} {
            lappend corners [list $gx $low] [list $gx $high]
        } else {
            lappend corners [list $gx $high] [list $gx $low]
        }
    }
    lappend corners [list $px $py]
    return $corners
}

proc path_length {corners} {
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# The point at a distance along the path, each leg taken along x first
proc path_point {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from ax ay
        lassign $to bx by
        set dx [expr {abs($bx - $ax)}]
        set dy [expr {abs($by - $ay)}]
        if {$distance <= $dx} {
            return [list [expr {$ax + ($bx > $ax ? $distance : -$distance)}] $ay]
        }
        if {$distance <= $dx + $dy} {
            set rest [expr {$distance - $dx}]
            return [list $bx [expr {$ay + ($by > $ay ? $rest : -$rest)}]]
        }
        set distance [expr {$distance - $dx - $dy}]
    }
    return [lindex $corners end]
}

# A point is {x y pin group band}: where a load or a planned buffer input
# sits, its input pin, its fence group or an empty string, and its band.
proc cut_groups {points count capacity} {
    if {$count <= 1} {
        return [list $points]
    }
    set total [llength $points]
    if {[llength [lsort -unique [lmap point $points {lindex $point 4}]]] > 1} {
        set sorted [lsort -integer -index 4 [lsort -integer -index 1 $points]]
        set cut 0
        for {set index 1} {$index < $total} {incr index} {
            if {[lindex $sorted $index 4] != [lindex $sorted [expr {$index - 1}] 4]
                    && abs(2 * $index - $total) < abs(2 * $cut - $total)} {
                set cut $index
            }
        }
    } else {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
        set leaf $::signal_tree_fanout
        set cut [expr {round(double($total) * ($count / 2) / $count / $leaf) * $leaf}]
        set cut [expr {min(max($cut, 1), $total - 1)}]
    }
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
        set part_count [expr {int(ceil(double([llength $part]) / $capacity))}]
        lappend groups {*}[cut_groups $part $part_count $capacity]
    }
    return $groups
}

# Loads that a tree of the given height can serve
proc reach {height} {
    return [expr {$::signal_tree_fanout ** $height}]
}

proc tree_height {count} {
    set height 1
    while {[reach $height] < $count} {
        incr height
    }
    return $height
}

# BUILD
proc new_buffer {tree kind x y group} {
    dict incr ::buffer_numbers $tree
    set number [dict get $::buffer_numbers $tree]
    set name ${tree}_${kind}_$number
    set inst [odb::dbInst_create $::block [$::db findMaster [lindex $::signal_tree_buffers 0]] $name]
    lassign [free_point $x $y $group] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
        [$::block findGroup $group] addInst $inst
    }
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    dict lappend ::tree_cells $tree $inst
    dict lappend ::tree_nets $tree $net
    return [list $inst $net $x $y]
}

# A link longer than the span gets repeaters along its path. A load pin
# farther than its own span first gets a repeater beside it, because a long
# wire into a reset pin picks up enough noise from its neighbours to clear
# the flop. Such pins lie mostly at the SRAM pins, across a macro from the
# rest of their group.
proc attach {tree net x y point} {
    lassign $point px py pin group
    set corners [link_path $x $y $px $py]
    set distance [path_length $corners]
    set pin_span [dbu $::signal_tree_pin_span]
    if {$distance > $pin_span && ![string match ${tree}_* [[$pin getInst] getName]]} {
        lassign [new_buffer $tree repeater $px $py ""] repeater repeater_net rx ry
        $pin connect $repeater_net
        attach $tree $net $x $y [list $rx $ry [$repeater findITerm A] "" [band $ry]]
        return
    }
    set steps [expr {int(ceil(double($distance) / [dbu $::signal_tree_span]))}]
    for {set step 1} {$step < $steps} {incr step} {
        lassign [path_point $corners [expr {$distance * $step / $steps}]] rx ry
        lassign [new_buffer $tree repeater $rx $ry ""] repeater repeater_net
        [$repeater findITerm A] connect $net
        set net $repeater_net
    }
    $pin connect $net
}

proc common_group {points} {
    set groups [lsort -unique [lmap point $points {lindex $point 3}]]
    return [expr {[llength $groups] == 1 ? [lindex $groups 0] : ""}]
}

# The child points of a group served from the given height: its loads at
# a leaf, else the input pins of the subtrees built for its parts
proc children {tree points height} {
    if {$height == 1} {
        return $points
    }
    set capacity [reach [expr {$height - 1}]]
    set count [expr {int(ceil(double([llength $points]) / $capacity))}]
    return [lmap part [cut_groups $points $count $capacity] {build $tree $part [expr {$height - 1}]}]
}

# A leaf or node buffer at the centre of gravity of its children
proc build {tree points height} {
    set children [children $tree $points $height]
    set sum_x 0
    set sum_y 0
    foreach child $children {
        incr sum_x [lindex $child 0]
        incr sum_y [lindex $child 1]
    }
    set group [common_group $children]
    set kind [expr {$height == 1 ? "leaf" : "node"}]
    lassign [new_buffer $tree $kind [expr {$sum_x / [llength $children]}] \
        [expr {$sum_y / [llength $children]}] $group] inst net x y
    foreach child $children {
        attach $tree $net $x $y $child
    }
    return [list $x $y [$inst findITerm A] $group [band $y]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set group [[$iterm getInst] getGroup]
    return [list $x $y $iterm [expr {$group eq "NULL" ? "" : [$group getName]}] [band $y]]
}

# The root drives the top level from beside the driver. The scan enable
# keeps its root buffer at the port; the resets get one at their bypass mux.
set buffer_numbers [dict create]
set tree_cells [dict create]
set tree_nets [dict create]
foreach {tree driver_pin} $signal_trees {
    lassign [driver_net $driver_pin] driver driver_net
    set points [lmap iterm [dict get $sinks $tree] {pin_point $iterm}]
    set height [tree_height [llength $points]]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tree_nets $tree $driver_net
    if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        set root_net $driver_net
        dict lappend tree_cells $tree $driver
    } else {
        lassign [new_buffer $tree root $x $y ""] root root_net x y
        [$root findITerm A] connect $driver_net
    }

    foreach child [children $tree $points $height] {
        attach $tree $root_net $x $y $child
    }
}

# SIZES
# Each buffer takes the smallest size whose drive resistance times its
# measured load, wire included, stays within its edge target. Buffers that
# drive other tree buffers carry the signal across the die and get the
# sharper target. A net whose far loads still see a slow edge then steps
# its driver up.
proc sta_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    error "[$net getName] has no driver"
}

proc net_load {net} {
    return [expr {[[sta_net $net] capacitance [sta::cmd_corner] max] * 1e12}]
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc tree_drivers {} {
    set drivers {}
    dict for {tree cells} $::tree_cells {
        foreach inst $cells {
            lappend drivers $inst
        }
    }
    return $drivers
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [tree_drivers] {
        set load [net_load [[$inst findITerm X] getNet]]
        set edge [expr {[string match *_leaf_* [$inst getName]] ? $signal_tree_leaf_edge : $signal_tree_trunk_edge}]
        set pick [lindex $signal_tree_buffers end]
        foreach master $signal_tree_buffers {
            if {[dict get $drive $master] * $load <= $edge} {
                set pick $master
                break
            }
        }
        if {$pick ne [[$inst getMaster] getName]} {
            $inst swapMaster [$db findMaster $pick]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [tree_drivers] {
        set master [[$inst getMaster] getName]
        set index [lsearch $signal_tree_buffers $master]
        if {[net_slew [[$inst findITerm X] getNet]] > $signal_tree_slew_target && $index < [llength $signal_tree_buffers] - 1} {
            $inst swapMaster [$db findMaster [lindex $signal_tree_buffers [expr {$index + 1}]]]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
estimate_parasitics -placement

# CHECKS
# No later repair mends a held net, so each tree net must meet the fanout
# limit and keep the given share of the slew and capacitance limits here.
set report_lines {}
set misses {}
set slew_check [expr {$signal_tree_limit_share * $slew_limit}]
foreach {tree driver_pin} $signal_trees {
    set widest 0
    set worst_slew 0.0
    set worst_share 0.0
    foreach net [dict get $tree_nets $tree] {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set slew [net_slew $net]
        set share [expr {[net_load $net] / [output_cap_limit [[$driver getMaster] getName]]}]
        set widest [expr {max($widest, $loads)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        set worst_share [expr {max($worst_share, $share)}]
        if {$loads > $signal_tree_fanout} {
            lappend misses "[$net getName] drives $loads loads"
        }
        if {$slew > $slew_check} {
            lappend misses [format "%s has a slew of %.3f ns" [$net getName] $slew]
        }
        if {$share > $signal_tree_limit_share} {
            lappend misses [format "%s loads its driver to %.0f%% of its limit" [$net getName] [expr {100 * $share}]]
        }
    }

    # Levels, counted from the driver to every load
    set members [dict create]
    foreach inst [dict get $tree_cells $tree] {
        dict set members [$inst getName] 1
    }
    lassign [driver_net $driver_pin] driver net
    set sizes [dict create]
    set start 0
    if {[dict exists $members [$driver getName]]} {
        dict incr sizes [[$driver getMaster] getName]
        set start 1
    }
    set levels 0
    set queue [list [list $net $start]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $members [$inst getName]]} {
                dict incr sizes [[$inst getMaster] getName]
                lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            } else {
                set levels [expr {max($levels, $depth)}]
            }
        }
    }
    set kinds [dict create root 0 node 0 leaf 0 repeater 0]
    foreach inst [dict get $tree_cells $tree] {
        if {[regexp {_(root|node|leaf|repeater)_\d+$} [$inst getName] -> kind]} {
            dict incr kinds $kind
        } else {
            dict incr kinds root
        }
    }
    lappend report_lines [format "%-12s loads %5d  buffers %4d (%s)  levels %2d  widest %d  slew %.3f ns  load %.0f%% of limit  removed %d  sizes %s" \
        $tree [llength [dict get $sinks $tree]] [llength [dict get $tree_cells $tree]] \
        [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }] $levels $widest $worst_slew \
        [expr {100 * $worst_share}] [dict get $old_count $tree] \
        [join [lmap {master count} $sizes {string cat [string map {sg13g2_ {}} $master] " " $count}] {, }]]
}

set report [open $report_dir/signal_trees.txt w]
foreach line $report_lines {
    puts $report $line
    puts "Trees: $line"
}
close $report
if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "[llength $misses] tree nets break the limits"
}

# HOLD
# Later repairs, the clock tree and the ECO leave the trees as built.
foreach inst [tree_drivers] {
    $inst setDoNotTouch 1
}
dict for {tree nets} $tree_nets {
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
global_connect

save_stage 4_signal_trees
