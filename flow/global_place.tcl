source $::env(FLOW_DIR)/settings.tcl

open_stage 3_power_grid
read_sdc $::env(SDC_FUNC)
set_wire_values

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

save_stage 4_global_place
