set_thread_count $::env(LAYOUT_THREADS)
source $::env(FLOW_DIR)/settings.tcl

# Splits the power of a routed run by the source that the idle-power levers
# act on. Every instance goes into exactly one class, and the classes must add
# up to the power report's total.

# TYPICAL CORNER, AS THE POWER RUNS
foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set_wire_values
    estimate_parasitics -placement
}

# WINDOW AND ACTIVITY
set run $::env(POWER_RUN)
set log [open $::env(RUN_LOG) r]
set log_text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $log_text]} {
    error "$run: the bench run did not pass"
}
foreach bound {start end} {
    if {![regexp -line "^FIGURE ${run}_${bound}_ns (\[0-9.\]+)\$" $log_text -> window_$bound]} {
        error "$run: no ${run}_${bound}_ns figure in the bench log"
    }
}
set dump [open $::env(ACTIVITY_FILE) r]
set header ""
while {[gets $dump line] >= 0} {
    append header " " $line
    if {[regexp {\$timescale\s+([0-9]+)\s*(ps|ns|fs)\s+\$end} $header -> step unit]} {
        break
    }
}
close $dump
if {![info exists step]} {
    error "$run: no timescale in the activity file"
}
set unit_ns [expr {$step * [dict get {ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
read_vcd -scope $::env(ACTIVITY_SCOPE) -begin_time [expr {round($window_start / $unit_ns)}] \
    -end_time [expr {round($window_end / $unit_ns)}] $::env(ACTIVITY_FILE)

set block [ord::get_db_block]
set corner [sta::cmd_corner]

# CLOCK NETWORK
# Tree cells behind a clock gate toggle only while their unit works. The
# others are split by the sinks that they reach: the gates, the pixel stage
# flops, or other ungated sinks (port and synchronizer flops, SRAMs).
proc is_pixel_flop {name} {
    foreach pattern $::pixel_stage_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Sink kinds below the output of a tree cell, with every tree cell passed
proc sink_kinds {inst} {
    if {[dict exists $::kinds_of [$inst getName]]} {
        return [dict get $::kinds_of [$inst getName]]
    }
    set kinds {}
    set output [clock_output $inst]
    if {$output ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || ![$iterm isInputSignal]} {
                continue
            }
            if {[is_gate $load]} {
                lappend kinds gate
            } elseif {[dict exists $::tree_cells [$load getName]]} {
                lappend kinds {*}[sink_kinds $load]
            } elseif {[is_pixel_flop [$load getName]]} {
                lappend kinds pixel
            } else {
                lappend kinds other
                dict set ::ungated_sinks [$load getName] 1
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set ::kinds_of [$inst getName] $kinds
    return $kinds
}

proc mark_gated {inst} {
    set output [clock_output $inst]
    if {$output eq "NULL"} {
        return
    }
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::tree_cells [$load getName]] && ![dict exists $::gated_tree [$load getName]]} {
            dict set ::gated_tree [$load getName] 1
            mark_gated $load
        }
    }
}

set tree_cells [dict create]
set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
    } elseif {[clock_output $inst] ne "NULL"} {
        dict set tree_cells [$inst getName] $inst
    }
}
set gated_tree [dict create]
foreach gate $gates {
    mark_gated $gate
}
set kinds_of [dict create]
set ungated_sinks [dict create]
set class [dict create]
dict for {name inst} $tree_cells {
    if {[dict exists $gated_tree $name]} {
        dict set class $name clock_gated_branches
        continue
    }
    set kinds [sink_kinds $inst]
    if {"gate" in $kinds} {
        dict set class $name clock_trunk_to_gates
    } elseif {$kinds eq "pixel"} {
        dict set class $name clock_pixel_branch
    } else {
        dict set class $name clock_other_ungated
    }
}
foreach gate $gates {
    dict set class [$gate getName] clock_gates
}

# PIXEL STREAM
# The legs are traced from the stage flops through buffers and inverters, as
# the routing stage does. Leg 1 ends at stage one's D pins, leg 2 joins the
# stages and leg 3 starts at stage two's Q pins.
proc stream_walk {iterm forward leg} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::stream_nets [$net getName]]} {
        return
    }
    dict set ::stream_nets [$net getName] $leg
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        dict set ::repeaters [$inst getName] $leg
        if {$forward && [$other isInputSignal]} {
            stream_walk [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] 1 $leg
        } elseif {!$forward && [$other isOutputSignal]} {
            stream_walk [$inst findITerm A] 0 $leg
        }
    }
}

set stream_nets [dict create]
set repeaters [dict create]
lassign $pixel_stage_cells stage_one stage_two
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $stage_one $name]} {
        stream_walk [$inst findITerm D] 0 1
        stream_walk [$inst findITerm Q] 1 2
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $stage_two $name]} {
        stream_walk [$inst findITerm D] 0 2
        stream_walk [$inst findITerm Q] 1 3
    }
}
dict for {name leg} $repeaters {
    dict set class $name stream_repeaters_leg$leg
}

# FLOPS AND THE REST
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $class $name]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set class $name macros
    } elseif {[string match spare_* $name]} {
        dict set class $name spares
    } elseif {[is_pixel_flop $name] && [string match $stage_one $name]} {
        dict set class $name stage_flops_one
    } elseif {[is_pixel_flop $name]} {
        dict set class $name stage_flops_two
    } elseif {[dict exists $ungated_sinks $name]} {
        dict set class $name ungated_sinks
    } elseif {[$master isSequential]} {
        dict set class $name gated_flops
    } elseif {[$master getType] ne "CORE"} {
        dict set class $name physical
    } else {
        dict set class $name other_logic
    }
}

# POWER BY CLASS
set totals [dict create]
set counts [dict create]
set busy_logic {}
dict for {name group} $class {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        continue
    }
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    if {$group eq "other_logic" && $internal + $switching > 1e-6} {
        lappend busy_logic [list [expr {$internal + $switching}] $name]
    }
    if {![dict exists $totals $group]} {
        dict set totals $group {internal 0.0 switching 0.0 leakage 0.0}
    }
    foreach {key value} [list internal $internal switching $switching leakage $leakage] {
        dict set totals $group $key [expr {[dict get $totals $group $key] + $value}]
    }
    dict incr counts $group
}

set out [open $::env(BREAKDOWN_REPORT).new w]
puts $out "# class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sum 0.0
foreach group [lsort [dict keys $totals]] {
    set row [dict get $totals $group]
    set total [expr {[dict get $row internal] + [dict get $row switching] + [dict get $row leakage]}]
    set sum [expr {$sum + $total}]
    puts $out [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $group [dict get $counts $group] \
        [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
        [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * $total}]]
}

tee -quiet -variable power_text {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([-+0-9.eE]+)} $power_text -> report_total]} {
    error "$run: no Total row in the power report"
}
if {abs($sum - $report_total) > 1e-6 + 1e-3 * $report_total} {
    error [format "%s: the classes give %.4f mW, the report %.4f mW" $run [expr {1e3 * $sum}] [expr {1e3 * $report_total}]]
}
puts $out [format "total\t%d\t\t\t\t%.4f" [dict size $class] [expr {1e3 * $sum}]]

# MASTERS OF THE STREAM AND CLOCK CLASSES
puts $out ""
puts $out "# class\tmaster\tcells"
set masters [dict create]
dict for {name group} $class {
    if {[regexp {^(stream|stage|clock)} $group]} {
        dict incr masters [list $group [[[$block findInst $name] getMaster] getName]]
    }
}
foreach key [lsort [dict keys $masters]] {
    puts $out [format "%s\t%s\t%d" {*}$key [dict get $masters $key]]
}

puts $out ""
puts $out "# ungated sink\tmaster"
foreach name [lsort [dict keys $ungated_sinks]] {
    puts $out [format "%s\t%s" $name [[[$block findInst $name] getMaster] getName]]
}

# Other logic that switches over 1 uW, the largest first
puts $out ""
puts $out "# switching logic\tmaster\tmw"
foreach entry [lrange [lsort -real -decreasing -index 0 $busy_logic] 0 29] {
    lassign $entry power name
    puts $out [format "%s\t%s\t%.4f" $name [[[$block findInst $name] getMaster] getName] [expr {1e3 * $power}]]
}

# STREAM NETS
# Per net: leg, pin and wire capacitance, and the toggle rate of the driver.
puts $out ""
puts $out "# net\tleg\tpin_ff\twire_ff\ttoggles_per_ns\tswitching_mw"
set volts 1.2
dict for {name leg} $stream_nets {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        error "$run: stream net $name is not in the timing graph"
    }
    set pin_cap [$net pin_capacitance $corner max]
    set wire_cap [$net wire_capacitance $corner max]
    set rate ""
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
            set rate [lindex [get_property $pin activity] 0]
        }
    }
    if {$rate eq ""} {
        foreach port [get_ports -quiet -of_objects [get_nets $name]] {
            set rate [lindex [get_property $port activity] 0]
        }
    }
    if {$rate eq ""} {
        error "$run: no driver activity on stream net $name"
    }
    set rate_ns [expr {$rate * 1e-9}]
    set switching [expr {0.5 * ($pin_cap + $wire_cap) * $volts * $volts * $rate}]
    puts $out [format "%s\t%d\t%.2f\t%.2f\t%.5f\t%.5f" $name $leg [expr {1e15 * $pin_cap}] [expr {1e15 * $wire_cap}] \
        $rate_ns [expr {1e3 * $switching}]]
}
close $out
file rename -force $::env(BREAKDOWN_REPORT).new $::env(BREAKDOWN_REPORT)
