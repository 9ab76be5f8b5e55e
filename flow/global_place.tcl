source $::env(FLOW_DIR)/settings.tcl

open_stage 3_power_grid
read_sdc $::env(SDC_FUNC)
set_wire_values

# PIXEL STAGES
# Each pixel stage gets a fence across the input band at its share of the
# width, so that the three legs of the bus (west pins to stage one, stage one
# to stage two, stage two to east pins) are about a third of the die each.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [pixel_band] band_low band_high
set half_width [expr {[dbu $pixel_fence_width] / 2}]
foreach share $pixel_stage_share pattern $pixel_stage_cells index {1 2} {
    set centre [expr {[$die xMin] + round($share * [$die dx])}]
    set region [odb::dbRegion_create $block pixel_stage_$index]
    odb::dbBox_create $region [expr {$centre - $half_width}] $band_low [expr {$centre + $half_width}] $band_high
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region pixel_stage_$index]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count != 129} {
        error "pixel stage $index has $count flops, expected 129"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, held from
# the later timing repairs, which would otherwise take some of them out.
buffer_ports -inputs -outputs
set port_buffers [get_cells -quiet {input* output*}]
if {[llength $port_buffers] == 0} {
    error "buffer_ports added no buffer"
}
set_dont_touch $port_buffers
puts "Port buffers: [llength $port_buffers]"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

save_stage 4_global_place
