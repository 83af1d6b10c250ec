# Global route, antenna repair, detailed route on Metal1 to Metal5, fill

set layout_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage 8_clock_tree

# The router's result depends on its thread count, so each variant routes on a fixed count,
# whatever LAYOUT_THREADS says, and a rerun gives the same wires.
set_thread_count $::env(ROUTE_THREADS)

# global route
# The same reserves as the congestion run after placement. Without -allow_congestion the
# stage stops on any overflow, so detailed routing never starts on an overflowed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $layout_dir/9_route_congestion.rpt

# hold on global-route wires
# The clock tree stage repaired hold on placement estimates, and the routes eat part of its
# margin, so hold is repaired again here, keeping 0.05 ns, and the moved cells are routed
# afresh.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/9_route_congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# antennas on the global route
repair_antennas sg13g2_antennanp
check_antennas -report_file $layout_dir/9_route_antenna_global.rpt
write_db $layout_dir/9_route_global.odb

# detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 0 \
  -output_drc $layout_dir/9_route_drc.rpt -verbose 1
write_db $layout_dir/9_route_detailed.odb

# hold on extracted wires
# The global-route estimates misjudge some long macro address nets by a tenth of a
# nanosecond and more, which eats the hold margin. Hold is therefore repaired once more on
# extracted wires, as an ECO: every net of a new, resized or moved cell loses its wire, and
# the router lays those nets again.
# Port budgets count from a register clock pin at the mean arrival, which the constraints pick
# on the wires loaded when they are read. They are read again on the extracted wires, as
# sign-off reads them, and the SPEF after them. With the pin picked on the estimates, a MAC
# input that sign-off put at +0.033 ns read 0.00 here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $layout_dir/9_route_detailed.spef
read_spef $layout_dir/9_route_detailed.spef
read_constraints
read_spef $layout_dir/9_route_detailed.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 0 \
  -output_drc $layout_dir/9_route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/9_route_antenna.rpt

# Plain fill only: the kit's decap cells break rule M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_layout

save_stage 9_route
