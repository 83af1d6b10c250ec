# Placed timing, utilization and scan enable tree of hopak_sqt

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_place
read_floorplan_vars
estimate_parasitics -placement

set reports $layout_dir/reports
file mkdir $reports
set block [ord::get_db_block]

proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# whole design
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/setup_worst.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.rpt

# classify loop into the state registers
report_checks -path_delay max -path_group clk -to [registers_matching u_classify.u_classify_stage.*] \
  -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/classify_loop.rpt

# counter stage
report_checks -path_delay max -path_group clk -to [registers_matching u_classify.u_counter_stage.*] \
  -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/counter_stage.rpt

# SRAM reads into the capture registers
report_checks -path_delay max -through [get_pins */A_DOUT*] \
  -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/sram_read.rpt

# utilization, base and revised outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$floorplan(core_urx) - $floorplan(core_llx)}]
set core_area [expr {$core_width * ($floorplan(core_ury) - $floorplan(core_lly))}]
if {[info exists floorplan(outline)] && $floorplan(outline) eq "rev"} {
  set core_area [expr {$core_area + $core_width * $floorplan(strip_height)}]
}
set revised_area [expr {$core_area - $core_width * $floorplan(strip_height)}]
set used [expr {$cell_area + $macro_area}]
set summary [open $reports/summary.rpt a]
puts $summary [format "cells %.0f um2, macros %.0f um2, core %.0f um2, revised core %.0f um2" \
  $cell_area $macro_area $core_area $revised_area]
puts $summary [format "utilization base %.1f%%, revised %.1f%%" [expr {100.0 * $used / $core_area}] [expr {100.0 * $used / $revised_area}]]

# scan enable tree
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set repeaters 0
set largest 0
set loads 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr loads
      }
    }
    set largest [expr {max($largest, $fanout)}]
  }
  set level $next
  incr depth
}
puts $summary "scan_en tree: $repeaters buffers and inverters, at most [expr {$depth - 1}] from the port to a load, $loads loads, largest fanout $largest"
close $summary

# static IR drop estimate
# Until the bench gives a workload, every net toggles at 0.1 per cycle. Each supply is fed
# along its TopMetal1 straps, which are the block's pins.
set_power_activity -global -activity 0.1
report_power > $reports/power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary
