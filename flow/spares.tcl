# Spare cell pool, inserted after the first global placement, before the chains are stitched
# (specification, Late changes)

# cluster contents, as kind and count
set spare_kinds {
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}

# A metal-only fix reaches 200 um from a register to every cell of a cluster. Clusters are
# planned 130 um from every register, and the rest is left for the placement after the chains
# are stitched, which moves registers by up to about 50 um, and for legal placement, which
# spreads a cluster over about 20 um.
set spare_bin 130.0
set spare_cover 130.0

# A tie cell drives at most eight inputs, the library's fanout limit.
set spare_tie_fanout 8

# units, by the start of a register's name
proc spare_unit {name} {
  set name [string map {\\ {}} $name]
  foreach {prefix unit} {
    g_port[0]. search0
    g_port[1]. search1
    g_port[2]. search2
    g_port[3]. search3
    u_merge_arbiter. classify
    u_classify. classify
    u_byte_arbiter. bytes
    u_bytes. bytes
    u_pass_through.west_stage pass_west
    u_pass_through.east_stage pass_east
    u_host. host
    u_host_reset. host
    u_command. host
    u_statistics. host
    u_init_sweep. host
    u_core_reset. host
  } {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $unit
    }
  }
  error "register $name belongs to no unit of the spare pool"
}

# The clock port behind a register, through any clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 4} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [$driver findITerm CLK] eq "NULL"} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc inside_box {x y box} {
  lassign $box xlo ylo xhi yhi
  return [expr {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi}]
}

proc insert_spares {} {
  global spare_kinds spare_bin spare_cover spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]

  # registers with their places, units and clock ports
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend registers [list $x $y [spare_unit [$inst getName]] [clock_root $inst] [$inst getName]]
  }

  # macros with their halos, where no cluster can stand
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[microns [$box xMin]] - 20}] [expr {[microns [$box yMin]] - 20}] \
        [expr {[microns [$box xMax]] + 20}] [expr {[microns [$box yMax]] + 20}]]
    }
  }

  # One cluster for each square of the grid that holds registers, at the register nearest the
  # square's centre, so that it stands where cells can.
  set bins [dict create]
  foreach register $registers {
    lassign $register x y
    dict lappend bins [list [expr {int(($x - $core_x) / $spare_bin)}] [expr {int(($y - $core_y) / $spare_bin)}]] $register
  }
  set sites {}
  foreach key [lsort [dict keys $bins]] {
    lassign $key column row
    set centre_x [expr {$core_x + ($column + 0.5) * $spare_bin}]
    set centre_y [expr {$core_y + ($row + 0.5) * $spare_bin}]
    set best {}
    foreach register [dict get $bins $key] {
      set distance [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}$register]
      }
    }
    lappend sites [lrange $best 1 end]
  }

  # A register still farther than the cover from every cluster gets a cluster of its own.
  foreach register [lsort -real -index 0 [lsort -real -index 1 $registers]] {
    lassign $register x y
    set covered 0
    foreach site $sites {
      if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $spare_cover} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend sites $register
    }
  }

  # Each cluster serves the unit and clock of most registers within the cover.
  set tie_low [$db findMaster sg13g2_tielo]
  set tie_high [$db findMaster sg13g2_tiehi]
  set report [open $::layout_dir/spares.rpt w]
  puts $report "cluster unit clocks x_um y_um anchor"
  set count 0
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set units [dict create]
    set clocks [dict create]
    foreach register $registers {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $spare_cover} {
        dict incr units [lindex $register 2]
        dict incr clocks [lindex $register 3]
      }
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    set flop_clocks [dict keys [lsort -stride 2 -index 1 -integer -decreasing $clocks]]
    set prefix spare_${unit}_$cluster
    puts $report [format "%s %s %s %.2f %.2f %s" $prefix $unit [join $flop_clocks ,] $x $y [lindex $site 4]]

    # A cluster inside a fence joins the fence's group.
    set group {}
    foreach region [$block getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {[inside_box [dbu $x] [dbu $y] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          set group [lindex [$region getGroups] 0]
        }
      }
    }

    # cells of the cluster, every input on a tie net and every output left open
    set tie_nets {}
    set tie_loads 0
    set cells {}
    foreach {kind number} $spare_kinds {
      # A cluster among registers of both clocks gets a flop on each, the busier one first.
      if {[is_flop $kind]} {
        set number [llength $flop_clocks]
      }
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $kind] ${prefix}_[string range $kind 7 end]_$index]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
            continue
          }
          if {$pin eq "CLK"} {
            $iterm connect [[$block findBTerm [lindex $flop_clocks $index]] getNet]
          } elseif {$pin eq "SCE"} {
            $iterm connect [[$block findBTerm scan_en] getNet]
          } elseif {$pin eq "SCD"} {
            continue
          } elseif {$pin eq "RESET_B"} {
            if {![info exists high_net]} {
              set tie [odb::dbInst_create $block $tie_high ${prefix}_tie_high]
              set high_net [odb::dbNet_create $block ${prefix}_high]
              [$tie findITerm L_HI] connect $high_net
              lappend cells $tie
              lappend tie_nets $high_net
            }
            $iterm connect $high_net
          } else {
            if {$tie_loads % $spare_tie_fanout == 0} {
              set number_of_ties [expr {$tie_loads / $spare_tie_fanout}]
              set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_low_$number_of_ties]
              set low_net [odb::dbNet_create $block ${prefix}_low_$number_of_ties]
              [$tie findITerm L_LO] connect $low_net
              lappend cells $tie
              lappend tie_nets $low_net
            }
            $iterm connect $low_net
            incr tie_loads
          }
        }
      }
    }
    unset -nocomplain high_net

    # Repair and fill keep every cell but the flops, which the clock tree must be free to
    # reach. The cells are locked until the chains are stitched and placed again.
    foreach inst $cells {
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus LOCKED
      if {![is_flop [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      if {$group ne {}} {
        $group addInst $inst
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr count [llength $cells]
    incr cluster
  }
  close $report
  puts "spares: $cluster clusters, $count cells"
}

# The revision's netlist holds the base's clusters. Each goes to where the revision placed the
# register that it stood at in the base, its anchor, joins the anchor's fence if that is an
# exclusive one, as in the base, and legal placement takes it from there.
proc place_spares_at_anchors {report} {
  set block [ord::get_db_block]
  set file [open $report]
  gets $file
  set moved 0
  while {[gets $file line] >= 0} {
    lassign [split $line " "] cluster unit clocks x y anchor
    set anchor_inst [$block findInst $anchor]
    if {$anchor_inst eq "NULL"} {
      error "anchor $anchor of $cluster is not in the netlist"
    }
    set box [$anchor_inst getBBox]
    set group [$anchor_inst getGroup]
    if {$group ne "NULL" && [[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
      set group NULL
    }
    set cells [find_insts ${cluster}_*]
    if {![llength $cells]} {
      error "$cluster has no cells in the netlist"
    }
    foreach inst $cells {
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    incr moved
  }
  close $file
  puts "spares: $moved clusters placed at their anchors"
}
