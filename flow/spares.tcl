source $::env(FLOW_DIR)/settings.tcl

# SPARE SETTINGS
# Each cluster holds the mix below. Every input of a cell takes one value,
# the one with the lower leakage in the typical Liberty. The flops are held
# in reset with their clock and data low.
set spare_mix {
    flop  sg13g2_dfrbpq_1 2 low
    nand2 sg13g2_nand2_1  3 low
    nor2  sg13g2_nor2_1   3 high
    inv   sg13g2_inv_1    3 low
    a21o  sg13g2_a21o_1   1 high
    a22oi sg13g2_a22oi_1  1 low
    o21ai sg13g2_o21ai_1  2 low
    mux2  sg13g2_mux2_1   2 low
    xor2  sg13g2_xor2_1   1 low
    buf   sg13g2_buf_2    2 high
}
set spare_clusters 26       ;# as in release 1.1, 1.5% of its 34,098 logic cells
set spare_grid     20.0     ;# grid of the k-means rounds, um
set spare_rounds   40

# Units where functional fixes are expected, each with its own clusters
set spare_units {
    ctrl_regs {u_ctrl_regs.*}           2
    mbist     {u_mbist.*}               2
    fit_seq   {u_fit_seq.*}             2
    roi       {u_roi_* *.u_roi_*}       2
}

open_stage 4_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# LOGIC CELLS
# Synthesis names its cells _N_, the repairs name theirs by kind. Buffers
# and tie cells are not logic.
set logic_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^_\d+_$} [$inst getName]] && ![regexp {^sg13g2_(buf|tie)} $master]} {
        lappend logic_cells $inst
    }
}

# CLUSTER COUNT
set cluster_size 0
foreach {kind master count tie} $spare_mix {
    incr cluster_size $count
}
set cluster_count $spare_clusters
set unit_cluster_count 0
foreach {unit patterns count} $spare_units {
    incr unit_cluster_count $count
}
set density_cluster_count [expr {$cluster_count - $unit_cluster_count}]
if {$density_cluster_count < 1} {
    error "$cluster_count clusters leave none for the density spread"
}
puts [format "Spares: %d logic cells, %d clusters of %d gates, %.2f%% of the logic" [llength $logic_cells] \
    $cluster_count $cluster_size [expr {100.0 * $cluster_count * $cluster_size / [llength $logic_cells]}]]

# ANCHORS
# A cluster point is the lower-left corner of a placed cell, so it lies in
# a row, and never inside a pixel stage fence, where other cells may not go.
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes $box
    }
}

proc in_fence {x y} {
    foreach box $::fence_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc centre {cells} {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc nearest_cell {cells point} {
    lassign $point centre_x centre_y
    set best ""
    set best_distance -1
    foreach inst $cells {
        lassign [$inst getLocation] x y
        if {[in_fence $x $y]} {
            continue
        }
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no cell outside the fences near [microns $centre_x], [microns $centre_y] um"
    }
    return $best
}

# Cuts the cells into the given number of equal groups along x or y
proc split_cells {cells groups axis} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set keyed [lmap inst $cells {list [lindex [$inst getLocation] $index] $inst}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set result {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $sorted] / $groups}]
        set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

set clusters {}

# UNIT CLUSTERS
# A unit's named cells are cut along their longer extent.
foreach {unit patterns count} $spare_units {
    set cells {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    if {[llength $cells] < $count} {
        error "unit $unit has [llength $cells] named cells for $count clusters"
    }
    set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach group [split_cells $cells $count [expr {$width >= $height ? "x" : "y"}]] {
        lappend clusters [list $unit {*}[nearest_cell $group [centre $group]]]
    }
    puts "Spares: $unit has [llength $cells] named cells"
}

# DENSITY CLUSTERS
# The clusters are k-means centres over the logic cells, with the unit
# clusters held in place, so they end where they shorten the mean distance
# from a logic cell to its nearest spare. Each starts on the grid square
# with the most cells times the squared distance to the nearest cluster so
# far, which gives the sparse input band its own clusters. The cells are
# counted on a fine grid, which keeps the rounds short.
set step [dbu $spare_grid]
set grid_counts [dict create]
foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    dict incr grid_counts [list [expr {$x / $step}] [expr {$y / $step}]]
}
set points {}
dict for {key count} $grid_counts {
    lassign $key column row
    lappend points [list [expr {($column + 0.5) * $step}] [expr {($row + 0.5) * $step}] $count]
}

proc nearest_square {point centres} {
    lassign $point x y
    set best -1
    foreach centre $centres {
        set distance [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set held [lmap cluster $clusters {lrange $cluster 1 2}]
set held_count [llength $held]
set centres {}
for {set number 0} {$number < $density_cluster_count} {incr number} {
    set placed [concat $held $centres]
    set best ""
    set best_weight -1
    foreach point $points {
        set weight [expr {[lindex $point 2] * [nearest_square $point $placed]}]
        if {$weight > $best_weight} {
            set best [lrange $point 0 1]
            set best_weight $weight
        }
    }
    lappend centres $best
}

for {set round 1} {$round <= $spare_rounds} {incr round} {
    set all [concat $held $centres]
    set sums [lrepeat [llength $all] {0.0 0.0 0}]
    foreach point $points {
        lassign $point x y count
        set best 0
        set best_distance -1
        set index 0
        foreach centre $all {
            set distance [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $sums $best] sum_x sum_y weight
        lset sums $best [list [expr {$sum_x + $x * $count}] [expr {$sum_y + $y * $count}] [expr {$weight + $count}]]
    }
    set moved 0
    set moved_centres {}
    foreach centre $centres sum [lrange $sums $held_count end] {
        lassign $sum sum_x sum_y weight
        if {$weight > 0} {
            set next [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
            set moved [expr {max($moved, abs([lindex $next 0] - [lindex $centre 0]) + abs([lindex $next 1] - [lindex $centre 1]))}]
            set centre $next
        }
        lappend moved_centres $centre
    }
    set centres $moved_centres
    if {$moved < $step} {
        break
    }
}
puts "Spares: density clusters settled after $round rounds"
foreach centre $centres {
    lappend clusters [list density {*}[nearest_cell $logic_cells $centre]]
}

# Distance from each logic cell to its nearest cluster
set total 0.0
set farthest 0.0
foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    set nearest -1
    foreach cluster $clusters {
        set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    set total [expr {$total + $nearest}]
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "Spares: a logic cell lies %.0f um from its nearest cluster on average, %.0f um at most" \
    [microns [expr {$total / [llength $logic_cells]}]] [microns $farthest]]

# CELLS
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set tie_masters [dict create low [$db findMaster $tie_low] high [$db findMaster $tie_high]]
set held_cells {}
set held_nets {}
set report_lines {}
set index 0
foreach cluster $clusters {
    lassign $cluster unit x y
    set prefix [format spare_c%02d $index]
    set loads [dict create low {} high {}]
    foreach {kind master_name count tie} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name ${prefix}_${kind}_$copy
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach pin [signal_pins $master INPUT] {
                dict lappend loads $tie [$inst findITerm $pin]
            }
            if {$kind ne "flop"} {
                lappend held_cells $name
            }
            lappend report_lines [list $name $master_name $unit $x $y]
        }
    }

    # Tie cells, each within the fanout limit
    dict for {value iterms} $loads {
        set master [dict get $tie_masters $value]
        set output [signal_pins $master OUTPUT]
        for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
            set number [expr {$first / $tie_fanout}]
            set name ${prefix}_[string map {sg13g2_ {}} [$master getName]]_$number
            set tie [odb::dbInst_create $block $master $name]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${prefix}_${value}_$number]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $iterms $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend held_cells $name
            lappend held_nets [$net getName]
            lappend report_lines [list $name [$master getName] $unit $x $y]
        }
    }
    incr index
}
global_connect

# HOLD
# The combinational spares and the ties are held from the later repairs.
# The flops stay free, since the tree builder stops on a held flop.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
foreach name $held_cells {
    if {![[$block findInst $name] isDoNotTouch]} {
        error "$name is not held"
    }
}

# REPORT
# The cluster points, before legalization. Later stages check the final
# layout against this list.
set report [open $report_dir/spares.txt w]
puts $report "name\tmaster\tunit\tx_um\ty_um"
foreach line $report_lines {
    lassign $line name master unit x y
    puts $report [format "%s\t%s\t%s\t%.2f\t%.2f" $name $master $unit [microns $x] [microns $y]]
}
close $report

set counts [dict create]
foreach line $report_lines {
    dict incr counts [lindex $line 1]
}
puts "Spares: [llength $clusters] clusters, [llength $report_lines] cells"
dict for {master count} $counts {
    puts [format "Spares: %-16s %4d" $master $count]
}

save_stage 4_spares
