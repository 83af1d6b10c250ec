# hopak_sqt synthesis at the slow corner, run by tools.mk from the project root

set out $env(SYNTH_DIR)
file mkdir $out/reports
set_thread_count $env(SYNTH_THREADS)

# libraries
# The cells' Liberty goes first because it sets the units, and the SRAM's comes last.
read_liberty $env(CELL_LIB_SLOW)
read_liberty $env(SRAM_LIB_SLOW)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)

# barred cells
# Layout swaps every flop for its scan twin after the floorplan, so a scan flop used as a mux and
# flop here would be taken for one already swapped.
set barred {sg13g2_sdf*}
# Every clock gate is the RTL's own slgcp, whose scan enable opens it in shift. An inferred lgcp
# has none and would stop the chains behind it.
lappend barred sg13g2_lgcp_1
# Hold delay belongs to layout, which sizes it at the fast corner.
lappend barred sg13g2_dlygate4sd*
# The design has no three-state bus, and the keeper only serves one.
lappend barred sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
set_dont_use $barred

# design rules
# Keep constant and equal registers so that the netlist pairs with the RTL register by register,
# and store every value as written. The sign-off RTL check and the equivalence proof rest on both.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top hopak_sqt -parameter WINDOW_BITS=$env(WINDOW_BITS) {*}$env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff sdc/hopak_sqt_func.sdc

# The RTL places every clock gate. Keep each one, even where an enable turns out constant, so
# the clock tree sees the same gated branches as the RTL.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Each bit of the ID revision field has a tie-high and a tie-low cell, of which only one
# drives it. Both stay, so that the bit can be changed in metal alone.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

synthesize -stages $out/stages -removed $out/reports/removed_registers.txt

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/timing.txt
report_wns > $out/reports/slack.txt
report_tns >> $out/reports/slack.txt
report_check_types > $out/reports/design_rules.txt

# cell count and area, standard cells only
set cells 0
set flops 0
set area 0.0
set macros 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match {sg13g2_df*} [get_property $cell ref_name]]} {
    incr flops
  }
}
set summary [open $out/area.txt w]
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "window_bits $env(WINDOW_BITS)"
close $summary

write_netlist $out/hopak_sqt.v
