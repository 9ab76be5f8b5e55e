# INPUTS
set database    $::env(CROSSING_DB)
set spef_file   $::env(CROSSING_SPEF)
set sdc_file    $::env(CROSSING_SDC)
set corner      $::env(CROSSING_CORNER)
set report_file $::env(CROSSING_REPORT)
set cell_file   [file rootname $report_file]_cells.tsv

source $::env(FLOW_DIR)/settings.tcl

read_one_corner $corner
read_db $database
if {![file readable $spef_file]} {
    error "no parasitics file $spef_file"
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The worst slack builds the timing graph before any path or pin is asked for
set worst_hold [worst_slack -min]
set block [ord::get_db_block]
set misses {}

# CLOCK INSERTION
# Register clock pins without the macros and clock gates, each at the
# midpoint of its early and late arrival
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc insertion {clock} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::sram_masters || [string match *lgcp* $master]} {
            continue
        }
        lappend times [arrival $pin $clock]
    }
    if {[llength $times] == 0} {
        error "no register is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set clock_rows {}
foreach clock {clk ctrl_clk} {
    set latency($clock) [insertion $clock]
    lappend clock_rows [format "%-9s %6d %8.3f %8.3f %8.3f" $clock {*}$latency($clock)]
}
set offset [expr {[lindex $latency(clk) 2] - [lindex $latency(ctrl_clk) 2]}]

# HOLD CELLS
# The hold repair names its cells hold or eco_hold. A delay cell adds hold
# delay and nothing else, so delay cells under the names of other repairs
# (rebuffer, load_slew) count too.
set hold_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(eco_)?hold\d+(_\d+)?$} $name]} {
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend misses "$name: named as a hold cell but a $master"
            continue
        }
        dict set hold_cells $name [list $master "hold repair"]
    } elseif {[string match sg13g2_dlygate* $master]} {
        dict set hold_cells $name [list $master "other name"]
    }
}
if {[dict size $hold_cells] == 0} {
    error "no hold cell in $database"
}

# NETWORK AROUND EACH CELL
# Walks through buffers, delay cells and inverters to the first other
# driver, and to every other load
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {inst} {
    set passed {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list $passed ""]
        }
        foreach bterm [$net getBTerms] {
            return [list $passed "port [$bterm getName]"]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list $passed ""]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $passed "[$inst getName] [[$driver getMTerm] getName]"]
        }
        lappend passed [$inst getName]
    }
    return [list $passed ""]
}

proc loads_of {inst} {
    set loads {}
    set seen [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0 && [dict size $seen] < 4000} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend loads "port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads "[$load getName] [[$iterm getMTerm] getName]"
            }
        }
    }
    return $loads
}

# The clock port of a flop, or an empty string for any other cell
proc flop_clock {name} {
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return ""
    }
    return [clock_root $clock_pin]
}

# Tree roots are the reset bypass muxes and the scan-enable root buffer
set tree_roots [lmap {tree pin} $signal_trees {lindex [split $pin /] 0}]
set reset_pattern {^(u_(core|ctrl)_reset\.|(core|ctrl)_reset_)}
set request_pattern {^u_ctrl_regs\.mreq_}

# HOLD PATHS
# The hold cells on a path with their own delays
proc hold_chain {path} {
    set chain {}
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin_name [get_full_name [get_property $point pin]]
        if {[regexp {^([^/]+)/X$} $pin_name -> cell] && [dict exists $::hold_cells $cell] && $previous ne ""} {
            dict set chain $cell [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return $chain
}

proc chain_delay {chain} {
    return [tcl::mathop::+ 0.0 {*}[dict values $chain]]
}

# The worst hold path through a cell and its class
proc worst_path {name} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]

    if {[$start is_top_level_port] && [$end is_top_level_port]} {
        set class ""
    } elseif {[$start is_top_level_port]} {
        set class "input port to register"
    } elseif {[$end is_top_level_port]} {
        set class "register to output port"
    } elseif {[lindex [split [get_full_name $end] /] end] eq "RESET_B"} {
        set class "reset and scan-enable trees"
    } elseif {$start_clock eq "ctrl_clk" && $end_clock eq "clk"} {
        set class "ctrl_clk to clk"
    } elseif {$start_clock eq "clk" && $end_clock eq "ctrl_clk"} {
        set class "clk to ctrl_clk"
    } elseif {$start_clock eq $end_clock && $start_clock in {clk ctrl_clk}} {
        set class "within $start_clock"
    } else {
        set class ""
    }

    set chain [hold_chain $path]
    if {![dict exists $chain $name]} {
        error "the worst hold path through $name does not list its output"
    }
    return [dict create slack [get_property $path slack] class $class chain $chain \
        start [get_full_name $start] end [get_full_name $end] \
        start_clock $start_clock end_clock $end_clock]
}

# CLASSES
# A cell on a reset or scan-enable tree, or feeding a tree root, takes the
# tree class whatever path it lies on. A cell without a timed path in this
# mode is classed by the clock roots of the registers around it.
set classes {
    "ctrl_clk to clk" "clk to ctrl_clk" "within clk" "within ctrl_clk"
    "input port to register" "register to output port" "reset and scan-enable trees"
}
set cells [dict create]
foreach name [dict keys $hold_cells] {
    set inst [$block findInst $name]
    lassign [driver_of $inst] passed driver
    set loads [loads_of $inst]
    set load_names [lmap load $loads {lindex $load 0}]
    set load_pins [lmap load $loads {lindex $load 1}]
    set driver_name [lindex $driver 0]

    set on_tree [expr {[lsearch -exact $loads "port scan_en"] >= 0 || $driver eq "port scan_en"
        || "RESET_B" in $load_pins || "SCE" in $load_pins}]
    foreach root $tree_roots {
        if {$root in $passed || $root eq $driver_name || $root in $load_names} {
            set on_tree 1
        }
    }
    # A hop of a scan chain through a synchronizer or a request register
    # reaches only scan data pins, and is no reset or request net.
    set functional [lsearch -all -inline -not -glob $loads "* SCD"]
    set on_reset [expr {[regexp {^port (ctrl_)?rst_n$} $driver] || "RESET_B" in $load_pins}]
    if {[llength $functional] > 0} {
        foreach touched [concat $passed [list $driver] $functional] {
            if {[regexp $reset_pattern $touched]} {
                set on_reset 1
            }
        }
    }
    set on_request [expr {[llength $functional] > 0 && [regexp $request_pattern $driver_name]}]

    set path [worst_path $name]
    set timed [expr {[llength $path] > 0}]
    if {$on_tree} {
        set class "reset and scan-enable trees"
    } elseif {$timed} {
        set class [dict get $path class]
    } else {
        set class ""
        set start_clock ""
        if {[lindex $driver 1] eq "Q"} {
            set start_clock [flop_clock $driver_name]
        }
        set end_clocks {}
        foreach load $loads {
            lassign $load load_name load_pin
            if {$load_pin ni {D SCD}} {
                set end_clocks {}
                break
            }
            lappend end_clocks [flop_clock $load_name]
        }
        set end_clocks [lsort -unique $end_clocks]
        if {[llength $end_clocks] == 1} {
            set end_clock [lindex $end_clocks 0]
            set class [expr {$start_clock eq $end_clock ? "within $start_clock" : "$start_clock to $end_clock"}]
        }
    }
    if {$class ni $classes} {
        lappend misses "$name ([lindex [dict get $hold_cells $name] 0]): driver {$driver},\
            loads [llength $loads] such as {[lrange $loads 0 2]}, timed $timed"
        continue
    }

    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set cells $name [dict create class $class area $cell_area timed $timed path $path \
        on_reset $on_reset on_request $on_request driver $driver]
}

# POWER
# Leakage needs no activity. Internal power is at the default activity of
# the timer, since no simulation dump is read here.
set power [dict create]
with_output_to_variable text [list report_power -instances [get_cells [dict keys $cells]] -format json -digits 6]
foreach {match name cell_internal cell_leakage} [regexp -all -inline \
        {"name": "([^"]+)",\s*"internal": ([-0-9.eE+]+),\s*"switching": [-0-9.eE+]+,\s*"leakage": ([-0-9.eE+]+)} $text] {
    dict set power $name [list $cell_internal $cell_leakage]
}
foreach name [dict keys $cells] {
    if {![dict exists $power $name]} {
        lappend misses "$name: no power reported"
    }
}

# SUMMARY BY CLASS
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set delay($class) 0.0
    set internal($class) 0.0
    set leakage($class) 0.0
    set ends($class) [dict create]
    set scan($class) 0
}
dict for {name cell} $cells {
    set class [dict get $cell class]
    incr count($class)
    set area($class) [expr {$area($class) + [dict get $cell area]}]
    if {[dict get $cell timed]} {
        set path [dict get $cell path]
        set delay($class) [expr {$delay($class) + [dict get $path chain $name]}]
        dict set ends($class) [dict get $path end] 1
        if {[string match */SCD [dict get $path end]]} {
            incr scan($class)
        }
    }
    if {[dict exists $power $name]} {
        lassign [dict get $power $name] cell_internal cell_leakage
        set internal($class) [expr {$internal($class) + $cell_internal}]
        set leakage($class) [expr {$leakage($class) + $cell_leakage}]
    }
}

# CTRL_CLK TO CLK AT ZERO OFFSET
# Each timed cell of the class is timed on its worst path, and the hold
# cells on that path are taken out by arithmetic, without their loads. The
# longest of them are kept until the path meets the repair margin again.
# This runs as laid out and again with a source latency on ctrl_clk equal
# to the offset of the mean register arrivals, as a later root buffer would
# add. The control port budgets follow, since they are referenced to the
# control registers.
set crossing_class "ctrl_clk to clk"
set crossing {}
dict for {name cell} $cells {
    if {[dict get $cell class] eq $crossing_class && [dict get $cell timed]} {
        lappend crossing $name
    }
}

proc needed_cells {names} {
    set needed [dict create]
    set bare_slacks [dict create]
    set slacks [dict create]
    set moved 0
    foreach name $names {
        set path [worst_path $name]
        if {[dict get $path class] ne $::crossing_class} {
            incr moved
        }
        set chain [dict get $path chain]
        set bare [expr {[dict get $path slack] - [chain_delay $chain]}]
        dict set slacks $name [list [dict get $path slack] $bare]
        dict set bare_slacks [list [dict get $path start] [dict get $path end]] $bare

        set short [expr {$::hold_margin - $bare}]
        foreach {cell cell_delay} [lsort -stride 2 -index 1 -real -decreasing $chain] {
            if {$short <= 0} {
                break
            }
            dict set needed $cell $cell_delay
            set short [expr {$short - $cell_delay}]
        }
    }
    return [dict create needed $needed paths $bare_slacks slacks $slacks moved $moved]
}

# Worst slack between the domains, as laid out and without the hold cells
# on each of the worst thousand endpoints' paths
proc crossing_worst {side from to} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {none none}
    }
    set sign [expr {$side eq "max" ? 1 : -1}]
    set bare {}
    foreach path $paths {
        lappend bare [expr {[get_property $path slack] + $sign * [chain_delay [hold_chain $path]]}]
    }
    return [list [format %.3f [get_property [lindex $paths 0] slack]] [format %.3f [tcl::mathfunc::min {*}$bare]]]
}

proc short_ends {from to} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay min -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]
    return [llength $paths]
}

set crossing_checks {min ctrl_clk clk max ctrl_clk clk min clk ctrl_clk max clk ctrl_clk}
foreach {side from to} $crossing_checks {
    set worst_now($side,$from) [crossing_worst $side $from $to]
}
set short_now [short_ends clk ctrl_clk]
set now [needed_cells $crossing]

set_clock_latency -source $offset [get_clocks ctrl_clk]
set shifted [insertion ctrl_clk]
set residual [expr {[lindex $latency(clk) 2] - [lindex $shifted 2]}]
if {abs($residual) > 0.005} {
    lappend misses [format "the source latency left %.3f ns between the mean arrivals" $residual]
}
foreach {side from to} $crossing_checks {
    set worst_zero($side,$from) [crossing_worst $side $from $to]
}
set short_zero [short_ends clk ctrl_clk]
set zero [needed_cells $crossing]
set_clock_latency -source 0.0 [get_clocks ctrl_clk]

# REPORT
proc count_met {slacks} {
    set met 0
    foreach slack [dict values $slacks] {
        if {$slack >= $::hold_margin} {
            incr met
        }
    }
    return $met
}

proc class_cells {needed} {
    set kept 0
    foreach name $::crossing {
        if {[dict exists $needed $name]} {
            incr kept
        }
    }
    return $kept
}

set report [open $report_file w]
puts $report "Hold cells by the paths they serve, $database, $corner corner"
puts $report "Constraints $sdc_file, parasitics $spef_file"
puts $report [format "Worst hold slack %.3f ns, repair margin %.3f ns" $worst_hold $hold_margin]
puts $report ""

puts $report "Clock insertion at the register clock pins (ns)"
puts $report [format "%-9s %6s %8s %8s %8s" clock pins min mean max]
foreach row $clock_rows {
    puts $report $row
}
puts $report [format "clk after ctrl_clk, mean: %+.3f ns" $offset]
puts $report ""

puts $report "Hold cells by the worst hold path through each"
puts $report [format "%-28s %6s %10s %9s %6s %9s %11s %11s" class cells area_um2 delay_ns ends scan_data \
    leakage_uW internal_uW]
set total_count 0
set total_area 0.0
set total_delay 0.0
set total_leakage 0.0
set total_internal 0.0
foreach class $classes {
    puts $report [format "%-28s %6d %10.1f %9.3f %6d %9d %11.4f %11.2f" $class $count($class) $area($class) \
        $delay($class) [dict size $ends($class)] $scan($class) \
        [expr {$leakage($class) * 1e6}] [expr {$internal($class) * 1e6}]]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    set total_delay [expr {$total_delay + $delay($class)}]
    set total_leakage [expr {$total_leakage + $leakage($class)}]
    set total_internal [expr {$total_internal + $internal($class)}]
}
puts $report [format "%-28s %6d %10.1f %9.3f %6s %9s %11.4f %11.2f" all $total_count $total_area $total_delay "" "" \
    [expr {$total_leakage * 1e6}] [expr {$total_internal * 1e6}]]
set renamed {}
set untimed {}
dict for {name cell} $cells {
    if {[lindex [dict get $hold_cells $name] 1] ne "hold repair"} {
        lappend renamed $name
    }
    if {![dict get $cell timed]} {
        lappend untimed $name
    }
}
puts $report "Delay is the cells' own on their worst path, scan_data counts the worst paths ending at a scan input (SCD)."
puts $report "Internal power is at the default activity of the timer, leakage needs none."
puts $report "Delay cells under other names, counted above: [llength $renamed]"
puts $report "Cells without a timed path in this mode, classed by their network: [llength $untimed] [lrange $untimed 0 9]"
puts $report ""

puts $report "$crossing_class cells by launching register group"
puts $report [format "%-44s %6s %9s %9s" group cells delay_ns scan_data]
set group_count [dict create]
set group_delay [dict create]
set group_scan [dict create]
foreach name $crossing {
    set path [dict get $cells $name path]
    regsub {\$.*$} [lindex [split [dict get $path start] /] 0] "" group
    regsub -all {\[\d+\]} $group "" group
    if {![dict exists $group_count $group]} {
        dict set group_delay $group 0.0
        dict set group_scan $group 0
    }
    dict incr group_count $group
    if {[string match */SCD [dict get $path end]]} {
        dict incr group_scan $group
    }
    dict set group_delay $group [expr {[dict get $group_delay $group] + [dict get $path chain $name]}]
}
foreach group [lsort [dict keys $group_count]] {
    puts $report [format "%-44s %6d %9.3f %9d" $group [dict get $group_count $group] [dict get $group_delay $group] \
        [dict get $group_scan $group]]
}
puts $report ""

puts $report [format "%s at zero offset: ctrl_clk source latency %+.3f ns, %+.3f ns left between the means" \
    $crossing_class $offset $residual]
puts $report [format "%-56s %8s %8s" "" now zero]
puts $report [format "%-56s %8d %8d" "worst paths through the class's cells" \
    [dict size [dict get $now paths]] [dict size [dict get $zero paths]]]
puts $report [format "%-56s %8d %8d" "of them meeting the repair margin without hold cells" \
    [count_met [dict get $now paths]] [count_met [dict get $zero paths]]]
set bare_now [lsort -real [dict values [dict get $now paths]]]
set bare_zero [lsort -real [dict values [dict get $zero paths]]]
puts $report [format "%-56s %8s %8s" "worst slack without hold cells (ns)" \
    [expr {[llength $bare_now] ? [format %.3f [lindex $bare_now 0]] : "none"}] \
    [expr {[llength $bare_zero] ? [format %.3f [lindex $bare_zero 0]] : "none"}]]
puts $report [format "%-56s %8d %8d" "cells of the class needed" \
    [class_cells [dict get $now needed]] [class_cells [dict get $zero needed]]]
puts $report [format "%-56s %8d %8d" "cells of any class needed on those paths" \
    [dict size [dict get $now needed]] [dict size [dict get $zero needed]]]
puts $report [format "%-56s %8.3f %8.3f" "their delay (ns)" \
    [chain_delay [dict get $now needed]] [chain_delay [dict get $zero needed]]]
puts $report [format "%-56s %8d %8d" "cells whose worst path is of another class" \
    [dict get $now moved] [dict get $zero moved]]
puts $report ""

puts $report "Register paths between the domains, worst slack (ns), with and without (bare) their hold cells"
puts $report [format "%-6s %-20s %8s %8s %8s %8s" check paths now now_bare zero zero_bare]
foreach {side from to} $crossing_checks {
    puts $report [format "%-6s %-20s %8s %8s %8s %8s" [expr {$side eq "min" ? "hold" : "setup"}] "$from to $to" \
        {*}$worst_now($side,$from) {*}$worst_zero($side,$from)]
}
puts $report [format "clk to ctrl_clk endpoints under the repair margin: %d now, %d at zero offset" \
    $short_now $short_zero]
puts $report ""

puts $report "Hold cells on reset nets or on the request nets u_ctrl_regs.mreq_*"
puts $report [format "%-16s %-22s %-14s %-28s %8s  %s" cell master net class slack_ns driver]
dict for {name cell} [lsort -stride 2 $cells] {
    set nets {}
    if {[dict get $cell on_reset]} {
        lappend nets reset
    }
    if {[dict get $cell on_request]} {
        lappend nets request
    }
    if {[llength $nets] == 0} {
        continue
    }
    set slack [expr {[dict get $cell timed] ? [format %.3f [dict get $cell path slack]] : "untimed"}]
    puts $report [format "%-16s %-22s %-14s %-28s %8s  %s" $name [lindex [dict get $hold_cells $name] 0] \
        [join $nets ,] [dict get $cell class] $slack [dict get $cell driver]]
}
puts $report ""

foreach miss $misses {
    puts $report "MISS $miss"
}
if {[llength $misses] == 0} {
    puts $report "Crossing hold cells $corner: PASS, [dict size $cells] cells classed"
} else {
    puts $report "Crossing hold cells $corner: FAIL, [llength $misses] misses"
}
close $report

# CELL TABLE
set table [open $cell_file w]
puts $table [join {cell master origin class area_um2 delay_ns slack_ns bare_slack_ns zero_slack_ns
    zero_bare_slack_ns needed_now needed_at_zero reset_net request_net startpoint endpoint} \t]
dict for {name cell} [lsort -stride 2 $cells] {
    lassign [dict get $hold_cells $name] master origin
    set values [list $name $master $origin [dict get $cell class] [format %.3f [dict get $cell area]]]
    if {[dict get $cell timed]} {
        set path [dict get $cell path]
        lappend values [format %.4f [dict get $path chain $name]] [format %.4f [dict get $path slack]] \
            [format %.4f [expr {[dict get $path slack] - [chain_delay [dict get $path chain]]}]]
    } else {
        lappend values - - -
    }
    if {$name in $crossing} {
        lappend values {*}[lmap value [dict get $zero slacks $name] {format %.4f $value}]
        foreach result [list $now $zero] {
            lappend values [expr {[dict exists $result needed $name] ? "yes" : "no"}]
        }
    } else {
        lappend values - - - -
    }
    lappend values [dict get $cell on_reset] [dict get $cell on_request]
    if {[dict get $cell timed]} {
        lappend values [dict get $cell path start] [dict get $cell path end]
    } else {
        lappend values [dict get $cell driver] -
    }
    puts $table [join $values \t]
}
close $table

set report [open $report_file r]
puts [read $report]
close $report
if {[llength $misses] > 0} {
    exit 1
}
