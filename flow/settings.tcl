# INPUTS FROM THE MAKE INCLUDE
set design      saffron_roi
set lanes       $::env(LANES)
set stage_dir   $::env(LAYOUT_DIR)
set report_dir  $stage_dir/reports
file mkdir $report_dir

# KIT
set kit_ref     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech
# The layout takes the platform's technology and macro LEFs where the
# platform has them, as sign-off reads the layout with those, and the kit's
# otherwise.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef    $platform_lef/sg13g2_tech.lef
set cell_lef    $platform_lef/sg13g2_stdcell.lef
set track_file  $kit_tech/librelane/sg13g2_stdcell/tracks.info
set site_name   CoreSite

set ib_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ob_master   RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_masters [list $ib_master $bank_master $ob_master]

set slow_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set fast_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# The typical corner is only reported, for the clock slew limit
set typ_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# FLOORPLAN
# The die plan's slot, frozen with the RTL. It was sized once from the
# synthesized cell area at 53% utilization and an aspect of 2:1, the width
# raised to the bank rows. A netlist that no longer fits fails the floorplan
# stage instead of moving the outline.
set die_width          2927.04
set die_height         1474.20
set max_utilization    0.60     ;# the floorplan stage and its check fail above this
set margin_x           6.72     ;# die to core, on the site grid
set margin_y           7.56     ;# die to core, on the row grid
set macro_halo         30.0
set macro_channel      30.0
set min_row_width      14.0
set centre_gap         110.0    ;# clk and rst_n between the covariance bank and OB0
set east_column        500.0    ;# open column east of the bank rows
set south_pin_span     600.0    ;# control and test pins from the west end of the south edge

# Share of the free height (after macro rows and halos) given to each band
set input_band_share   0.22

# Pixel stages: stage one near one third, stage two near two thirds of the
# die width, each in a fence of the input band
set pixel_stage_share  {0.3333 0.6667}
set pixel_fence_width  250.0
set pixel_stage_slack  0.08     ;# allowed offset of a stage's centre, share of the width
set pixel_stage_cells  {{u_pix_pass.stage_*} {u_pix_pass.pix_out_*}}

proc pixel_band {} {
    set macros [find_macros]
    set ib_bottom {}
    foreach inst [dict get $macros ib] {
        lappend ib_bottom [[$inst getBBox] yMin]
    }
    set bank_top {}
    foreach inst [dict get $macros lane_bank] {
        lappend bank_top [[$inst getBBox] yMax]
    }
    set ib_bottom [tcl::mathfunc::min {*}$ib_bottom]
    set bank_top [tcl::mathfunc::max {*}$bank_top]
    set halo [dbu $::macro_halo]
    return [list [expr {$bank_top + $halo}] [expr {$ib_bottom - $halo}]]
}
set spine_share        0.33

# POWER GRID
set rail_width         0.44
set m5_strap_width     2.2
# Metal5 straps lie on rails of their own net. The pitch is therefore an
# even number of rows with an odd number between VDD and VSS, and the first
# VDD strap is centred on the fifth row edge. pdngen takes the offset to the
# strap centre, not to its edge.
set m5_strap_pitch     68.04
set m5_strap_offset    18.9
set tm1_strap_width    14.0
set tm1_strap_pitch    40.0     ;# both nets within any row piece beside the centre gap
set tm1_strap_offset   13.6
set sram_strap_width   2.2
set sram_strap_pitch   25.0
set tap_depth          6.0      ;# length of a supply pin along its strap

# PLACEMENT
set place_density      0.62
set signal_layers      Metal1-Metal5
set clock_layers       Metal3-Metal5
set scan_flop          sg13g2_sdfrbpq_1
set scan_family        sg13g2_sdfrbpq_*  ;# sizing may pick a stronger one later
set tie_low            sg13g2_tielo
set tie_fanout         8

# SCAN
set scan_chains        20
# The specification's limit. The twenty scan ports are frozen with the die
# slot, so the 6,025 flops of release 1.8 fill chains of 301 and 302.
set scan_chain_limit   320
set scan_band          20.0     ;# serpentine band height
set lockup_latch       sg13g2_dllrq_1
set tie_high           sg13g2_tiehi
set scan_enable_buffer sg13g2_buf_8
set sync_first_stages  {*u_core_reset.sync_first* *u_ctrl_reset.sync_first* *u_mbist.func_first*}

# RESET AND SCAN-ENABLE TREES
# Each tree starts at its driver pin. The trees are built after the spares
# and held from every later repair.
set signal_trees {
    core_reset  u_core_reset.u_bypass/X
    ctrl_reset  u_ctrl_reset.u_bypass/X
    scan_enable scan_enable_root/X
}
set signal_tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set signal_tree_fanout      8       ;# the Liberty fanout limit
set signal_tree_leaf_edge   0.15    ;# ns, drive resistance times load at the slow corner
set signal_tree_trunk_edge  0.06    ;# the same for buffers that drive tree buffers
set signal_tree_slew_target 0.4     ;# ns at any load, placement parasitics
set signal_tree_span        650.0   ;# um, longest link before a repeater
set signal_tree_pin_span    200.0   ;# um, longest wire into a load pin
set signal_tree_limit_share 0.5     ;# of the Liberty slew and capacitance limits

# CLOCK TREE
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer  sg13g2_buf_16
set clock_cluster_size 8        ;# the Liberty fanout limit binds the tree
set clock_cluster_span 60.0
set clock_max_slew     0.15
set clock_max_skew     0.15
# The tree builder prices its trunks by the clock layers' values. Fitted on
# the 106 clock nets over 300 um of T36 against the sign-off extraction,
# Metal3 to Metal5 carry 0.44 ohm/um and a via 20 ohm, at 3.8 vias per
# 100 um, and 0.13 fF/um (1.12 times that at the slow corner). The
# platform's values differ by layer: Metal5 prices half the extracted RC.
set clock_layer_resistance  1.19e-3   ;# kohm/um, vias included
set clock_layer_capacitance 1.46e-4   ;# pF/um, slow corner

# Balance of the two trees: a chain of clock buffers at the ctrl_clk root
# brings the mean ctrl_clk register arrival to the mean clk one, at both
# corners. The tree stage measures the offset (clk minus ctrl_clk) on
# placement parasitics, and sign-off's extraction reads it later by the
# correction of each corner: +0.123 and -0.024 ns on T39's tree, +0.138
# and -0.019 ns on T41's, and +0.252 and +0.015 ns on T46's, the first
# tree built at 7.407 ns, whose core branches came out later once routed.
set clock_balance_buffer     sg13g2_buf_4
set clock_balance_limit      16
set clock_balance_correction {slow 0.25 fast 0.015}

# SRAM clock lead: every macro clock pin arrives this much before the mean
# register arrival of its clock, by macro, at the slow and the fast corner,
# on the sign-off extraction, within the tolerance. The floorplan notes
# derive it (section SRAM clock lead): the banks and the output buffer need
# it, the input buffer none for setup. The tree stage builds it on
# placement parasitics: each macro's clock pins get a leaf buffer of their
# own on a root beside the unit's clock gate, in the size that comes
# nearest the aim there. Placement parasitics read the routed registers'
# tree early, so the tree stage aims lower by a correction: on T48 the
# routed leads came out longer than the tree stage's by 0.21 (banks), 0.22
# (input buffer) and 0.06 ns (output buffer) at slow, and by 0.10, 0.11
# and 0.02 ns at fast.
set sram_clock_lead {
    RM_IHPSG13_2P_256x32_c2_bm_bist {slow 0.30 fast 0.13}
    RM_IHPSG13_1P_512x64_c2_bm_bist {slow 0.50 fast 0.17}
    RM_IHPSG13_2P_512x32_c2_bm_bist {slow 0.35 fast 0.12}
}
set sram_lead_correction {
    RM_IHPSG13_2P_256x32_c2_bm_bist {slow 0.20 fast 0.11}
    RM_IHPSG13_1P_512x64_c2_bm_bist {slow 0.20 fast 0.10}
    RM_IHPSG13_2P_512x32_c2_bm_bist {slow 0.05 fast 0.02}
}
set sram_lead_tolerance 0.15     ;# ns either side of the planned lead
set sram_lead_masters   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# buf_1 left a slow edge on four clock pins
set sram_lead_shares    {0.0}   ;# of the way from the root to the macro: beside the root
# The root of the lead buffers loads its clock gate, and so delays the
# unit's registers: a buf_16 there put them 0.07 ns late at the gate and
# about 0.1 ns at the registers. A buf_4 first and a buf_16 after it load
# the gate little and still drive the wires to the lead buffers.
set sram_lead_root_masters {sg13g2_buf_4 sg13g2_buf_16}

# Tree targets, checked by the stage's timing reports
set tree_skew_limit    0.30
set tree_delay_limit   2.5      ;# insertion delay at the slow corner
set tree_port_window   0.30     ;# every register, port registers among them, from the mean
set tree_slew_limit    0.150    ;# clock pins at the typical corner

# REPAIR AFTER THE TREE
set setup_margin       0.05
set hold_margin        0.05
set sram_hold_margin   0.10     ;# hold uncertainty at the SRAM clock pins, for their hold times at the fast corner
set sram_clock_pins    {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}
set shift_hold_margin  0.05

# SHARED STEPS
proc macro_lef {master} {
    set lef $::platform_lef/$master.lef
    if {![file exists $lef]} {
        set lef $::kit_ref/sg13g2_sram/lef/$master.lef
    }
    return $lef
}

proc read_libraries {} {
    foreach lef [list $::tech_lef $::cell_lef] {
        read_lef $lef
    }
    foreach master $::sram_masters {
        read_lef [macro_lef $master]
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The platform's wire values are correlated with extraction. The LEF's
# layer values give wires about a fifth of the extracted resistance, which
# let the tree builder balance long clock wires that routing then made late.
# The same file sets every via cut to 2 ohm, a tenth of the LEF's and of
# what sign-off sets before it extracts, so the cuts are set back to those
# values, in kohm, for the estimates and the database alike. Estimates
# after global routing and the router's extraction then count the vias as
# sign-off does. The tree builder prices wire by length and sees no vias.
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc set_wire_values {} {
    source $::rc_file
    dict for {layer ohms} $::via_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Both corners are loaded after the tree, the slow one first, so that
# reports without a corner name read it.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lef [list $::tech_lef $::cell_lef] {
        read_lef $lef
    }
    foreach master $::sram_masters {
        read_lef [macro_lef $master]
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# One corner alone, as sign-off times it
proc read_one_corner {corner} {
    foreach lef [list $::tech_lef $::cell_lef] {
        read_lef $lef
    }
    foreach master $::sram_masters {
        read_lef [macro_lef $master]
    }
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
}

proc open_stage {name} {
    read_libraries
    read_db $::stage_dir/$name.odb
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
}

proc find_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::site_name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no library has site $::site_name"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros are found by master and instance path. The result is a dictionary
# of role to instances in index order: ib, lane_bank, cov_bank and ob.
proc path_index {name unit} {
    set tail [string range $name [string first $unit $name] end]
    if {[regexp {[\[_](\d+)[\]._/]} $tail -> index]} {
        return $index
    }
    if {[regexp {_low\M} $tail]} {
        return 0
    }
    if {[regexp {_high\M} $tail]} {
        return 1
    }
    return -1
}

proc find_macros {} {
    set found [dict create ib {} lane_bank {} cov_bank {} ob {}]
    set ranked [dict create ib {} lane_bank {} ob {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq $::ib_master && [string match *in_buffer* $name]} {
            dict lappend ranked ib [list [path_index $name in_buffer] $name $inst]
        } elseif {$master eq $::bank_master && [string match *const_store* $name]} {
            if {[regexp -nocase {cov} $name]} {
                dict lappend found cov_bank $inst
            } else {
                dict lappend ranked lane_bank [list [path_index $name const_store] $name $inst]
            }
        } elseif {$master eq $::ob_master && [string match *out_buffer* $name]} {
            dict lappend ranked ob [list [path_index $name out_buffer] $name $inst]
        }
    }
    dict for {role entries} $ranked {
        set sorted [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]]
        dict set found $role [lmap entry $sorted {lindex $entry 2}]
    }

    # The covariance bank may carry the index LANES instead of a name
    set lane_banks [dict get $found lane_bank]
    if {[llength [dict get $found cov_bank]] == 0 && [llength $lane_banks] == $::lanes + 1} {
        dict set found cov_bank [lindex $lane_banks end]
        dict set found lane_bank [lrange $lane_banks 0 end-1]
    }

    set expected [dict create ib 4 lane_bank $::lanes cov_bank 1 ob 2]
    dict for {role count} $expected {
        if {[llength [dict get $found $role]] != $count} {
            error "found [llength [dict get $found $role]] macros for $role, expected $count"
        }
    }
    return $found
}

# Expected orientation of every macro, by role and bank row
proc lane_rows {} {
    set row_a [expr {($::lanes + 1) / 2}]
    return [list $row_a [expr {$::lanes - $row_a}]]
}

proc expected_orientation {role index} {
    switch $role {
        ib { return R0 }
        lane_bank {
            if {$index < [lindex [lane_rows] 0]} {
                return R0
            }
            return MX
        }
        default { return MX }
    }
}

# Ports by edge, as name patterns
proc port_sides {} {
    return {
        top    {seg_valid seg_ready seg_data*}
        right  {roi_valid roi_ready roi_data* pix_out_valid pix_out_data*}
        left   {pix_in_valid pix_in_data*}
        bottom {clk rst_n ctrl_clk ctrl_rst_n axi_* test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
    }
}

# The clock port that a clock pin reaches through buffers and clock gates,
# or an empty string
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set_thread_count $::env(LAYOUT_THREADS)
