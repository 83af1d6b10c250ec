# Clock trees, port budgets on the built tree, setup and hold repair

set layout_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage 6_place
estimate_parasitics -placement

set block [ord::get_db_block]

# clk and axi_clk trees
# Liberty's fanout limit of 8 binds the clock nets too, so no cluster takes more sinks.
# The builder spreads the macro clocks from about 0.6 ns ahead of the mean register arrival
# to 0.15 ns behind it, by the slack of each macro's paths, and we keep that skew on purpose.
# The read path binds, since the macro's clock-to-output takes 7.8 ns of the 9.71, and an
# early macro clock also widens the 0.8 to 1.1 ns hold on the macro inputs. The address and
# write data paths, which lose the same time, have several nanoseconds to spare.
clock_tree_synthesis -sink_clustering_size 8
set ::clock_tree_built 1
estimate_parasitics -placement

# axi_clk balanced to clk
# The two clocks arrive edge-aligned and are timed together, but the axi_clk tree has a
# seventeenth of the sinks and comes out shallower. Buffers go in at its root, one at a
# time, until its mean register arrival at slow lies within half a buffer of clk's.
set root_net [[$block findBTerm axi_clk] getNet]
set pin_box [[$block findBTerm axi_clk] getBBox]
set root_x [expr {[microns [$pin_box xMax]] + 10.0}]
set root_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set root_buffers 0
while {$gap > 0.06 && $root_buffers < 16} {
  incr root_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$root_net getName]] -location [list $root_x $root_y] \
    -buffer_name axi_clk_balance_$root_buffers -net_name axi_clk_balance_$root_buffers
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}
foreach corner {slow fast} {
  puts [format "mean register arrival at %s: clk %.3f ns, axi_clk %.3f ns, after %d root buffers on axi_clk" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] $root_buffers]
}

# port budgets on the built tree
read_constraints
set_wire_models
estimate_parasitics -placement

# macro clocks against the mean register arrival
set core_mean [mean_clock_arrival clk slow]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {[string match {*/[AB]_CLK} [get_full_name $pin]]} {
    puts [format "%-52s %+.3f ns" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $core_mean}]]
  }
}

# delay in the address trunks
# Where an address or enable net that feeds several macros misses the hold margin, a delay
# cell goes in ahead of the fanout beside its driver, so one cell serves every macro on it.
# Single loads, such as the write data, are left to the hold repair below.
set hold_margin 0.1
set trunk_cells 0
foreach net [$block getNets] {
  set macro_pins {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $macro_pins] < 2 || $driver eq {}} {
    continue
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $macro_pins {get_property $pin slack_min}]]
  if {$worst >= $hold_margin} {
    continue
  }
  set box [$driver getBBox]
  incr trunk_cells
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $macro_pins -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name sram_trunk_delay_$trunk_cells -net_name sram_trunk_delay_$trunk_cells
}
puts "$trunk_cells delay cells in macro address and enable trunks"
estimate_parasitics -placement

# repair on the built tree, setup at slow, hold at slow and fast
repair_design
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
check_layout

# results at each corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_tns -max
report_tns -min
report_design_area

save_stage 8_clock_tree
