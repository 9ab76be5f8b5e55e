# INPUTS
set grade       $::env(IR_SHARE_GRADE)
set database    $::env(IR_SHARE_DB)
set tech_lef    $::env(IR_SHARE_TECH_LEF)
set power_file  $::env(IR_SHARE_POWER)
set taps_file   $::env(IR_SHARE_TAPS)
set scale       $::env(IR_SHARE_SCALE)
set supply      $::env(IR_SHARE_SUPPLY)
set limit_pct   $::env(IR_SHARE_LIMIT)
set tap_size    $::env(IR_SHARE_TAP_SIZE)
set run_dir     $::env(IR_SHARE_RUN_DIR)
set report_file $::env(IR_SHARE_REPORT)

file mkdir $run_dir
file delete -force $report_file
set report [open $report_file w]
puts $report "IR share at $grade MHz"

proc note {text} {
    puts $::report $text
    puts $text
}

set failures {}

try {
    foreach file [list $database $tech_lef $power_file $taps_file] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    note [format "%-13s %s" database $database]

    # DATABASE
    if {[file extension $database] eq ".def"} {
        foreach lef $::env(IR_SHARE_LEFS) {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block in $database"
    }
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # LAYER RESISTANCES
    # The database keeps the metal values that the layout stages wrote into
    # the layers from the platform's wire estimates (Metal1 ten times the
    # LEF's). Every routing and cut layer is therefore set from the
    # technology LEF, and a layer that the LEF leaves out stops the check.
    set lef_ohms [dict create]
    set layer_name ""
    set lef [open $tech_lef]
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer_name $name
        } elseif {$layer_name ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
            set layer_name ""
        } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?(\S+)\s*;} $line -> - value]} {
            if {![string is double -strict $value] || $value <= 0} {
                error "unparsed resistance of $layer_name in $tech_lef: $line"
            }
            dict set lef_ohms $layer_name $value
        }
    }
    close $lef

    set stored {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set name [$layer getName]
        if {![dict exists $lef_ohms $name]} {
            error "no resistance for layer $name in $tech_lef"
        }
        lappend stored [format "%s %.4g (database %.4g)" $name [dict get $lef_ohms $name] [$layer getResistance]]
        $layer setResistance [dict get $lef_ohms $name]
    }
    note [format "%-13s %s" resistances "ohm a square or a cut, from $tech_lef"]
    foreach {first second} $stored {
        note [format "%-13s %-36s %s" "" $first $second]
    }

    # POWER
    # No Liberty is read, so the solver takes these powers and adds none of
    # its own.
    set table [open $power_file]
    set header [split [gets $table] \t]
    set name_column [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
        error "no instance and total_w columns in $power_file"
    }
    # A cell's internal power can be negative in the kit's Liberty (the
    # antenna diode's is), and a rare row's total then falls below zero by
    # picowatts: such a row draws no current here. The rows are counted,
    # and more than a microwatt of them in all stops the check.
    set negative_limit 1e-6
    set watts [dict create]
    set file_total 0.0
    set negative_rows 0
    set negative_sum 0.0
    set row 1
    while {[gets $table line] >= 0} {
        incr row
        set fields [split $line \t]
        set value [lindex $fields $power_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
            error "unparsed line $row of $power_file: $line"
        }
        if {$value < 0} {
            incr negative_rows
            set negative_sum [expr {$negative_sum + $value}]
            set value 0.0
        }
        set name [lindex $fields $name_column]
        if {[dict exists $watts $name]} {
            error "instance $name twice in $power_file"
        }
        dict set watts $name $value
        set file_total [expr {$file_total + $value}]
    }
    close $table
    if {[dict size $watts] == 0} {
        error "no instances in $power_file"
    }
    if {-$negative_sum > $negative_limit} {
        error [format "%d rows of %s total %.3g W below zero, more than %.0g W" $negative_rows $power_file $negative_sum $negative_limit]
    }

    # Instances without a power line are accepted only for cells that have
    # no signal pins (fill, decap), since the power run lists no such cell.
    set used_total 0.0
    set matched 0
    set physical 0
    set unpowered {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            set watt [expr {[dict get $watts $name] * $scale}]
            set_pdnsim_inst_power -inst [$inst getName] -power $watt
            set used_total [expr {$used_total + $watt}]
            incr matched
            continue
        }
        set signals 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            incr physical
        } else {
            lappend unpowered $name
        }
    }
    note [format "%-13s %s: %d instances, %.3f mW" power $power_file [dict size $watts] [expr {1e3 * $file_total}]]
    if {$negative_rows > 0} {
        note [format "%-13s %d rows below zero (%.3g W in all), taken as no draw" "" $negative_rows $negative_sum]
    }
    note [format "%-13s %.3f mW, %s times the power file" "" [expr {1e3 * $used_total}] $scale]
    note [format "%-13s %d instances without power, %d of them without signal pins" "" \
        [expr {$physical + [llength $unpowered]}] $physical]
    if {$matched != [dict size $watts]} {
        set strangers {}
        foreach name [dict keys $watts] {
            if {[$block findInst $name] eq "NULL" && [llength $strangers] < 5} {
                lappend strangers $name
            }
        }
        error "[expr {[dict size $watts] - $matched}] lines of $power_file name no instance of $database, such as $strangers"
    }
    if {[llength $unpowered] > 0} {
        error "[llength $unpowered] cells with signal pins have no power, such as [lrange $unpowered 0 4]"
    }

    # SOURCES
    # A tap becomes a square of tap_size on its layer, centred on the tap
    # and moved inside the die where it would stick out, as sign-off's own
    # run places its sources. Each tap must sit on a supply pin of its net,
    # and each such pin must have a tap.
    set taps [dict create]
    set in [open $taps_file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] \
                || ![string is double -strict [lindex $line 3]]} {
            error "unparsed tap in $taps_file: $line"
        }
        dict lappend taps [lindex $line 0] [lrange $line 1 3]
    }
    close $in

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && ![dict exists $taps [$net getName]]} {
            error "supply net [$net getName] has no taps in $taps_file"
        }
    }

    set die [$block getDieArea]
    set half [expr {$tap_size / 2.0}]
    set sources [dict create]
    dict for {net_name net_taps} $taps {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "tap net $net_name is no supply net of $database"
        }
        set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
        set_pdnsim_net_voltage -net $net_name -voltage $volts

        set top_level 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }

        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }

        set file $run_dir/$net_name.vsrc
        set out [open $file w]
        set fed {}
        foreach tap $net_taps {
            lassign $tap layer_name x y
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] != $top_level} {
                error "tap layer $layer_name of $net_name is not the top layer of its grid"
            }
            set on_pin 0
            foreach pin $pins {
                lassign $pin pin_layer x0 y0 x1 y1
                if {$pin_layer eq $layer_name && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
                    set on_pin 1
                    lappend fed $pin
                }
            }
            if {!$on_pin} {
                lappend failures "$net_name tap at ($x, $y) is on no $net_name pin"
            }
            set cx [expr {min(max($x, [$die xMin] / double($dbu) + $half), [$die xMax] / double($dbu) - $half)}]
            set cy [expr {min(max($y, [$die yMin] / double($dbu) + $half), [$die yMax] / double($dbu) - $half)}]
            puts $out [format "%.3f,%.3f,%s,%s" $cx $cy $tap_size $volts]
        }
        close $out
        foreach pin $pins {
            if {$pin ni $fed} {
                lassign $pin pin_layer x0 y0 x1 y1
                lappend failures [format "%s pin on %s at (%.2f, %.2f) has no tap" $net_name $pin_layer \
                    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
            }
        }
        dict set sources $net_name $file
        note [format "%-13s %s: %d taps, %s um squares on %s, %d supply pins" sources $net_name \
            [llength $net_taps] $tap_size [lindex $net_taps 0 0] [llength $pins]]
    }
    note [format "%-13s %s" "SRAM pins" "each supply pin its own node, not tied across the macro"]

    # ANALYSIS
    # The worst drop is read from the voltage file at the instance pins,
    # where the limit applies, not from the solver's summary over all nodes.
    set rows {}
    dict for {net_name file} $sources {
        set voltage_file $run_dir/$net_name.voltage.csv
        file delete -force $voltage_file
        if {[catch {analyze_power_grid -net $net_name -vsrc $file -voltage_file $voltage_file} message]} {
            error "no solution for $net_name ($message), see the log"
        }
        if {![file readable $voltage_file]} {
            error "no voltage file for $net_name"
        }

        set net_volts [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? $supply : 0.0}]
        set in [open $voltage_file]
        set header [split [gets $in] ,]
        set columns {}
        foreach column {Instance Terminal {X location} {Y location} Voltage} {
            set index [lsearch -exact $header $column]
            if {$index < 0} {
                error "no column $column in $voltage_file"
            }
            lappend columns $index
        }
        set worst -1.0
        set seen [dict create]
        while {[gets $in line] >= 0} {
            set fields [split $line ,]
            lassign [lmap index $columns {lindex $fields $index}] name terminal x y volts
            if {[llength $fields] != [llength $header] || ![string is double -strict $volts]} {
                error "unparsed line in $voltage_file: $line"
            }
            set name [string map {\\ {}} $name]
            dict set seen $name 1
            set drop [expr {abs($volts - $net_volts)}]
            if {$drop > $worst} {
                set worst $drop
                set worst_pin [format "%s/%s (%.2f, %.2f)" $name $terminal $x $y]
            }
        }
        close $in
        if {$worst < 0} {
            error "no pins in $voltage_file"
        }

        # An instance that has power but no pin in the file drew no current
        # from the grid, so its part of the load is missing from the reading.
        set absent 0
        dict for {name watt} $watts {
            if {$watt > 0 && ![dict exists $seen $name]} {
                incr absent
            }
        }
        if {$absent > 0} {
            lappend failures "$absent instances with power have no $net_name pin in the voltage file"
        }

        set percent [expr {100.0 * $worst / $supply}]
        set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s drop %.3f%% over %s%%" $net_name $percent $limit_pct]
        }
        lappend rows [format "%-5s %8.3f %8.3f %8.3f  %-5s %s" $net_name [expr {1e3 * $worst}] $percent \
            $limit_pct $verdict $worst_pin]
    }

    note ""
    note [format "%-5s %8s %8s %8s  %-5s %s" rail mV % limit verdict "worst instance pin"]
    foreach row $rows {
        note $row
    }
} on error {message} {
    lappend failures $message
}

# VERDICT
note ""
foreach failure $failures {
    note "MISS $failure"
}
if {[llength $failures] == 0} {
    note "IR share $grade MHz: PASS"
} else {
    note "IR share $grade MHz: FAIL"
}
close $report
exit [expr {[llength $failures] > 0}]
