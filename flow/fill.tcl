source $::env(FLOW_DIR)/settings.tcl

set out $::env(FILL_OUT)
set form $::env(FILL_FORM)
if {$form ni {none drawn grounded}} {
    error "FILL_FORM is $form: give none, drawn or grounded"
}

read_db $::env(FILL_SOURCE)
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} {
    error "$::env(FILL_SOURCE) already holds fill"
}

# FILL
# The chip fills the whole outline of the block, not only its core.
if {$form ne "none"} {
    set die [$block getDieArea]
    density_fill -rules $::env(FILL_RULES) \
        -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
}

# KEEP-OUTS
# Pairs of a layer and a region: pixel_corridor, or a rectangle in um.
set removed [dict create]
foreach {layer region} $::env(FILL_KEEPOUT) {
    if {$region eq "pixel_corridor"} {
        lassign [pixel_band] bottom top
        set die [$block getDieArea]
        set box [odb::new_Rect [$die xMin] $bottom [$die xMax] $top]
    } elseif {[llength $region] == 4} {
        lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
    } else {
        error "keep-out region $region not understood"
    }
    puts [format "keep-out on %s: (%.2f, %.2f) to (%.2f, %.2f) um" $layer \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set count 0
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] eq $layer && [$box overlaps [$fill getRect]]} {
            odb::dbFill_destroy $fill
            incr count
        }
    }
    dict incr removed $layer $count
}

# FILL BY LAYER
set die_area [expr {[microns [[$block getDieArea] dx]] * [microns [[$block getDieArea] dy]]}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [[$inst getBBox] getBox]
    }
}
set shapes [dict create]
set area [dict create]
set over_macros [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr shapes $layer
    foreach box $macro_boxes {
        if {[$box overlaps $rect]} {
            dict incr over_macros $layer
            break
        }
    }
    if {![dict exists $area $layer]} {
        dict set area $layer 0.0
    }
    dict set area $layer [expr {[dict get $area $layer] + [microns [$rect dx]] * [microns [$rect dy]]}]
}
set report [open $out/fills.tsv w]
puts $report [join {layer shapes area_um2 share_percent over_macros removed} \t]
foreach layer [dict keys $shapes] {
    set kept_out [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
    set on_macros [expr {[dict exists $over_macros $layer] ? [dict get $over_macros $layer] : 0}]
    puts $report [join [list $layer [dict get $shapes $layer] [format %.0f [dict get $area $layer]] \
        [format %.2f [expr {100.0 * [dict get $area $layer] / $die_area}]] $on_macros $kept_out] \t]
}
close $report
if {$form ne "none" && [dict size $shapes] == 0} {
    error "density_fill placed no fill"
}

# GROUNDED FILL
# The sign-off extractor skips fill shapes, so this form draws each one as a
# wire of VSS, which it counts. A grounded shape adds more capacitance to
# its neighbours than a floating one, so this bounds the drawn fill from
# above.
if {$form eq "grounded"} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
        error "no ground net VSS"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
        odb::dbFill_destroy $fill
    }
}

write_def $out/final.def
