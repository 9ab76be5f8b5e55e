source $::env(FLOW_DIR)/settings.tcl

open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# PORTS
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    return [$bterm getNet]
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
set domains [dict create clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked from '$root', not from clk or ctrl_clk"
    }
    dict lappend domains $root [list $inst {*}[location $inst]]
}
set ctrl_flops [dict get $domains ctrl_clk]
set core_flops [dict get $domains clk]
set flop_count [expr {[llength $ctrl_flops] + [llength $core_flops]}]
puts "Scan: [llength $core_flops] clk flops, [llength $ctrl_flops] ctrl_clk flops"

# CHAIN SIZES
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
}
if {[lindex $sizes 0] > $scan_chain_limit || [llength $ctrl_flops] > [lindex $sizes 0]} {
    error "$flop_count flops do not fit $scan_chains chains of $scan_chain_limit"
}

# ORDER
# A stripe is cut in two halves by x. The chain climbs the west half and
# comes back down the east half, so that both of its ends lie near the
# south edge where the scan ports are. Each half runs as a serpentine over
# bands of the given height.
proc serpentine {flops upward} {
    set band [dbu $::scan_band]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc stripe_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {([llength $by_x] + 1) / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]
}

# Nearest neighbour from the scan input, for the control-domain flops
proc nearest_order {flops start} {
    set order {}
    lassign $start px py
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign $flop -> px py
    }
    return $order
}

# Chains take their ports in order of position along the south edge, and
# their stripes from west to east.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list $chain [lindex [port_location "scan_in\[$chain\]"] 0]]
}
set port_order [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

set core_by_x [lsort -integer -index 1 $core_flops]
set chains [dict create]
set next 0
foreach chain $port_order {
    set size [lindex $sizes $chain]
    if {$chain == 0} {
        set size [expr {$size - [llength $ctrl_flops]}]
    }
    set stripe [lrange $core_by_x $next [expr {$next + $size - 1}]]
    incr next $size
    set order [stripe_order $stripe]
    if {$chain == 0} {
        set order [concat [nearest_order $ctrl_flops [port_location "scan_in\[0\]"]] $order]
    }
    dict set chains $chain [lmap flop $order {lindex $flop 0}]
}

# SYNCHRONIZER ENDS
# Sign-off's crossing check fails a chain that ends on the first stage of a
# synchronizer, so such a flop changes place with the one ahead of it.
proc first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

dict for {chain insts} $chains {
    if {[first_stage [lindex $insts end]]} {
        set last [lindex $insts end]
        set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
        dict set chains $chain $insts
        puts "Scan: chain $chain ended on [$last getName], moved one place up"
    }
}

# STITCH
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Scan data and enable lose their tie cells
set old_ties {}
foreach inst [$block getInsts] {
    if {[string match $scan_family [[$inst getMaster] getName]]} {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set old_ties [$net getName] $net
                $iterm disconnect
            }
        }
    }
}

set latch_master [$db findMaster $lockup_latch]
set tie_high_master [$db findMaster $tie_high]
set buffer_master [$db findMaster $scan_enable_buffer]
set domain_of [dict create]
foreach flop $ctrl_flops {
    dict set domain_of [[lindex $flop 0] getName] ctrl_clk
}

set lockups {}
set report_lines {}
set link_total 0
set link_count 0
set link_longest 0
dict for {chain insts} $chains {
    # Each scan input gets a buffer of its own beside its pin.
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    lassign [port_location "scan_in\[$chain\]"] x y
    place_at $in_buffer $x [expr {$y + [dbu $macro_halo]}]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm X] connect $net
    set previous_domain ""
    set previous ""
    set names {}
    foreach inst $insts {
        set domain clk
        if {[dict exists $domain_of [$inst getName]]} {
            set domain ctrl_clk
        }

        # Lock-up latch where the chain leaves ctrl_clk for clk. It is open
        # while ctrl_clk is low, so the bit launched at the ctrl_clk edge is
        # held through that clock's high phase.
        if {$previous_domain eq "ctrl_clk" && $domain eq "clk"} {
            set latch_name scan_lockup_$chain
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            lassign [$previous getLocation] x y
            place_at $latch $x $y
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high_master ${latch_name}_tie]
            place_at $tie $x $y
            set tie_net [odb::dbNet_create $block ${latch_name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [output_net $latch Q]
            lappend lockups [list $chain $latch_name [$previous getName] [$inst getName]]
            lappend names $latch_name
        } elseif {$previous_domain eq "clk" && $domain eq "ctrl_clk"} {
            error "chain $chain passes from clk to ctrl_clk at [$inst getName]"
        }

        if {$previous ne ""} {
            lassign [location $previous] x0 y0
            lassign [location $inst] x1 y1
            set link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr link_total $link
            incr link_count
            set link_longest [expr {max($link_longest, $link)}]
        }

        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous $inst
        set previous_domain $domain
        lappend names [$inst getName]
    }

    # The port buffer that held the scan output low now takes the last flop
    set out_net [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no buffer to take over"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    dict set old_ties [$tie_net getName] $tie_net

    lappend report_lines [list $chain [llength $insts] $names]
}

# SCAN ENABLE
# Every scan enable pin hangs on one root buffer beside the port. The tree
# stage builds the tree below it.
set enable_net [odb::dbNet_create $block scan_enable_tree]
set root [odb::dbInst_create $block $buffer_master scan_enable_root]
lassign [port_location scan_en] x y
place_at $root $x [expr {$y + [dbu $macro_halo]}]
[$root findITerm A] connect [port_net scan_en]
[$root findITerm X] connect $enable_net
foreach inst [$block getInsts] {
    if {[string match $scan_family [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $enable_net
    }
}

# Tie cells left without a load go
set removed 0
dict for {name net} $old_ties {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "Scan: $removed tie cells removed"
puts [format "Scan: links between flops %.0f um on average, %.0f um at most, %.0f um in all" \
    [expr {[microns $link_total] / $link_count}] [microns $link_longest] [microns $link_total]]

# ELECTRICAL REPAIR
# The scan enable stays free for timing. Its net is held from the repair,
# since the tree stage builds its tree.
set ::scan_en_free 1
read_sdc $::env(SDC_FUNC)
set_wire_values
set_dont_touch [get_nets scan_enable_tree]
estimate_parasitics -placement
repair_design
global_connect

# CHAIN REPORT
set report [open $report_dir/scan_chains.txt w]
foreach line [lsort -integer -index 0 $report_lines] {
    lassign $line chain length names
    puts $report "chain $chain length $length [join $names { }]"
}
foreach lockup $lockups {
    lassign $lockup chain name from to
    puts $report "lockup $chain $name from $from to $to"
}
close $report
puts "Scan: $scan_chains chains, lengths [join [lmap line [lsort -integer -index 0 $report_lines] {lindex $line 1}] { }], [llength $lockups] lock-up latches"

# The scan input buffers are held from the later repairs, like the other
# port buffers. The tree stage's repair had taken seven of them out.
foreach inst [$block getInsts] {
    if {[string match scan_in_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

save_stage 4_scan_stitch
