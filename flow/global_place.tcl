# First global placement, which the scan chains are stitched by

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 4_global_place
