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

# shared tie cells
# Design repair gives every tied pin a tie cell of its own beside the pin: 2,862 cells, nearly
# all on the macros' bit mask, BIST and port A write inputs. Once the ties stand legally,
# neighbouring pins of one level share a tie, up to the library's fanout limit of 8, while
# the half-perimeter of the tie and its pins stays within a bound for each kind that the
# specification derives from coupled noise (Tie cells). Each group keeps the tie nearest its
# centre, and the kept ties and their nets are kept from repair, which would split them again.
set tie_fanout 8
set tie_spans {sg13g2_tielo 90.0 sg13g2_tiehi 45.0}
set new_ties 0

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

foreach {master tie_span} $tie_spans {
  set items {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend ties $inst
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list $iterm {*}[pin_point $iterm] $inst]
      }
    }
  }
  set items [lsort -real -index 1 $items]
  set free [lrepeat [llength $items] 1]
  set kept {}
  set moved 0
  for {set seed 0} {$seed < [llength $items]} {incr seed} {
    if {![lindex $free $seed]} {
      continue
    }
    # nearest free pins of the seed's column, in order of distance
    lassign [lindex $items $seed] seed_iterm seed_x seed_y
    set near {}
    for {set index $seed} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] iterm x y
      if {$x - $seed_x > $tie_span} {
        break
      }
      if {[lindex $free $index]} {
        lappend near [list $index [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
      }
    }
    set group {}
    foreach entry [lsort -real -index 1 $near] {
      set index [lindex $entry 0]
      set points [lmap member [concat $group $index] {lrange [lindex $items $member] 1 2}]
      if {[llength $group] < $tie_fanout && [half_perimeter $points] <= $tie_span} {
        lappend group $index
      }
    }

    # The tie nearest the group's centre drives it. Pins that would take the net past the
    # bound from there go back to the pool, farthest first, but never the seed.
    while {1} {
      set points [lmap member $group {lrange [lindex $items $member] 1 2}]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set best {}
      foreach member $group {
        set tie [lindex [lindex $items $member] 3]
        if {$tie in $kept} {
          continue
        }
        lassign [pin_point [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $tie $distance $x $y]
        }
      }
      if {$best eq {}} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_shared_[incr new_ties]]
        set net [odb::dbNet_create $block tie_shared_${new_ties}_out]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        $tie setLocation [dbu $centre_x] [dbu $centre_y]
        $tie setPlacementStatus PLACED
        lappend ties $tie
        set best [list $tie 0.0 $centre_x $centre_y]
      }
      lassign $best tie distance tie_x tie_y
      if {[half_perimeter [concat $points [list [list $tie_x $tie_y]]]] <= $tie_span || [llength $group] == 1} {
        break
      }
      set farthest [lindex [lsort -real -index 1 [lmap member $group {
        lassign [lindex $items $member] iterm x y
        expr {$member == $seed ? [continue] : [list $member [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]}
      }]] end 0]
      set group [lsearch -all -inline -not -exact $group $farthest]
    }
    set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    foreach member $group {
      set iterm [lindex [lindex $items $member] 0]
      if {[$iterm getNet] ne [$output getNet]} {
        $iterm disconnect
        $iterm connect [$output getNet]
      }
      lset free $member 0
    }
    # A tie that stands past the bound from its group, as design repair leaves a few single
    # ties, moves to the group's centre and is legalized there.
    if {[half_perimeter [concat $points [list [list $tie_x $tie_y]]]] > $tie_span} {
      $tie setLocation [dbu $centre_x] [dbu $centre_y]
      $tie setPlacementStatus PLACED
      incr moved
    }
    lappend kept $tie
  }

  # ties left without a load go
  set removed 0
  foreach inst $ties {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts "$master: [llength $items] pins on [llength $kept] ties, $removed ties removed, $moved moved to their pins"
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
check_layout

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_place
