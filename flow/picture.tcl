source $::env(FLOW_DIR)/settings.tcl

foreach lef [list $tech_lef $cell_lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef [macro_lef $master]
}
read_def $::env(DEF_FILE)

# The supply straps would hide the cells
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
