source $::env(FLOW_DIR)/route_settings.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}

if {$view eq "abstract"} {
    # ABSTRACT
    read_db $route_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
    # TIMING VIEW OF ONE CORNER
    # Each corner is written in a session of its own, since a second corner
    # loaded beside it leaks its clock-to-output times into the view.
    set corners {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C final_rcmax.spef}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C final_rcmin.spef}
    }
    lassign [dict get $corners $view] cell_corner sram_corner spef

    # The standard cells are read from the platform's Liberty, which
    # sign-off times the block with. The kit's later revision reads up to
    # 0.1 ns slower on the port paths.
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
    foreach master $sram_masters {
        read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    read_db $route_dir/final.odb
    read_spef $route_dir/$spef

    # The copy of the constraints has no set_driving_cell lines. A driving
    # cell would be counted into every arc of the view and again by the
    # block that instantiates it.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # Every input of a gate is timed alone, as sign-off times it. The layout
    # tool's default takes inputs that carry one signal as switching together
    # and shortens their early delay, which read the hold of seg_valid 27 ps
    # too pessimistic on T39.
    source $::env(LAYOUT_HOOKS)
    time_gate_inputs_separately
    # A test mode's view is named after its mode, and grade where it has one
    set name $view
    if {[info exists ::env(VIEW_NAME)]} {
        set name $::env(VIEW_NAME)
    }
    write_timing_model -library_name ${design}_$name -cell_name $design $views_dir/${design}_$name.lib
}
