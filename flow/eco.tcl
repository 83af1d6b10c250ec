# ECO on a routed database: a patch script's edits, then placement, repair and routing of
# what it touched alone
#
# A patch is written against register and clock-gate pins, whose names survive synthesis and
# layout, and either adds cells (new_cell, patch_pin) or joins spare cells of the pool
# (take_spare, join_spare). With ECO_METAL_ONLY set to 1, every cell stays where it is and
# the stage stops if one is added, moved or resized, so only the metal layers change.

set layout_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO_START)
read_constraints
set_wire_models

set block [ord::get_db_block]
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}

# placement before the change, to show afterwards that no old cell moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A metal-only change keeps every cell, fill cells included, where it is.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
if {!$metal_only} {
  remove_fillers
}

# Registers are found by their RTL names, to which synthesis appends the flop kind after
# a $, and clock gates by their instance names.
set by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first \$ $name]
  if {$dollar > 0} {
    dict lappend by_name [string range $name 0 [expr {$dollar - 1}]] $inst
  } else {
    dict lappend by_name $name $inst
  }
}

proc register_inst {name} {
  global by_name
  if {![dict exists $by_name $name] || [llength [dict get $by_name $name]] != 1} {
    error "no single instance for $name"
  }
  return [lindex [dict get $by_name $name] 0]
}

proc register_q {name} {
  set net [[[register_inst $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register $name has no output net"
  }
  return $net
}

# A new cell starts at the place of the cell that it serves, and detailed placement then
# moves it to the nearest free site.
set new_insts {}
set eco_count 0

proc new_cell {master inputs near} {
  global block masters new_insts eco_count
  incr eco_count
  set inst [odb::dbInst_create $block [dict get $masters $master] eco_cell_$eco_count]
  set output [odb::dbNet_create $block eco_net_$eco_count]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $inputs $pin]} {
      $iterm connect [dict get $inputs $pin]
    } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $output
    }
  }
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $output
}

# Puts a new cell in front of a register or clock-gate input. The pin's old net becomes
# the input named by old_input.
proc patch_pin {inst pin master old_input inputs} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  set output [new_cell $master [dict merge $inputs [list $old_input $old]] $inst]
  $iterm disconnect
  $iterm connect $output
}

# spare cells
# A patch takes a spare of a kind, the free one nearest a cell, and joins it: each named
# input leaves its tie net for the net given, and the output, which the pool leaves open,
# drives a new net that move_pin hands to a register or clock-gate pin.
set taken_spares {}
set changed_nets {}

proc take_spare {master near} {
  global block taken_spares
  set near_box [$near getBBox]
  set best {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]
        || [lsearch -exact $taken_spares $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$near_box xMin]) + abs([$box yMin] - [$near_box yMin])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "no free spare $master"
  }
  lassign $best distance inst
  lappend taken_spares $inst

  # The pool keeps its gates from repair, and the database refuses to rewire a kept cell.
  $inst setDoNotTouch 0
  puts [format "ECO: spare %s taken, %.1f um from %s" [$inst getName] [microns $distance] [$near getName]]
  return $inst
}

proc join_spare {inst inputs} {
  global block eco_count changed_nets
  incr eco_count
  set output [odb::dbNet_create $block eco_net_$eco_count]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $inputs $pin]} {
      set tie [$iterm getNet]
      lappend changed_nets $tie [dict get $inputs $pin]
      set kept [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
      if {$kept} {
        $tie setDoNotTouch 0
      }
      $iterm disconnect
      if {$kept} {
        $tie setDoNotTouch 1
      }
      $iterm connect [dict get $inputs $pin]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
      lappend changed_nets $output
    }
  }
  return $output
}

proc move_pin {inst pin net} {
  global changed_nets
  set iterm [$inst findITerm $pin]
  lappend changed_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# A connection list joins pins by name, one row each: instance, pin, and either the output pin
# of the start layout whose net the pin joins, or =name for a new net gating_name that one
# listed output drives. Every net is looked up before the first pin moves, so a row never
# depends on the order of the others.
proc join_listed {path} {
  global block changed_nets taken_spares
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      error "$path: a row needs an instance, a pin and a connection: $line"
    }
    lappend rows $line
  }
  close $file

  set targets [dict create]
  set drivers [dict create]
  foreach row $rows {
    lassign $row name pin connection
    if {![dict exists $insts $name]} {
      error "$path: no instance $name"
    }
    set iterm [[dict get $insts $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$path: $name has no pin $pin"
    }
    if {[string index $connection 0] eq "="} {
      set net_name gating_[string range $connection 1 end]
      if {![dict exists $targets $connection]} {
        if {[$block findNet $net_name] ne "NULL"} {
          error "$path: net $net_name already exists"
        }
        dict set targets $connection [odb::dbNet_create $block $net_name]
      }
      if {[$iterm isOutputSignal]} {
        dict incr drivers $connection
      }
    } else {
      set driver_name [string range $connection 0 [expr {[string last / $connection] - 1}]]
      set driver_pin [string range $connection [expr {[string last / $connection] + 1}] end]
      if {![dict exists $insts $driver_name]} {
        error "$path: no driver instance $driver_name"
      }
      set driver [[dict get $insts $driver_name] findITerm $driver_pin]
      if {$driver eq "NULL" || ![$driver isOutputSignal] || [$driver getNet] eq "NULL"} {
        error "$path: $connection is no output on a net"
      }
      dict set targets $connection [$driver getNet]
    }
  }
  dict for {connection net} $targets {
    if {[string index $connection 0] eq "=" && [dict get [dict merge [list $connection 0] $drivers] $connection] != 1} {
      error "$path: [$net getName] needs exactly one listed driver"
    }
  }

  foreach row $rows {
    lassign $row name pin connection
    set inst [dict get $insts $name]
    if {[string match spare_* $name] && [lsearch -exact $taken_spares $inst] < 0} {
      # The pool keeps its gates from repair, and the database refuses to rewire a kept cell.
      $inst setDoNotTouch 0
      lappend taken_spares $inst
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [dict get $targets $connection]
    if {$old ne "NULL"} {
      if {$old eq $net} {
        continue
      }
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
      lappend changed_nets $old
    }
    $iterm connect $net
    lappend changed_nets $net
  }
  puts "ECO: [llength $rows] pins of $path joined, [llength $taken_spares] spares taken"
}

# the change itself
# The patch is a Tcl file of the release that needs it, named by ECO_PATCH. It edits the
# database with the procedures above and below, and nothing else.
if {![info exists ::env(ECO_PATCH)] || $::env(ECO_PATCH) eq ""} {
  error "ECO_PATCH names no patch script"
}
source $::env(ECO_PATCH)

puts "ECO: [llength $new_insts] cells added, [llength $taken_spares] spares joined"
global_connect

if {$metal_only && [llength $new_insts]} {
  error "a metal-only ECO adds no cells, and this patch added [llength $new_insts]"
}

# placement
# Every old cell is locked while detailed placement finds sites for the new ones.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {!$metal_only} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# Repair works on the change alone. The old cells and every net that the patch did not touch
# are kept as they are, so repair can only add buffers and delay cells on the patch's nets.
set kept [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set kept [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set patch_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net $changed_nets {
  dict set patch_nets [$net getName] 1
}
set kept_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
    dict set kept_nets [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
puts "ECO: repair may change [dict size $patch_nets] nets of the patch"

proc lock_old_cells {} {
  global block kept
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_old_cells {} {
  global block statuses
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}

# Nets of every new cell and every net that the patch changed lose their wires, and the
# router lays them again.
proc reroute_changed {} {
  global block before changed_nets
  set touched [dict create]
  foreach net $changed_nets {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $touched]
}

# timing repair on placement estimates, which adds cells and so has no place in a metal-only change
if {!$metal_only} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.1
  lock_old_cells
  detailed_placement
  release_old_cells
}

# route
source $::env(ROUTER_PROCS)

# The change's signal nets are routed on Metal4 and Metal5 where they can, so that their long
# legs pass above the logic's own wiring on Metal2 and Metal3 and add little coupling to it.
# The pool's tie nets only lose loads, and keep their layers.
set upper_nets {}
foreach net [lsort -unique $changed_nets] {
  if {![$net isSpecial] && ![string match spare_*_low_* [$net getName]] && ![string match spare_*_high [$net getName]]
      && [$net getSigType] eq "SIGNAL"} {
    lappend upper_nets [$net getName]
  }
}
# On those layers they also keep twice the spacing from their neighbours.
if {$metal_only && [llength $upper_nets]} {
  route_nets_on_layers $upper_nets Metal4-Metal5
  create_ndr -name eco_spacing -spacing {Metal4:Metal5 *2}
  foreach name $upper_nets {
    assign_ndr -ndr eco_spacing -net $name
  }
}
set_thread_count $::env(ROUTE_THREADS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Old nets on the block's pins are routed first and give way last, so that no pin's
# antenna figures in the abstract move.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend port_nets [$net getName]
  }
}
set port_nets [lsort -unique $port_nets]
global_route -start_incremental
set rerouted [reroute_changed]
global_route -end_incremental -congestion_report_file $layout_dir/9_route_congestion.rpt
detailed_route_holding $port_nets -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 0 \
  -output_drc $layout_dir/9_route_drc.rpt -verbose 1

# hold on extracted wires, as the route stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $layout_dir/9_route_eco.spef
read_spef $layout_dir/9_route_eco.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
set count_before [llength [$block getInsts]]
global_route -start_incremental
if {!$metal_only} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05
}
if {[llength [$block getInsts]] != $count_before} {
  lock_old_cells
  detailed_placement
  release_old_cells
  set rerouted [lsort -unique [concat $rerouted [reroute_changed]]]
  global_route -end_incremental -congestion_report_file $layout_dir/9_route_congestion.rpt
  detailed_route_holding $port_nets -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed 0 \
    -output_drc $layout_dir/9_route_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}
check_antennas -report_file $layout_dir/9_route_antenna.rpt

# The old cells and nets get back their own don't-touch marks.
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
    $inst setDoNotTouch [dict get $kept [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[dict exists $kept_nets [$net getName]]} {
    $net setDoNotTouch [dict get $kept_nets [$net getName]]
  }
}

# record: what was added, and proof that no old cell moved, changed or went
set added 0
set changed {}
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set found $name 1
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
set removed {}
dict for {name state} $before {
  if {![dict exists $found $name] && ![string match sg13g2_fill_* [lindex $state 0]]} {
    lappend removed $name
  }
}
puts "ECO: $added cells added ([llength $new_insts] of the patch, [expr {$added - [llength $new_insts]}] from repair),\
  [llength $removed] removed, [llength $changed] moved or resized, [llength $rerouted] nets routed again"
if {[llength $removed] || [llength $changed]} {
  error "old cells removed ([join $removed {, }]) or moved or resized ([join $changed {, }])"
}
if {$metal_only && $added} {
  error "a metal-only ECO adds no cells, and $added were added"
}

# Plain fill only: the kit's decap cells break rule M1.b beside some cells.
if {!$metal_only} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
global_connect
check_placement -verbose
check_layout

save_stage 9_route
