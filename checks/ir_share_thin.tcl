read_db $::env(THIN_DB_IN)
set block [ord::get_db_block]
set layer_name $::env(THIN_LAYER)
set keep $::env(THIN_KEEP)

# STRAPS OF EACH NET
# Straps are counted from the west or south edge. A strap under a supply
# pin of its net stays, so that every tap is still fed.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # A strap may be cut into pieces along its length; pieces that share
    # a track are one strap.
    set tracks [dict create]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                dict lappend tracks [$box xMin] $box
            } else {
                dict lappend tracks [$box yMin] $box
            }
            incr count
        }
    }

    set index 0
    set removed 0
    set gone 0
    foreach track [lsort -integer [dict keys $tracks]] {
        set boxes [dict get $tracks $track]
        set under_pin 0
        foreach box $boxes {
            foreach pin $pins {
                if {[$box xMin] <= [lindex $pin 2] && [$box xMax] >= [lindex $pin 0]
                        && [$box yMin] <= [lindex $pin 3] && [$box yMax] >= [lindex $pin 1]} {
                    set under_pin 1
                }
            }
        }
        if {$index % $keep != 0 && !$under_pin} {
            foreach box $boxes {
                odb::dbSBox_destroy $box
                incr removed
            }
            incr gone
        }
        incr index
    }
    puts "Thinned $net_name: $removed of $count $layer_name strap pieces removed, $gone of $index straps"
}

write_db $::env(THIN_DB_OUT)
