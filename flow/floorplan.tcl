# hopak_sqt floorplan

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design hopak_sqt
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# macro area
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MACRO)} {
    lappend srams $inst
  }
}
set sram_master [$db findMaster $::env(SRAM_MACRO)]
set macro_width [microns [$sram_master getWidth]]
set macro_height [microns [$sram_master getHeight]]
set macro_area [expr {[llength $srams] * $macro_width * $macro_height}]

set site_width 0.48
set row_height 3.78

# The revised outline takes the base's figures and its scan-inserted netlist.
set revision [expr {$::env(LAYOUT_VARIANT) eq "rev"}]
if {$revision} {
  # base outline, less the north strip
  # The strip is ceded whole from the top, so the south edge, the width and the margins stay.
  set file [open $::env(BASE_VARS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      set base([lindex $line 0]) [lindex $line 1]
    }
  }
  close $file
  set core_llx $base(core_llx)
  set core_lly $base(core_lly)
  set core_urx $base(core_urx)
  set core_ury $base(strip_bottom)
  set core_width [expr {$core_urx - $core_llx}]
  set core_height [expr {$core_ury - $core_lly}]
  set die_urx $base(die_urx)
  set die_ury [expr {$core_ury + $core_lly}]
  if {abs($base(die_ury) - $base(strip_height) - $die_ury) > 1e-6} {
    error "the base's die and strip do not give a die top of $die_ury"
  }
} else {
  # synthesized cell area
  set summary [open $::env(SYNTH_AREA)]
  foreach line [split [read $summary] \n] {
    if {[lindex $line 0] eq "cell_area_um2"} {
      set synth_area [lindex $line 1]
    }
  }
  close $summary
  if {![info exists synth_area]} {
    error "no cell_area_um2 in $::env(SYNTH_AREA)"
  }

  # scan swap growth, from each flop's twin in the library
  set scan_growth 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_plain_flop [$master getName]]} {
      set twin [$db findMaster [scan_twin [$master getName]]]
      if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
      }
      set growth [expr {[$twin getWidth] - [$master getWidth]}]
      set scan_growth [expr {$scan_growth + [microns $growth] * [microns [$master getHeight]]}]
      incr flops
    }
  }

  # Clock tree, hold cells and repair are expected to add a fifth to the scan netlist's cells.
  set layout_cell_area [expr {1.2 * ($synth_area + $scan_growth)}]
  set core_target [expr {2.0 * ($layout_cell_area + $macro_area)}]

  # core on the site grid, twice as wide as tall
  set core_height [expr {ceil(sqrt($core_target / 2.0) / $row_height) * $row_height}]
  set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]

  # The margins are whole sites in x and whole rows in y, so the rows start on the die's grid.
  set core_llx 20.16
  set core_lly 22.68
  set core_urx [expr {$core_llx + $core_width}]
  set core_ury [expr {$core_lly + $core_height}]
  set die_urx [expr {$core_urx + $core_llx}]
  set die_ury [expr {$core_ury + $core_lly}]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' own grid, which the kit's default pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_wire_models

# north strip of the outline revision
set core_area [expr {$core_width * $core_height}]
if {$revision} {
  set strip_height $base(strip_height)
  set strip_bottom $core_ury
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "scan netlist cells %.0f um2, macros %d x %.0f um2" $cell_area [llength $srams] [expr {$macro_width * $macro_height}]]
  puts [format "core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um, %.2f um of the base's north strip ceded" \
    $core_width $core_height [expr {$core_area / 1e6}] $die_urx $die_ury $strip_height]
  puts [format "utilization of the scan netlist %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
} else {
  set strip_area [expr {0.1 * ($core_area - $macro_area)}]
  set strip_height [expr {ceil($strip_area / $core_width / $row_height) * $row_height}]
  set strip_bottom [expr {$core_ury - $strip_height}]

  puts [format "synthesized cells %.0f um2, scan growth %.0f um2 over %d flops" $synth_area $scan_growth $flops]
  puts [format "projected after layout %.0f um2, macros %d x %.0f um2" $layout_cell_area [llength $srams] [expr {$macro_width * $macro_height}]]
  puts [format "core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" $core_width $core_height [expr {$core_area / 1e6}] $die_urx $die_ury]
  puts [format "north strip %.2f um from y %.2f, base utilization %.1f%%, revised %.1f%%" $strip_height $strip_bottom \
    [expr {100.0 * ($layout_cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($layout_cell_area + $macro_area) / ($core_area - $strip_height * $core_width)}]]
}

source $::env(FLOW_DIR)/macros.tcl
if {$revision} {
  source $::env(FLOW_DIR)/pins_from_base.tcl
} else {
  source $::env(FLOW_DIR)/pins.tcl
}

# ID revision field
# Each bit has a tie-high and a tie-low cell, and a metal-only change moves the bit's net from
# one to the other, so both are kept from repair, which would merge or drop them.
set revision_cells [find_insts *u_host.g_revision*]
if {[llength $revision_cells] != 16} {
  error "[llength $revision_cells] constant cells of the ID revision field, 16 expected"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# The revision's netlist holds the base's spare cells, and the kept ones are kept again here.
if {$revision} {
  foreach inst [find_insts spare_*] {
    if {[is_flop [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# pass-through fences
# Each 256-bit stage is fenced into the column beside its own pins, or the placer would pull
# both stages toward the middle of the 3.8 mm bus and spend the pin budgets on wire.
foreach {stage x_low x_high} [list west_stage $core_llx [expr {$core_llx + $pass_column - $macro_halo}] \
                                   east_stage [expr {$core_urx - $pass_column + $macro_halo}] $core_urx] {
  set region [odb::dbRegion_create $block pass_through_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [dbu $upper_row_y] [dbu $x_high] [dbu [expr {$upper_row_y + $macro_height}]]
  set group [odb::dbGroup_create $region pass_through_$stage]
  foreach inst [find_insts *u_pass_through.$stage*] {
    $group addInst $inst
  }
  puts "fence $stage: [llength [$group getInsts]] flops in x [format %.2f-%.2f $x_low $x_high]"
}

# capture fences
# Each macro's read data is captured by flops fenced into a band along its pin edge, 30 um
# deep with the halo, so the read path, which the macro's 7.5 ns clock-to-output leaves little
# room, keeps its wire short. The band admits other cells too.
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu 30]}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMin] - [dbu 30]}] [$box xMax] [$box yMin]]
  }
  set name capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$band
  set group [odb::dbGroup_create $region $name]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_flop [[[$load getInst] getMaster] getName]]} {
        $group addInst [$load getInst]
      }
    }
  }
  puts "fence $name: [llength [$group getInsts]] capture flops"
}

# pass-through repeaters
# Over the macros no cell can stand, so each bit gets one buffer in the upper row's wide gap at
# its own pin's height, fenced there. It splits the 3.8 mm wire into two that the repair can
# meet, and is kept from the placer's buffer removal.
# Its output net takes a name of its own, since a Verilog module cannot hold a wire and an
# instance of one name; the same holds for the nets that the scan stitch creates. The scan
# netlist of the revision already holds the repeaters, so there they are only placed.
set gap_x [expr {($wide_gap_low + $wide_gap_high) / 2.0}]
set region [odb::dbRegion_create $block pass_through_repeaters]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu [expr {$wide_gap_low + $macro_halo}]] [dbu $upper_row_y] \
  [dbu [expr {$wide_gap_high - $macro_halo}]] [dbu [expr {$upper_row_y + $macro_height}]]
set group [odb::dbGroup_create $region pass_through_repeaters]
set repeater_master [$db findMaster sg13g2_buf_4]
foreach flop [find_insts *u_pass_through.east_stage*] {
  if {![regexp {east_stage\\?\[([0-9]+)\\?\]} [$flop getName] match bit]} {
    error "no bit index in [$flop getName]"
  }
  set data [$flop findITerm D]
  set name pass_through_repeater_$bit
  if {$revision} {
    # The base's first placement put repair buffers between the repeater and the flop. They
    # stood partly in the north strip, and with the strip gone all 256 nets dropped through
    # the upper row's gaps to the channel, which overflowed. They join the east fence
    # instead, and their nets are kept from further buffering.
    set repeater [$block findInst $name]
    set net [$data getNet]
    set path_nets {}
    set path_buffers {}
    for {set hops 0} {$hops < 4 && $repeater ne "NULL"} {incr hops} {
      lappend path_nets $net
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || [$driver getName] eq $name || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      lappend path_buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$repeater eq "NULL" || $driver eq {} || [$driver getName] ne $name} {
      error "$name does not drive [$flop getName]"
    }
    foreach buffer $path_buffers {
      [$block findGroup pass_through_east_stage] addInst $buffer
    }
    foreach net $path_nets {
      $net setDoNotTouch 1
    }
  } else {
    set far_net [$data getNet]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set near_net [odb::dbNet_create $block ${name}_out]
    $data disconnect
    $data connect $near_net
    [$repeater findITerm X] connect $near_net
    [$repeater findITerm A] connect $far_net
  }
  set pin_box [[$block findBTerm tx_out_data\[$bit\]] getBBox]
  $repeater setLocation [dbu $gap_x] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  $group addInst $repeater
}
puts "fence pass_through_repeaters: [llength [$group getInsts]] buffers in x [format %.2f-%.2f [expr {$wide_gap_low + $macro_halo}] [expr {$wide_gap_high - $macro_halo}]]"

# scan enable and reset trees
# The base built them after its first placement and kept them from repair, and the revision
# keeps them the same way.
if {$revision} {
  foreach prefix {scan_en_tree core_reset_tree host_reset_tree} {
    set tree [find_insts ${prefix}_*]
    if {![llength $tree]} {
      error "no $prefix in $::env(LAYOUT_NETLIST)"
    }
    foreach cell $tree {
      $cell setDoNotTouch 1
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts "$prefix: [llength $tree] cells kept"
  }
}

# figures for later stages and the floorplan check
set vars [open $layout_dir/floorplan.vars w]
foreach name {core_llx core_lly core_urx core_ury die_urx die_ury strip_height strip_bottom
              upper_row_y lower_row_y byte_row_y wide_gap_low wide_gap_high macro_halo} {
  puts $vars [format "%s %.3f" $name [set $name]]
}
puts $vars "max_signal_layer Metal5"
if {$revision} {
  puts $vars "outline rev"
}
close $vars

save_stage 1_floorplan
