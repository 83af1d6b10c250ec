# First global placement, which the scan chains are stitched by

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The revision's netlist is complete here, so this is its placed stage, checked as the
# base's scan stitch is.
if {$::env(LAYOUT_VARIANT) eq "rev"} {
  check_layout
}

save_stage 4_global_place
