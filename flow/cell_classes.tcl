source $::env(FLOW_DIR)/settings.tcl

# STAGE
# A database is read as the flow left it. The synthesized netlist is
# linked against the same libraries.
set source $::env(CLASSES_SOURCE)
read_libraries
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_verilog $source
    link_design $design
}
set block [ord::get_db_block]

# NETWORKS
# Cells on the clock nets (through buffers, inverters and clock gates) and
# on the scan enable fan-out (through buffers and inverters) are marked,
# since their names alone do not say which repair put a buffer there.
proc fanout_cells {ports through} {
    set found [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp $through [[$inst getMaster] getName]]} {
                continue
            }
            dict set found [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

set clock_cells [fanout_cells {clk ctrl_clk} {^sg13g2_(buf|inv|slgcp|lgcp)_}]
set enable_cells [fanout_cells {scan_en} {^sg13g2_(buf|inv|dlygate)}]

# Buffers and inverters that feed only reset pins, found from the flops
# upward
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc reset_cells {} {
    set found [dict create]
    set seen [dict create]
    foreach inst [$::block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$reset getNet]
        while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set cell [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
                break
            }
            dict set found [$cell getName] 1
            set net [[$cell findITerm A] getNet]
        }
    }
    return $found
}
set reset_tree [reset_cells]

# LIST
set dump [open $::env(CLASSES_DUMP) w]
puts $dump "name\tmaster\tarea\tnetwork"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set network -
    if {[dict exists $clock_cells $name]} {
        set network clock
    } elseif {[dict exists $enable_cells $name]} {
        set network scan_enable
    } elseif {[dict exists $reset_tree $name]} {
        set network reset
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $dump [format "%s\t%s\t%.4f\t%s" $name [$master getName] $area $network]
}
close $dump

# PINS
# The signal pins of the last stage, for the chain and endpoint counts
if {[info exists ::env(CLASSES_PINS)] && $::env(CLASSES_PINS) ne ""} {
    set pins [open $::env(CLASSES_PINS) w]
    puts $pins "instance\tmaster\tpin\tdirection\tnet"
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            puts $pins "[$inst getName]\t$master\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        puts $pins "[$bterm getName]\tport\t[$bterm getName]\t$direction\t[$net getName]"
    }
    close $pins
}
puts "Cell classes: [llength [$block getInsts]] instances listed from $source"
