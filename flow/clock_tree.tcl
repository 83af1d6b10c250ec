# Clock trees, port budgets on the built tree, setup and hold repair

set layout_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage 6_place
estimate_parasitics -placement

set block [ord::get_db_block]

# macro clock pins off clk
# The builder took the 22 macro clock pins as sinks of its own and spread them from 0.63 ns
# ahead of the mean register arrival to level with it, whatever their paths: the LOSS macro,
# whose read path is the worst of the block, came last. Its skew moved by up to 0.28 ns
# between two builds. So the pins come off clk before the tree is built and go back on it
# afterwards at a set offset (below).
read_floorplan_vars
set clock_port_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_port_net} {
      error "[$inst getName]/$name is not on clk"
    }
    $iterm disconnect
  }
  lappend macros $inst
}
puts "[llength $macros] macros taken off clk"

# clk and axi_clk trees
# Liberty's fanout limit of 8 binds the clock nets too, so no cluster takes more sinks.
# The builder's own slew aim at the registers is 84 ps at slow, which on the kit's wire models
# takes buf_4 and buf_8 to drive a leaf of seven or eight registers. Sign-off holds clock pins
# to 150 ps at typical, and 130 ps at slow comes to under 100 ps there, so most leaves are
# buf_2 and the tree is three or four levels shorter.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.130
set ::clock_tree_built 1
estimate_parasitics -placement

# Design repair and the constraints on the built tree come before the macro chains, so that
# the chains are chosen on the timing that the repairs below see.
repair_design
read_constraints
set_wire_models
estimate_parasitics -placement

# macro clocks at a set offset
# Each macro's two clock pins hang on a chain of buffers from one net of the ungated clk tree,
# a buffer every 500 um at most and the last just outside the halo at the pins. Of the tree
# nets that drive seven loads or fewer, the one whose arrival plus the chain's delay is
# nearest the target is taken, and up to thirty are tried. Offsets are late arrivals at slow
# against the mean late arrival of the clk registers, and the target and window are derived
# in the specification (Clock tree).
# The stage holds the pins to +-0.10 ns of the target, so that the routed block, which the
# finish stage checks, stays within the window of +-0.15 ns.
set stage_window 0.10
# On the kit's wire models a stage of 500 um of Metal4 adds about 6 ps of wire delay to the
# buffer's own, so longer stages cost little and let a far macro reach an earlier tap.
set stage_length 500.0

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_offset_of {inst mean} {
  tcl::mathfunc::max {*}[lmap name {A_CLK B_CLK} {expr {[late_arrival [$inst getName]/$name] - $mean}}]
}

# Output pins of the tree from the port, through buffers and inverters up to the clock gates
# and registers, where the clock is not inverted
proc tree_nets {root} {
  set found {}
  set level [list [list $root 0]]
  while {[llength $level]} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
          continue
        }
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set polarity [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        if {!$polarity} {
          lappend found $output
        }
        lappend next [list [$output getNet] $polarity]
      }
    }
    set level $next
  }
  return $found
}

proc fanout_of {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A point inside a macro's halo moves to the nearer of its top and bottom edges.
proc clear_of_macros {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    set low [expr {[microns [$box yMin]] - $::floorplan(macro_halo) - 2.0}]
    set high [expr {[microns [$box yMax]] + $::floorplan(macro_halo) + 2.0}]
    if {$x > [microns [$box xMin]] - $::floorplan(macro_halo) && $x < [microns [$box xMax]] + $::floorplan(macro_halo)
        && $y > $low && $y < $high} {
      set y [expr {$y - $low < $high - $y ? $low : $high}]
    }
  }
  return $y
}

proc stages_for {distance} {
  expr {1 + int(ceil($distance / $::stage_length))}
}

proc tap_distance {tap_output x y} {
  set box [[$tap_output getInst] getBBox]
  expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}
}

# Builds the chain from the tap to the pins, with extra buffers at its end, and returns its
# buffers and nets.
proc build_branch {inst index tap_output x y extra} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set tap_box [[$tap_output getInst] getBBox]
  set tap_x [microns [$tap_box xMin]]
  set tap_y [microns [$tap_box yMin]]
  set spaced [stages_for [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  set stages [expr {$spaced + $extra}]
  set objects {}
  set input_net [$tap_output getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {$spaced == 1 ? 1.0 : min(1.0, double($stage - 1) / ($spaced - 1))}]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_${index}_$stage]
    set net [odb::dbNet_create $block macro_clock_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    set point_x [expr {$tap_x + $share * ($x - $tap_x)}]
    set point_y [clear_of_macros $point_x [expr {$tap_y + $share * ($y - $tap_y)}]]
    $buffer setLocation [dbu $point_x] [dbu $point_y]
    $buffer setPlacementStatus PLACED
    lappend objects $buffer $net
    set input_net $net
  }
  foreach name {A_CLK B_CLK} {
    [$inst findITerm $name] connect $input_net
  }
  return [list $stages $objects]
}

proc remove_branch {inst objects} {
  foreach name {A_CLK B_CLK} {
    [$inst findITerm $name] disconnect
  }
  foreach {buffer net} $objects {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set taps [tree_nets $clock_port_net]
if {![llength $taps]} {
  error "no clk tree net to tap"
}

# Hangs a macro's two clock pins on a chain from the tap that lands them nearest the target,
# and returns the chain's buffers and nets.
proc hang_macro {inst index} {
  global floorplan taps mean macro_offset macro_window target stage_delay
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach name {A_CLK B_CLK} {
    set pin_box [[$inst findITerm $name] getBBox]
    lappend xs [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    lappend ys [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set pin_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  if {$pin_y > [microns [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    set y [expr {[microns [$box yMax]] + $floorplan(macro_halo) + 2.0}]
  } else {
    set y [expr {[microns [$box yMin]] - $floorplan(macro_halo) - 2.0}]
  }

  # Each tap is ranked with none, one or two extra buffers at the end of its chain.
  set ranked {}
  foreach output $taps {
    if {[fanout_of [$output getNet]] > 7} {
      continue
    }
    set spaced [stages_for [tap_distance $output $x $y]]
    foreach extra {0 1 2} {
      set predicted [expr {[late_arrival [pin_name $output]] + ($spaced + $extra) * $stage_delay}]
      lappend ranked [list [expr {abs($predicted - $target)}] $output $extra]
    }
  }

  # The first choice that lands within half the window is kept, else the closest of thirty.
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 29] {
    lassign $candidate miss output extra
    lassign [build_branch $inst $index $output $x $y $extra] stages objects
    estimate_parasitics -placement
    set offset [macro_offset_of $inst $mean]
    lappend tried [list [expr {abs($offset - $macro_offset)}] $output $extra]
    remove_branch $inst $objects
    if {abs($offset - $macro_offset) <= $macro_window / 2} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss output extra
  lassign [build_branch $inst $index $output $x $y $extra] stages objects
  foreach {buffer net} $objects {
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  set tap_arrival [late_arrival [pin_name $output]]
  set stage_delay [expr {([late_arrival [$inst getName]/A_CLK] - $tap_arrival) / $stages}]
  puts [format "%-44s %d buffers from %-26s %+.3f ns after %d tries" [$inst getName] $stages \
    [[$output getNet] getName] [macro_offset_of $inst $mean] [llength $tried]]
  return $objects
}

# Hangs again every macro that lies outside the window, and returns how many it hung.
proc hang_outside {window} {
  global chains macros mean target macro_offset
  set mean [register_late_mean]
  set target [expr {$mean + $macro_offset}]
  set again 0
  foreach inst $macros {
    if {abs([macro_offset_of $inst $mean] - $macro_offset) <= $window} {
      continue
    }
    lassign [dict get $chains $inst] index objects
    foreach {buffer net} $objects {
      $buffer setDoNotTouch 0
    }
    remove_branch $inst $objects
    dict set chains $inst [list $index [hang_macro $inst $index]]
    incr again
  }
  return $again
}

set mean [register_late_mean]
set target [expr {$mean + $macro_offset}]
set stage_delay 0.13
set chains [dict create]
set index 0
foreach inst $macros {
  incr index
  dict set chains $inst [list $index [hang_macro $inst $index]]
}

# Chains that share a tap slow it, so a macro hung early can drift when a later chain joins
# its tap. Such macros are hung again, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set again [hang_outside $stage_window]
  if {!$again} {
    break
  }
  puts "round $round: $again macros hung again"
}
check_macro_clocks $stage_window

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

# scan enable cells that the tree stretched
# The tree builder moves clock gates to their registers, by over a millimetre for one, and
# a scan enable leaf that reaches the gate's test enable then stretches with it. A tree cell
# whose loads see more than the scan stitch stage's 1.25 ns of slew at slow takes the next
# size, with the case on scan_en lifted as there, until the constraints are read again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set resized 0
foreach inst [find_insts scan_en_tree_*] {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set size [lsearch -exact $inverter_sizes [[$inst getMaster] getName]]
  while {$size >= 0 && $size < [llength $inverter_sizes] - 1} {
    set slew 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    if {$slew <= 1.25} {
      break
    }
    incr size
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $inverter_sizes $size]]
    $inst setDoNotTouch 1
    estimate_parasitics -placement
    incr resized
  }
}
puts "$resized sizes taken by scan enable cells after the tree"

# port budgets on the built tree
read_constraints
set_wire_models
estimate_parasitics -placement

# delay in the address trunks
# Where an address or enable net that feeds several macros misses the hold margin, a delay
# cell goes in ahead of the fanout beside its driver, so one cell serves every macro on it.
# Single loads, such as the write data, are left to the hold repair below.
# This repair keeps 0.1 ns in hand, the later two 0.05 ns (specification, Hold repair). Here
# the MAC and pass-through port buffers become delay cells, one cell a port. With 0.05 ns
# they came out short, and the repair on extracted wires added 942 cells in the base, against
# 533 after this margin.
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
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin

detailed_placement

# chains again where repair moved them
# Setup repair can slow a chain whose stages cross a macro row, by 0.15 ns on one chain of
# the base. A macro that lies outside the stage's window then gets its chain again, and hold
# is repaired once more for its new clock.
set again [hang_outside $stage_window]
if {$again} {
  puts "$again macros hung again after repair"
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}

check_placement -verbose
global_connect
check_layout
check_macro_clocks $stage_window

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
