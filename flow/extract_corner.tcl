source $::env(FLOW_DIR)/route_settings.tcl

# RC CORNER
# Sign-off extracts once with the nominal rules and scales every capacitance
# by 1.12 at maximum RC (slow corner) and by 0.88 at minimum RC (fast
# corner), resistance left nominal. The typical corner reads the nominal
# result. The rules hold a single model, so the
# scale goes into the capacitance unit of the SPEF.
set rc_corner $::env(RC_CORNER)
set cap_scale [dict get {rcmax 1.12 rcnom 1.0 rcmin 0.88} $rc_corner]
set spef $route_dir/final_$rc_corner.spef

foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}
read_def $route_dir/final.def

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $spef.part

# The file is renamed only once it is complete, so that a failed run leaves
# no SPEF behind that make would take as current.
set source [open $spef.part]
set scaled [open $spef.scaled w]
set unit_found 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [format %g [expr {$value * $cap_scale}]] $unit"
        set unit_found 1
        break
    }
    puts $scaled $line
}
fcopy $source $scaled
close $source
close $scaled
file delete $spef.part
if {!$unit_found} {
    file delete $spef.scaled
    error "no capacitance unit in the SPEF of $rc_corner"
}
file rename -force $spef.scaled $spef
puts "wrote $spef, capacitance scaled by $cap_scale"
