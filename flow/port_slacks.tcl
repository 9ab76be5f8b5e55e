# PORT SLACKS OF THE FLAT BLOCK
# Timed as sign-off times it: one corner, the final DEF with its extracted
# parasitics, the platform's standard-cell Liberty and propagated clocks.
source $::env(FLOW_DIR)/route_settings.tcl

set work $::env(COMPARE_DIR)
set corner $::env(VIEW_CORNER)
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set spef [dict get {slow final_rcmax.spef fast final_rcmin.spef} $corner]

foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$srams.lib
}
read_def $route_dir/final.def
read_spef $route_dir/$spef

set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(COMPARE_SDC)

# RESULTS
# The worst slacks come first, since they build the timing graph, and a pin
# property asked for before that crashes the timer.
set worst [lmap side {-max -min} {format %.6f [worst_slack $side]}]
set name $::env(COMPARE_NAME)
write_sdc -digits 6 $work/${name}_effective.sdc

set file [open $work/${name}_effective.sdc]
set text [read $file]
close $file
set file [open $work/${name}_references.txt w]
foreach reference [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $reference -> reference
    # Brackets in a register's name would read as a pattern
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $reference]]
    if {[llength $pin] != 1} {
        error "cannot find the reference pin $reference"
    }
    puts $file [list $reference [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file

set file [open $work/${name}_ports.tsv w]
puts $file [join [list * worst {*}$worst] \t]
# An unread input has no path, and the timer's slack for it depends on when
# the graph was built, so it is written as untimed.
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$direction eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        set slacks {INF INF}
    }
    puts $file [join [list [get_full_name $port] $direction {*}$slacks] \t]
}
close $file

if {[string match *_noclock $name]} {
    source $::env(FLOW_DIR)/clock_slacks.tcl
    write_clock_slacks $work/${name}_clocks.tsv
}
