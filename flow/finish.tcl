# Final database and DEF, then timing on extracted wires

set layout_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage 9_route

# Extraction drops the router's patches from the database, so it is written first.
save_stage final

# The extractor writes its result to SPEF, and the timer reads it back from there.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

set reports $layout_dir/final_reports
file mkdir $reports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end > $reports/setup_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3 >> $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end > $reports/hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3 >> $reports/hold_$corner.rpt
  report_clock_latency -scenes $corner > $reports/clock_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# macro clocks on the extracted wires
check_macro_clocks $macro_window
report_design_area

foreach corner {slow fast} {
  puts "== $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min
