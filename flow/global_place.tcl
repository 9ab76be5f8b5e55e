source $::env(FLOW_DIR)/settings.tcl

open_stage 3_power_grid
read_sdc $::env(SDC_FUNC)
set_wire_values

# PIXEL STAGES
# Each pixel stage gets a fence across the input band at its share of the
# width, so that the three legs of the bus (west pins to stage one, stage one
# to stage two, stage two to east pins) are about a third of the die each.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [pixel_band] band_low band_high
set half_width [expr {[dbu $pixel_fence_width] / 2}]
foreach share $pixel_stage_share pattern $pixel_stage_cells index {1 2} {
    set centre [expr {[$die xMin] + round($share * [$die dx])}]
    set region [odb::dbRegion_create $block pixel_stage_$index]
    odb::dbBox_create $region [expr {$centre - $half_width}] $band_low [expr {$centre + $half_width}] $band_high
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region pixel_stage_$index]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count != 129} {
        error "pixel stage $index has $count flops, expected 129"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CLOCK GATES AT THEIR REGISTERS
# The placer gives a clock gate's output net, with hundreds of register
# pins, little pull, so a gate lands where its enable logic lies. A gate far
# from its registers gets extra tree levels and long trunk wires below it,
# which routing makes later than the tree stage can foresee, and the SRAM
# leads and the hold repair then miss. Each gate goes to the centroid of the
# registers that it clocks, and the legalizer finds it a site.
set gates_moved {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$load getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "clock gate [$inst getName] clocks no register"
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / $count - [[$inst getMaster] getWidth] / 2.0)}]
    set new_y [expr {round($sum_y / $count - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setLocation $new_x $new_y
    lappend gates_moved [format "%s %.0f um" [$inst getName] \
        [expr {hypot($new_x - $old_x, $new_y - $old_y) / double([$block getDbUnitsPerMicron])}]]
}
if {[llength $gates_moved] == 0} {
    error "no clock gate found"
}
foreach line $gates_moved {
    puts "Clock gate moved to its registers: $line"
}

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, held from
# the later timing repairs, which would otherwise take some of them out.
buffer_ports -inputs -outputs
set port_buffers [get_cells -quiet {input* output*}]
if {[llength $port_buffers] == 0} {
    error "buffer_ports added no buffer"
}
set_dont_touch $port_buffers
puts "Port buffers: [llength $port_buffers]"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SHARED TIE CELLS AT THE SRAM PINS
# The repair gives every tied pin a tie cell of its own, nearly all of them
# on SRAM byte masks and unused inputs whose pins stand 0.48 um apart. We
# join neighbouring pins of one macro and one value on one tie cell, up to
# the fanout limit, and hold those nets from later repairs.
proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set tied_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $tie_low && $master ne $tie_high} {
        continue
    }
    set net [tie_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set load [lindex $loads 0]
    lassign [$load getAvgXY] found x y
    dict lappend tied_pins [list $master [[$load getInst] getName]] [list $x $y $inst $load]
}

set tie_span [dbu 20.0]
set removed_ties 0
dict for {key pins} $tied_pins {
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
        set first_x [lindex $group 0 0]
        if {[llength $group] == $tie_fanout || ($group ne {} && [lindex $pin 0] - $first_x > $tie_span)} {
            lappend groups $group
            set group {}
        }
        lappend group $pin
    }
    lappend groups $group

    foreach group $groups {
        set keeper [lindex $group 0 2]
        set shared [tie_net $keeper]
        foreach pin [lrange $group 1 end] {
            lassign $pin x y tie load
            set old_net [$load getNet]
            $load disconnect
            $load connect $shared
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr removed_ties
        }
        set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        lassign [$keeper getLocation] keeper_x keeper_y
        $keeper setLocation [expr {$centre - [[$keeper getMaster] getWidth] / 2}] $keeper_y
        $shared setDoNotTouch 1
    }
}
puts "Tie cells: $removed_ties removed, SRAM pins share one tie cell per $tie_fanout"
global_connect

save_stage 4_global_place
