# Power grid and its supply checks

source $::env(FLOW_DIR)/setup.tcl

# The revision starts from a scan netlist and has no scan replace stage.
if {$::env(LAYOUT_VARIANT) eq "rev"} {
  load_stage 1_floorplan
} else {
  load_stage 2_scan_replace
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 and Metal5 both run east to west, so the rails reach the TopMetal1 straps by via
# stacks. The TopMetal1 pitch puts both nets over every row region wider than about 53 um.
# The narrower rows in the upper row's wide gap get a VSS and a VDD strap by the phase of the
# straps, which centres a pair, 25.2 um apart, on the gap.
read_floorplan_vars
set gap_middle [expr {($floorplan(wide_gap_low) + $floorplan(wide_gap_high)) / 2.0}]
set strap_offset [expr {fmod($gap_middle - 12.6 - $floorplan(core_llx), 50.4)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset $strap_offset -spacing 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM brings VDD!, VDDARRAY! and VSS! out as Metal4 columns over its whole height, and the
# Metal5 straps across each macro join every column to the TopMetal1 straps above. In the core
# grid, Metal5 would run beside the rails, and the grid builder stops when it finds no strap
# across them, so Metal5 stays over the macros.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 52.92 -offset 6.46 -spacing 24.26
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt

# every macro supply pin on the grid
# A pin counts as joined when a Metal4 to Metal5 via of its own net lands on one of its shapes.
set block [ord::get_db_block]
set via_boxes [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        dict lappend via_boxes $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set unjoined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$master getWidth] [$master getHeight]] x0 y0 width height
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias 0
    if {$net ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set xlo [expr {$x0 + [$shape xMin]}]
          set xhi [expr {$x0 + [$shape xMax]}]
          switch [$inst getOrient] {
            R0 { set ylo [expr {$y0 + [$shape yMin]}]; set yhi [expr {$y0 + [$shape yMax]}] }
            MX { set ylo [expr {$y0 + $height - [$shape yMax]}]; set yhi [expr {$y0 + $height - [$shape yMin]}] }
            default { error "[$inst getName]: orientation [$inst getOrient] is not planned" }
          }
          foreach via [dict get $via_boxes [$net getName]] {
            lassign $via vxlo vylo vxhi vyhi
            if {$vxlo < $xhi && $vxhi > $xlo && $vylo < $yhi && $vyhi > $ylo} {
              incr vias
            }
          }
        }
      }
    }
    if {$vias == 0} {
      puts "[$inst getName]/[$mterm getName] is not joined to the grid"
      incr unjoined
    }
  }
}
if {$unjoined} {
  error "$unjoined macro supply pins off the grid"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/pdn_$net.rpt
}

save_stage 3_pdn
