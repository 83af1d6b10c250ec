# Design repair, timing repair with ideal clocks, and legal placement

source $::env(FLOW_DIR)/setup.tcl

# The revision keeps the base's chains and has no scan stitch stage.
if {$::env(LAYOUT_VARIANT) eq "rev"} {
  load_stage 4_global_place
} else {
  load_stage 5_scan_stitch
}

# The revision's spares go to their anchors, from the base's record of the pool.
if {$::env(LAYOUT_VARIANT) eq "rev"} {
  source $::env(FLOW_DIR)/spares.tcl
  place_spares_at_anchors [file dirname $::env(BASE_VARS)]/spares.rpt
}

# port buffers
# Every port that switches gets a buffer of its own between its pin and the logic. The
# buffers of the pass-through pins join the fence of their stage, whose column covers those
# pins, and scan_mode, which the functional constraints hold constant, is buffered by hand.
set block [ord::get_db_block]
buffer_ports -inputs -outputs
foreach {pattern fence} {tx_in_data* pass_through_west_stage tx_out_data* pass_through_east_stage} {
  set group [$block findGroup $fence]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        $group addInst [$iterm getInst]
      }
    }
  }
}
insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets scan_mode] -buffer_name scan_mode_port -net_name scan_mode_port

# An input that buffer_ports passed over (rst_n in this layout) gets its buffer by hand too.
# The clock pins are left to the tree.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in {clk axi_clk}} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1
      && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -buffer_name ${name}_port -net_name ${name}_port
  puts "$name: port buffer inserted"
}
estimate_parasitics -placement

repair_design

# setup repair before the clock tree
repair_timing -setup {*}$setup_repair_options

detailed_placement
check_placement -verbose
global_connect
check_layout

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_place
