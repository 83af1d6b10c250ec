# Design repair, timing repair with ideal clocks, and legal placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_scan_stitch
estimate_parasitics -placement

repair_design

# setup repair before the clock tree
repair_timing -setup

detailed_placement
check_placement -verbose
global_connect
check_layout

report_design_area
report_worst_slack -max
report_tns

save_stage 6_place
