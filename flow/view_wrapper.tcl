# PORT SLACKS OF A TIMING VIEW
# The view is one black-box cell in a wrapper of the same ports. The port
# budgets come from the flat run's constraints as the timer held them, with
# each reference pin inside the block replaced by its clock arrival, since
# the chip sees the block's clock only at its pins.
set work $::env(COMPARE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)

# WRAPPER NETLIST
set cell [lindex [get_lib_cells */$::env(DESIGN)] 0]
if {$cell eq ""} {
    error "no cell $::env(DESIGN) in $::env(VIEW_LIB)"
}
set buses [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        continue
    }
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set wrapper $work/$::env(COMPARE_NAME)_wrapper.v
set file [open $wrapper w]
puts $file "module $::env(DESIGN)_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  $::env(DESIGN) block ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design $::env(DESIGN)_wrapper
set_operating_conditions -analysis_type on_chip_variation

# PORT BUDGETS
# OpenSTA takes the reference pin's late arrival for -max delays and its
# early arrival for -min delays, on inputs and outputs alike.
set arrivals [dict create]
set file [open $work/$::env(FLAT_NAME)_references.txt]
while {[gets $file line] >= 0} {
    lassign $line name late early
    dict set arrivals $name [list $late $early]
}
close $file

set referenced {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$}
set file [open $work/$::env(FLAT_NAME)_effective.sdc]
while {[gets $file line] >= 0} {
    if {[regexp $referenced $line -> kind value clock side pin ports]} {
        lassign [dict get $arrivals $pin] late early
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        eval [list set_${kind}_delay $value -clock [get_clocks $clock] -$side -add_delay] $ports
    } elseif {[regexp {reference_pin} $line]} {
        error "cannot read the reference pin of: $line"
    } elseif {![regexp {^(current_design|#|$)} $line]} {
        eval $line
    }
}
close $file

# SLACKS
set file [open $work/$::env(COMPARE_NAME)_ports.tsv w]
foreach port [get_ports *] {
    puts $file [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $file

if {[string match *_viewnoclock $::env(COMPARE_NAME)]} {
    source [file join [file dirname [info script]] clock_slacks.tcl]
    write_clock_slacks $work/$::env(COMPARE_NAME)_clocks.tsv
}
