# Global route of the placed design, for congestion and wire-based timing

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_place

# Metal2 carries the cells' pin access and Metal3 the east-west channel traffic, so both keep
# more room in reserve than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -verbose -allow_congestion -congestion_report_file $layout_dir/congestion.rpt -guide_file $layout_dir/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

save_stage 7_global_route
