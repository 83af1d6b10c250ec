# Timing model and parasitics of the routed block at one corner

# Each corner gets a session of its own: with both loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the chip. The constraints come without
# set_driving_cell, which the model would otherwise count into every arc.
set layout_corners $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final

# The flow's extraction rules hold one model, so both corners get the same wires and differ
# in their cells.
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_DIR)/hopak_sqt_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -corner $corner -library_name hopak_sqt_$corner $::env(HANDOFF_DIR)/hopak_sqt_$corner.lib
