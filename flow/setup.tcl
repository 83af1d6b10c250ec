# Libraries, constraints and stage hand-over shared by every layout stage

set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Placement times the slow corner alone. The stages from the clock tree on set layout_corners
# to both before sourcing this file, so that hold is repaired at the fast corner too.
if {![info exists ::layout_corners]} {
  set ::layout_corners slow
}
define_corners {*}$::layout_corners
foreach corner $::layout_corners {
  read_liberty -corner $corner $::env(CELL_LIB_[string toupper $corner])
  read_liberty -corner $corner $::env(SRAM_LIB_[string toupper $corner])
}

# Tristate drivers and the bus keeper serve no net here, and clock gates come only from the RTL.
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_*}

# The revision must keep the logic of the base's frozen netlist, so its setup repair sizes
# and buffers but swaps no pins, which would also let it rebuild cones of logic.
set setup_repair_options {}
if {$::env(LAYOUT_VARIANT) eq "rev"} {
  set setup_repair_options -skip_pin_swap
}

# A flop's scan twin has the same name with an s in front: sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1.
proc scan_twin {master_name} {
  regsub {^sg13g2_df} $master_name {sg13g2_sdf} twin
  return $twin
}

proc is_plain_flop {master_name} {
  return [string match {sg13g2_df*} $master_name]
}

proc is_flop {master_name} {
  return [expr {[string match {sg13g2_df*} $master_name] || [string match {sg13g2_sdf*} $master_name]}]
}

# Every get_* command in the SDC that finds nothing is counted, and the stage stops on any.
proc read_constraints {} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_constraints {}
  foreach finder $finders {
    rename ::$finder ::sdc_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set found [::sdc_FINDER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_constraints "FINDER $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(LAYOUT_SDC)} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::sdc_$finder ::$finder
  }
  if {$status} {
    error $message
  }
  foreach miss $::unmatched_constraints {
    puts "constraint matches nothing: $miss"
  }
  if {[llength $::unmatched_constraints]} {
    error "[llength $::unmatched_constraints] constraints match nothing in $::env(LAYOUT_SDC)"
  }
}

# wire models
# Every stage estimates and extracts with the kit's own figures, which sign-off's extraction
# also takes. Resistance is each routing layer's sheet resistance at the layer's width and each
# cut's resistance, from the technology LEF. Capacitance comes from the kit's extraction rules:
# the densest pattern of each layer, a wire between the layers below and above it with
# neighbours at minimum spacing, coupling and ground together. The LEF's own capacitance
# leaves out the neighbours and came out a third below the extracted wires of this block.
# Resistance goes in kohm and capacitance in pF, a micron or a cut. LAYOUT_WIRE_MODELS=platform
# loads the platform's fitted figures instead, for comparison runs only.
proc rules_capacitance {layer_number} {
  set file [open $::extraction_rules]
  set lines [split [read $file] \n]
  close $file
  set above [expr {$layer_number + 1}]
  set below [expr {$layer_number - 1}]
  foreach pattern [list "Metal $layer_number OVER $below UNDER $above" "Metal $layer_number UNDER $above"] {
    set index [lsearch -exact $lines $pattern]
    if {$index < 0} {
      continue
    }
    if {![string match "DIST count *" [lindex $lines [expr {$index + 1}]]]} {
      error "no distance table after '$pattern' in $::extraction_rules"
    }
    lassign [lindex $lines [expr {$index + 2}]] spacing coupling ground
    return [expr {$coupling + $ground}]
  }
  error "no pattern for layer $layer_number in $::extraction_rules"
}

proc set_wire_models {} {
  if {[info exists ::env(LAYOUT_WIRE_MODELS)] && $::env(LAYOUT_WIRE_MODELS) eq "platform"} {
    source $::platform_dir/setRC.tcl
  } else {
    set tech [[ord::get_db] getTech]
    set units [$tech getDbUnitsPerMicron]
    set ::wire_models {}
    foreach layer [$tech getLayers] {
      set name [$layer getName]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 5} {
        set width [expr {double([$layer getWidth]) / $units}]
        set resistance [expr {[$layer getResistance] / $width / 1000.0}]
        set capacitance [rules_capacitance [$layer getRoutingLevel]]
        set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
        lappend ::wire_models [format {%s %.3e kohm/um %.3e pF/um} $name $resistance $capacitance]
      } elseif {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via $name -resistance [expr {[$layer getResistance] / 1000.0}]
        lappend ::wire_models [format {%s %.4f kohm a cut} $name [expr {[$layer getResistance] / 1000.0}]]
      }
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# The kit's extraction rules, which sign-off also reads
set ::extraction_rules $::env(EXTRACTION_RULES)

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
  read_constraints
  set_wire_models
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  write_verilog $::layout_dir/$name.v
}

# macro clock offset
# The 22 macro clock pins are clocked early by design (specification, Clock tree). An offset
# is the late arrival of a pin at slow less the mean late arrival of the clk registers.
set macro_offset -0.50
set macro_window 0.15

proc late_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc register_late_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc macro_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}

# Every macro clock pin must lie within window of the offset, or the stage stops.
proc check_macro_clocks {window} {
  set mean [register_late_mean]
  set outside 0
  foreach inst [macro_instances] {
    foreach name {A_CLK B_CLK} {
      set pin_offset [expr {[late_arrival [$inst getName]/$name] - $mean}]
      puts [format "macro clock %-52s %+.3f ns from the mean register arrival" [$inst getName]/$name $pin_offset]
      if {abs($pin_offset - $::macro_offset) > $window} {
        incr outside
      }
    }
  }
  if {$outside} {
    error [format "%d macro clock pins lie outside %+.2f +- %.2f ns" $outside $::macro_offset $window]
  }
  puts [format "every macro clock pin lies within %+.2f +- %.2f ns" $::macro_offset $window]
}

# Floorplan figures that later stages and the floorplan check read back
proc read_floorplan_vars {} {
  set file [open $::layout_dir/floorplan.vars]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      set ::floorplan([lindex $line 0]) [lindex $line 1]
    }
  }
  close $file
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stops a stage on an unconstrained endpoint, an illegal macro or a supply pin without its net.
proc check_layout {} {
  set block [ord::get_db_block]

  # endpoints
  # Once the tree is built, the layout tool's check also lists the input ports that drive
  # nothing (unused AXI4-Lite address and write data bits), which OpenROAD's does not. Those
  # are left out here.
  set report $::layout_dir/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set listed [split [string trim [read $file]] \n]
  close $file
  set unconstrained {}
  foreach line $listed {
    set name [string trim $line]
    if {$name eq {} || [string match Warning:* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
      }
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    puts [join $unconstrained \n]
    error "[llength $unconstrained] unconstrained endpoints, listed in $report"
  }

  # macros
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      error "$name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$name is off the manufacturing grid"
    }
    foreach other $macros {
      lassign $other other_name xlo ylo xhi yhi
      if {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo} {
        error "$name overlaps $other_name"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins without their net"
  }
  puts "checked: every endpoint constrained, [llength $macros] macros legal, every supply pin on its net"
}
