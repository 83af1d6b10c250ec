# Scan chains by location, the scan enable tree, and global placement again

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# spare cells, placed by the registers that the first placement gave each unit, so that their
# flops join the chains
source $::env(FLOW_DIR)/spares.tcl
insert_spares

# clock root of each scan flop
# The trace goes back through clock gates and buffers to a port. An inverter on the way
# would make a falling-edge chain, which the plan has none of.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 32} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "[$inst getName]: clock passes $master [$driver getName]"
    }
  }
  error "[$inst getName]: no clock port found"
}

proc location {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops up the west half of their strip and down the east half, in bands 20 um tall
# that alternate direction, so a chain starts and ends at the south edge.
proc serpentine {flops} {
  set xs [lsort -real [lmap inst $flops {lindex [location $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $flops {
    lassign [location $inst] x y
    set band [expr {int($y / 20.0)}]
    set across [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $band $across $inst]
    } else {
      lappend down [list $band [expr {-$across}] $inst]
    }
  }
  set up [lsort -real -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -real -index 1 $down]
  set down [lsort -integer -decreasing -index 0 $down]
  concat [lmap item $up {lindex $item 2}] [lmap item $down {lindex $item 2}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return [$q getNet]
}

# scan flops by clock
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    clk { lappend core_flops $inst }
    axi_clk { lappend host_flops $inst }
    default { error "[$inst getName] is clocked from [clock_root $inst]" }
  }
}
set total [expr {[llength $core_flops] + [llength $host_flops]}]
puts "scan flops: [llength $core_flops] on clk, [llength $host_flops] on axi_clk"

# strips of equal count from west to east
# The axi_clk flops form the tail of the chain whose strip holds their centre, behind a
# lockup latch, and that chain takes fewer clk flops to keep the chains even.
set length [expr {int(ceil(double($total) / $chains))}]
set all_x [lsort -real [lmap inst [concat $core_flops $host_flops] {lindex [location $inst] 0}]]
set host_chain 0
if {[llength $host_flops]} {
  set host_x [expr {[tcl::mathop::+ {*}[lmap inst $host_flops {lindex [location $inst] 0}]] / [llength $host_flops]}]
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {$host_x >= [lindex $all_x [expr {$chain * $length}]]} {
      set host_chain $chain
    }
  }
}
set by_x [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$chain == $host_chain ? $length - [llength $host_flops] : $length}]
  set count [expr {max(1, min($count, [llength $by_x] - $start - ($chains - 1 - $chain)))}]
  if {$chain == $chains - 1} {
    set count [expr {[llength $by_x] - $start}]
  }
  set order($chain) [serpentine [lmap item [lrange $by_x $start [expr {$start + $count - 1}]] {lindex $item 1}]]
  set start [expr {$start + $count}]
}
if {[llength $host_flops]} {
  set host_order [serpentine $host_flops]
}

# Each reset synchronizer's second stage follows its first, so no chain ends on a first stage.
foreach synchronizer {u_core_reset u_host_reset} {
  set first [find_insts $synchronizer.first_stage*]
  set second [find_insts $synchronizer.second_stage*]
  if {[llength $first] != 1 || [llength $second] != 1} {
    error "$synchronizer: expected one first and one second stage"
  }
  set lists [concat [lmap chain [lsort -integer [array names order]] {list order($chain)}] host_order]
  foreach list_name $lists {
    if {![info exists $list_name]} {
      continue
    }
    set at [lsearch -exact [set $list_name] $second]
    if {$at >= 0} {
      set $list_name [lreplace [set $list_name] $at $at]
    }
  }
  foreach list_name $lists {
    if {![info exists $list_name]} {
      continue
    }
    set at [lsearch -exact [set $list_name] $first]
    if {$at >= 0} {
      set $list_name [linsert [set $list_name] [expr {$at + 1}] $second]
    }
  }
}

# stitch
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set last {}
  foreach inst $order($chain) {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    set last $inst
  }

  # lockup latch on the clock of the last clk flop, open while that clock is low
  if {$chain == $host_chain && [info exists host_order]} {
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    set tie [odb::dbInst_create $block $tie_high scan_lockup_${chain}_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_${chain}_reset]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_${chain}_out]
    [$lockup findITerm Q] connect $previous
    lassign [location $last] x y
    foreach cell [list $lockup $tie] {
      $cell setLocation [dbu $x] [dbu $y]
      $cell setPlacementStatus PLACED
    }
    foreach inst $host_order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
  }

  # The synthesized scan_out drives a port buffer from a tie cell: the chain takes the
  # buffer's input, or the port itself where no buffer stands.
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
}

# tie cells left without a load, but for the kept constant cells of the ID revision field
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1
        && [llength [[$iterm getNet] getBTerms]] == 0} {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# chains as stitched
# Each chain is walked from its scan_in port through SCD and Q to its scan_out port.
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops 0
  set ends_on {}
  for {set step 0} {$step <= $total + 1} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($name eq "SCD" && [string match sg13g2_sdf* $master]) || ($name eq "D" && $master eq "sg13g2_dllrq_1")} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      break
    }
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      incr flops
      set ends_on [$next getName]
    }
    set net [[$next findITerm Q] getNet]
  }
  set reaches 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      set reaches 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      foreach bterm [[[[$iterm getInst] findITerm X] getNet] getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reaches 1
        }
      }
    }
  }
  if {!$reaches} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *first_stage* $ends_on]} {
    error "chain $chain ends on $ends_on"
  }
  puts "chain $chain: $flops flops[expr {$chain == $host_chain && [info exists host_order] ? ", axi_clk tail behind scan_lockup_$chain" : ""}]"
  incr seen $flops
}
if {$seen != $total} {
  error "chains hold $seen of $total scan flops"
}

# scan enable tree
# Timing-driven placement buffers scan_en as a chain some 27 buffers deep, and timing repair,
# which takes the constant net for a tie, strings it out again. The chain is replaced by a
# tree of the smallest inverters that meet its slew, eight loads to a cell and an even number
# of them on every path, and the tree is kept from repair. The reset trees below are of
# buffers and bisect their loads.
proc bisect {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}

# Every load must be a scan enable pin reached through an even number of inverters, or the
# rewiring would change the logic.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set repeaters {}
set level [list [list $scan_enable 0]]
while {[llength $level]} {
  set next {}
  foreach entry $level {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
        error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
      } else {
        lappend loads $iterm
      }
    }
  }
  set level $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $repeaters {
  set nets [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : "NULL"}}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan_en: [llength $repeaters] repeaters taken out, [llength $loads] loads"

# Splits loads into groups of at most eight, every group full but one, each cut across the
# longer side of the loads' box.
proc partition {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {([llength $items] + 7) / 8}]
  set half [expr {8 * (($groups + 1) / 2)}]
  concat [partition [lrange $sorted 0 [expr {$half - 1}]]] [partition [lrange $sorted $half end]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A tree for the loads of a net, each cell at the centre of what it drives, and the tree kept
# from repair. With one_root, a last cell drives the top level, so the root net has a single
# load. A tree with sized 0 is of buffers, buf_4 at the leaves and buf_8 or buf_16 above them,
# the reset trees' sizes (specification, Scan). With sized 1 it is of inverters, the loads go
# eight to a cell, every cell starts as inv_1 and is sized by size_tree, and a last inverter
# at the root makes the depth even where it is odd.
proc build_tree {root_net loads prefix {one_root 0} {sized 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items [lmap iterm $loads {concat $iterm [location [$iterm getInst]]}]
  set depth 0
  set tree {}
  while {[llength $items] > ($one_root || ($sized && $depth % 2) ? 1 : 8)} {
    incr depth
    set next {}
    set index 0
    if {$sized} {
      set master [$db findMaster sg13g2_inv_1]
      set groups [partition $items]
    } else {
      set master [$db findMaster [expr {$depth == 1 ? "sg13g2_buf_4" : [llength $items] <= 8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
      set groups [bisect $items]
    }
    foreach group $groups {
      set name ${prefix}_${depth}_$index
      set cell [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      [output_of $cell] connect $net
      [$cell findITerm A] connect $root_net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      $cell setLocation [dbu $x] [dbu $y]
      $cell setPlacementStatus PLACED
      lappend tree $cell $net
      lappend next [list [$cell findITerm A] $x $y]
      incr index
    }
    puts "$prefix level $depth: $index cells"
    set items $next
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
  return $depth
}

# Sizes an inverter tree from its leaves up: a cell whose loads see a slew over the target at
# slow takes the next size, until none does.
proc size_tree {prefix depth target} {
  set db [ord::get_db]
  set sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  for {set level 1} {$level <= $depth} {incr level} {
    while {1} {
      estimate_parasitics -placement
      set grown 0
      foreach inst [find_insts ${prefix}_${level}_*] {
        set slew 0.0
        foreach iterm [[[output_of $inst] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
          }
        }
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$slew > $target && $size < [llength $sizes] - 1} {
          $inst setDoNotTouch 0
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
          $inst setDoNotTouch 1
          incr grown
        }
      }
      if {!$grown} {
        break
      }
    }
    set masters [dict create]
    foreach inst [find_insts ${prefix}_${level}_*] {
      dict incr masters [[$inst getMaster] getName]
    }
    puts "$prefix level $level: $masters"
  }
}

# The scan enable changes only between shift and capture, with a whole 40 ns shift cycle to
# settle, so its tree is sized for slew alone: half the library's limit at slow, which leaves
# room for the routed wire. The functional constraints hold scan_en at 0, which leaves its
# nets without a slew, so the case is lifted while the tree is sized.
set scan_enable_slew 1.25
set depth [build_tree $scan_enable $loads scan_en_tree 0 1]
unset_case_analysis [get_ports scan_en]
size_tree scan_en_tree $depth $scan_enable_slew
set_case_analysis 0 [get_ports scan_en]

# reset trees
# In scan mode each reset pin drives its domain through the synchronizer's bypass. Placement
# strings the reset net out the same way as scan_en (a chain of 12 buffers on the core reset),
# and repair then grew it to 28, which took 7.85 ns of the shift budget in the revision.
# Each domain's reset gets a tree like scan_en's from the bypass select. The buffers of the old
# net go; an inverter stays as a load, since its own loads need the inverted reset.
foreach synchronizer {u_core_reset u_host_reset} prefix {core_reset_tree host_reset_tree} {
  set second [find_insts $synchronizer.second_stage*]
  set selects {}
  foreach iterm [[[[lindex $second 0] findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]
        && [[$inst findITerm S] getNet] eq [[$block findBTerm scan_mode] getNet]} {
      lappend selects $inst
    }
  }
  if {[llength $second] != 1 || [llength $selects] != 1} {
    error "$synchronizer: expected one second stage and one scan_mode select after it"
  }
  set root [[[lindex $selects 0] findITerm X] getNet]

  set loads {}
  set repeaters {}
  set level [list $root]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend repeaters $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set level $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $repeaters {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "$synchronizer: [llength $repeaters] repeaters taken out, [llength $loads] loads"
  set depth [build_tree $root $loads $prefix 1]
  puts "$synchronizer: reset tree of $depth levels"

  # The select drives the root buffer over a short wire, or repair strings the root net out.
  set top [lindex [find_insts ${prefix}_${depth}_0] 0]
  [lindex $selects 0] setLocation {*}[$top getLocation]
  [lindex $selects 0] setPlacementStatus PLACED
}

global_connect
global_placement -incremental -density $::env(PLACE_DENSITY)
foreach inst [find_insts spare_*] {
  $inst setPlacementStatus PLACED
}

check_layout
save_stage 5_scan_stitch
