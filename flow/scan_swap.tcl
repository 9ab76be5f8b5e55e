source $::env(FLOW_DIR)/settings.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS TO SWAP
set scan_master [$db findMaster $scan_flop]
set tie_master [$db findMaster $tie_low]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $scan_flop && [regexp {^sg13g2_s?df} $master]} {
        lappend flops $inst
    }
}

# SWAP
# The scan flop has the same D, CLK, RESET_B and Q. A flop that uses any
# other pin has no scan twin here and stops the stage.
set swapped 0
set tie_net NULL
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$pin ni {D CLK RESET_B Q}} {
            error "$name ([[$inst getMaster] getName]) uses pin $pin, which $scan_flop lacks"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }

    # Scan data and enable stay tied low until the chains are stitched
    if {$swapped % ($tie_fanout / 2) == 0} {
        set tie_name scan_tie_[expr {$swapped / ($tie_fanout / 2)}]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        set tie_net [odb::dbNet_create $block $tie_name]
        [$tie findITerm L_LO] connect $tie_net
    }
    [$scan findITerm SCD] connect $tie_net
    [$scan findITerm SCE] connect $tie_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $scan_flop && [regexp {^sg13g2_s?df} $master]} {
        incr left
    }
}
puts "Scan: $swapped flops swapped to $scan_flop, $left left unswapped"
if {$left > 0} {
    error "$left flops were not swapped"
}

save_stage 2_scan
