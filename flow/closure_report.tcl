# Macro clocks, macro paths and the scan enable and reset trees of the routed block, on its
# extracted wires

# One corner a session, so each corner's clock arrivals are its own.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set layout_corners $corner
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final
read_spef $layout_dir/final.spef

set block [ord::get_db_block]
set report [open $layout_dir/final_reports/closure_${mode}_$corner.rpt w]

proc line {text} {
  puts $::report $text
  puts $text
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold cells in front of a macro input are the repair's buffers and delay cells that the
# pin's net is driven through, back to the first cell of another kind.
proc hold_cells {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
      break
    }
    lappend found $driver
    set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set net [$input getNet]
  }
  return $found
}

# The macros are reported in functional mode, the trees in both.
if {$mode eq "func"} {
  set mean [register_late_mean]
  line [format "%s corner, mean late register arrival of clk %.3f ns" $corner $mean]
  line [format "%-40s %8s %8s %8s %8s %5s" macro "clock" "read" "input" "input" "hold"]
  line [format "%-40s %8s %8s %8s %8s %5s" "" "offset" "setup" "setup" "hold" "cells"]

  set all_hold_cells {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
    set name [$inst getName]
    set cell [get_cells $name]

    # clock pins against the mean register arrival
    set offset [tcl::mathfunc::max {*}[lmap pin {A_CLK B_CLK} {expr {[late_arrival $name/$pin] - $mean}}]]

    # read paths out, address and write paths in, hold on the inputs
    set read [worst_slack -path_delay max -from $cell]
    set input [worst_slack -path_delay max -to $cell]
    set hold [worst_slack -path_delay min -to $cell]

    # hold cells on the inputs
    set cells {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend cells {*}[hold_cells $iterm]
      }
    }
    set cells [lsort -unique $cells]
    lappend all_hold_cells {*}$cells

    line [format "%-40s %+8.3f %8.3f %8.3f %8.3f %5d" [regsub {\.u_macro$} $name {}] \
      $offset $read $input $hold [llength $cells]]
  }

  # the clock pins one by one
  foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin {A_CLK B_CLK} {
      set name [get_full_name $inst]/$pin
      set arrival [late_arrival $name]
      line [format "arrival %-52s %.3f ns, %+.3f ns from the mean" $name $arrival [expr {$arrival - $mean}]]
    }
  }
  # the worst path that neither starts nor ends at a macro, which an earlier macro clock cannot help
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -sort_by_slack] {
    set from [get_property [get_property $path startpoint] full_name]
    set to [get_property [get_property $path endpoint] full_name]
    if {![string match *u_macro/* $from] && ![string match *u_macro/* $to]} {
      line [format "worst setup path without a macro: %.3f ns, %s to %s" [get_property $path slack] $from $to]
      break
    }
  }
  line "hold cells on macro inputs: [llength [lsort -unique $all_hold_cells]]"
}

# scan enable and reset trees
# Depth counts the buffers and inverters from the root to a load. The arrival is the latest
# and earliest at the loads in this mode, where the reset trees start at the synchronizer.
proc tree_figures {root_net} {
  set level [list $root_net]
  set depth 0
  set repeaters 0
  set loads {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr repeaters
          lappend next [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        } else {
          lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set level $next
    incr depth
  }
  set arrivals [lmap load $loads {get_property [get_pins $load] arrival_max_rise}]
  set early [lmap load $loads {get_property [get_pins $load] arrival_min_rise}]
  list [expr {$depth - 1}] $repeaters [llength $loads] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$early]
}

# A reset tree starts at the synchronizer's scan_mode select, which drives the tree's top
# buffer, perhaps through buffers that repair added.
set roots [list scan_en [[$block findBTerm scan_en] getNet]]
foreach synchronizer {u_core_reset u_host_reset} prefix {core_reset_tree host_reset_tree} {
  set buffers [find_insts ${prefix}_*]
  if {![llength $buffers]} {
    error "no $prefix in the layout"
  }
  set top [lindex [lsort -command {apply {{a b} {
    expr {[lindex [split [$a getName] _] end-1] - [lindex [split [$b getName] _] end-1]}
  }}} $buffers] end]
  set net [[$top findITerm A] getNet]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend roots $synchronizer $net
}
foreach {name net} $roots {
  lassign [tree_figures $net] depth repeaters loads latest earliest
  set arrival [lmap time [list $earliest $latest] {expr {abs($time) < 1e3 ? [format %.3f $time] : "-"}}]
  if {$arrival eq {- -}} {
    set arrival "no arrival, the root is constant in this mode"
  } else {
    set arrival "arrival at the loads [join $arrival { to }] ns"
  }
  line [format "%s %s tree %-13s depth %2d, %4d repeaters, %5d loads, %s" $mode $corner $name $depth $repeaters $loads $arrival]
}
close $report
