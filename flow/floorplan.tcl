source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macros [find_macros]

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size [lindex [dict get $macros ib] 0]] ib_width ib_height
lassign [master_size [lindex [dict get $macros lane_bank] 0]] bank_width bank_height
lassign [master_size [lindex [dict get $macros ob] 0]] ob_width ob_height
lassign [lane_rows] row_a_count row_b_count

# CORE OUTLINE
set site [find_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
    error "the frozen core [format {%.2f x %.2f} $core_width $core_height] um is off the site and row grid"
}

# The netlist must fit the frozen outline
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "the netlist no longer fits the frozen outline: utilization %.1f%% is above %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# The macro rows need a least width whatever the cell area
set ib_row [expr {4 * $ib_width + 3 * $macro_channel}]
set bank_row [expr {$row_a_count * ($bank_width + $macro_channel) - $macro_channel + $east_column}]
set south_row [expr {2 * max($south_pin_span + $bank_width, 2 * $ob_width + $macro_channel) + $centre_gap}]
set least_width [expr {max($ib_row, $bank_row, $south_row)}]
if {$core_width < $least_width} {
    error [format "the macro rows need a core %.1f um wide, the frozen outline gives %.1f um" $least_width $core_width]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
set tracks [open $track_file]
while {[gets $tracks line] >= 0} {
    if {[llength $line] != 4} {
        continue
    }
    lassign $line layer axis offset pitch
    dict set track_grid $layer $axis [list $offset $pitch]
}
close $tracks
dict for {layer axes} $track_grid {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# MACRO ROWS
# Positions are in core coordinates, snapped onto the site and row grid.
proc snap_x {x {up 0}} {
    set steps [expr {$x / $::site_width}]
    set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $::site_width}]
}

proc snap_y {y {up 0}} {
    set steps [expr {$y / $::row_height}]
    set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $::row_height}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$::margin_x + $x}] [expr {$::margin_y + $y}]] \
        -orientation $orientation -exact
}

set bank_pitch [expr {$bank_width + $macro_channel}]
set free_height [expr {$core_height - $ib_height - 2 * $bank_height - $ob_height - 6 * $macro_halo}]
if {$free_height < 3 * $min_row_width} {
    error "the macro rows leave [format %.1f $free_height] um for the three logic bands"
}
set input_band [expr {$input_band_share * $free_height}]
set spine [expr {$spine_share * $free_height}]

set ib_y [snap_y [expr {$core_height - $ib_height}]]
set row_a_y [snap_y [expr {$ib_y - 2 * $macro_halo - $input_band - $bank_height}]]
set row_b_y [snap_y [expr {$row_a_y - 2 * $macro_halo - $spine - $bank_height}]]

# Input-buffer row, centred on the north edge, pins facing south
set x [snap_x [expr {($core_width - $ib_row) / 2}]]
foreach inst [dict get $macros ib] {
    put_macro $inst $x $ib_y R0
    set x [snap_x [expr {$x + $ib_width + $macro_channel}] 1]
}

# Bank rows A and B from the west edge, pins facing the lane spine
set index 0
foreach inst [dict get $macros lane_bank] {
    if {$index < $row_a_count} {
        set x [snap_x [expr {$index * $bank_pitch}] 1]
        put_macro $inst $x $row_a_y R0
    } else {
        set x [snap_x [expr {($index - $row_a_count) * $bank_pitch}] 1]
        put_macro $inst $x $row_b_y MX
    }
    incr index
}

# South row with OB1 on the east edge, OB0 beside it and the covariance bank west of the centre gap
lassign [dict get $macros ob] ob0 ob1
set ob1_x [snap_x [expr {$core_width - $ob_width}]]
set ob0_x [snap_x [expr {$ob1_x - $macro_channel - $ob_width}]]
set cov_x [snap_x [expr {($core_width - $centre_gap) / 2 - $bank_width}]]
put_macro $ob1 $ob1_x 0 MX
put_macro $ob0 $ob0_x 0 MX
put_macro [dict get $macros cov_bank] $cov_x 0 MX

# Rows under the halos go, and so do pieces too short for a tap. A piece
# narrower than the TopMetal1 pitch can miss the straps of one net, so the
# least width is the larger of the two.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width [expr {max($min_row_width, $tm1_strap_pitch)}]

# PINS
# The die slot, pins included, is frozen with release 1.1. Every signal pin
# is placed where release 1.1's final DEF has it, from the table that
# flow/pin_table.py wrote from that DEF, and the stage stops when a port
# and the table do not match.
set pin_rows {}
set table [open $::env(FLOW_DIR)/pins.tsv]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lappend pin_rows [split $line \t]
}
close $table

set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend signal_ports [$bterm getName]
    }
}
set table_ports [lmap row $pin_rows {lindex $row 0}]
set missing [lmap port $signal_ports {expr {$port in $table_ports ? [continue] : $port}}]
set unknown [lmap port $table_ports {expr {$port in $signal_ports ? [continue] : $port}}]
if {[llength $missing] > 0 || [llength $unknown] > 0} {
    error "pin table and ports differ: [llength $missing] ports without a row ([lrange $missing 0 4]),\
        [llength $unknown] rows without a port ([lrange $unknown 0 4])"
}

foreach row $pin_rows {
    lassign $row name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# FIGURES
set core_um2 [expr {$core_width * $core_height}]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
puts [format "Floorplan: input band %.1f um, lane spine %.1f um, post band %.1f um" \
    $input_band $spine [expr {$free_height - $input_band - $spine}]]

save_stage 1_floorplan
