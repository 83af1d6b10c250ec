# Final database and DEF, then timing on extracted wires

set layout_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage 9_route

# Extraction drops the router's patches from the database, so it is written first.
save_stage final

# nets open in the DEF as sign-off reads it
# Sign-off reads the DEF with OpenROAD and extracts it there. On one base layout the wiring
# of one spare tie net, joined in this database, came out open in that extraction, and the
# net routed afresh came out joined. So the written DEF is extracted in OpenROAD, and every
# net that it leaves open is routed again, up to three times.
proc def_opens {} {
  set spef $::layout_dir/final_opens.spef
  set ::env(OPENS_DEF) $::layout_dir/final.def
  set ::env(OPENS_SPEF) $spef
  if {[catch {exec openroad -exit -no_init $::env(FLOW_DIR)/def_opens.tcl > $::layout_dir/final_opens.log 2>@1}]} {
    error "the DEF extraction in OpenROAD failed, see $::layout_dir/final_opens.log"
  }
  set listed $::layout_dir/final_opens.txt
  set status [catch {exec python3 $::env(FLOW_DIR)/spef_opens.py $spef > $listed 2> $listed.summary}]
  set file [open $listed]
  set names [split [string trim [read $file]] \n]
  close $file
  set file [open $listed.summary]
  set summary [string trim [read $file]]
  close $file
  if {$names eq {{}}} {
    set names {}
  }
  if {![regexp {^(\d+) of \d+ nets} $summary match count] || $count != [llength $names] || $status != ($count > 0)} {
    error "spef_opens.py gave no count to match: $summary"
  }
  puts $summary
  return $names
}

set block [ord::get_db_block]
set opens [def_opens]
for {set round 1} {[llength $opens] && $round <= 3} {incr round} {
  puts "round $round: routing again [join $opens {, }]"
  set_thread_count $::env(ROUTE_THREADS)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$name is not a net of the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 0 \
    -output_drc $layout_dir/final_drc.rpt -verbose 1
  check_antennas -report_file $layout_dir/final_antenna.rpt
  save_stage final
  set opens [def_opens]
}
if {[llength $opens]} {
  error "[llength $opens] nets still open in the DEF after three rounds: [join $opens {, }]"
}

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
