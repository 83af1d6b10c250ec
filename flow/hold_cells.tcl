# Hold delay cells of the routed block, grouped by the endpoints they serve

# One corner a session (REPORT_CORNER, fast unless given), on the extracted wires.
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "fast"}]
set layout_corners $corner
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final
read_spef $layout_dir/final.spef

set block [ord::get_db_block]

# Hold cells are the repair's own (hold<N>), the delay cells of the macro address trunks, and
# the port buffers that the repair sized into delay cells.
proc is_hold_cell {inst} {
  set name [$inst getName]
  if {[regexp {^(hold\d+|sram_trunk_delay_\d+)$} $name]} {
    return 1
  }
  return [expr {[regexp {^(input|output)\d+$} $name] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Loads behind a cell, through any further buffers and delay cells, as {kind name} pairs
proc endpoints_of {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[output_of $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend pending $load
      } elseif {[$master isBlock]} {
        lappend found [list macro [[$iterm getMTerm] getName]]
      } else {
        lappend found [list cell [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc macro_pin_kind {pin} {
  switch -regexp -- $pin {
    {^[AB]_ADDR} {return "address"}
    {^[AB]_(DIN|BM)} {return "write data"}
    {^[AB]_(MEN|WEN|REN)} {return "enables"}
    default {return "other pins"}
  }
}

proc port_group {name} {
  switch -glob -- $name {
    mac* {return "MAC input registers"}
    tx_in_* {return "pass-through input registers"}
    s_axi_* {return "AXI4-Lite input registers"}
    scan_in* {return "scan data inputs (SCD)"}
    default {return "other register D pins"}
  }
}

# group
# A cell goes to the first group, in this order, that one of its endpoints belongs to. Where
# the chain ends on a register D pin or on logic, the start of the worst hold path through the
# cell tells a port register from the others.
proc group_of {endpoints start} {
  foreach endpoint $endpoints {
    lassign $endpoint kind name
    if {$kind eq "macro"} {
      return "SRAM [macro_pin_kind $name]"
    }
  }
  foreach endpoint $endpoints {
    if {[lindex $endpoint 1] eq "SCD"} {
      return "scan data inputs (SCD)"
    }
  }
  if {[llength $endpoints] && [llength [lsearch -all -inline -not -index 0 $endpoints port]] == 0} {
    return "output ports"
  }
  if {[get_property $start is_port]} {
    return [port_group [get_full_name $start]]
  }
  return "other register D pins"
}

# Launch is the early clock at the start register, or the data time at a port. Capture is the
# late clock at the end register.
proc launch_time {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return [get_property [lindex [get_property $path points] 0] arrival]
  }
  set clock_pin [get_pins -quiet [get_property [get_property $start instance] full_name]/CLK]
  if {![llength $clock_pin]} {
    return NaN
  }
  return [get_property $clock_pin arrival_min_rise]
}

proc hold_delay {path} {
  set total 0.0
  set before 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {[is_hold_cell $inst]} {
        set total [expr {$total + $arrival - $before}]
      }
    }
    set before $arrival
  }
  return $total
}

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not $values NaN]]
  if {![llength $values]} {
    return NaN
  }
  lindex $values [expr {[llength $values] / 2}]
}

# cells and their paths
set groups {}
set seen_paths {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set output [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  set endpoints [endpoints_of $inst]
  set group [group_of $endpoints [get_property $path startpoint]]
  dict lappend groups $group [list [$inst getName] [[$inst getMaster] getName] [area_of $inst]]

  # Each worst path is counted once per group, however many of its cells it passes.
  set key [get_full_name [get_property $path endpoint]]
  if {![dict exists $seen_paths $group $key]} {
    set capture [get_property [get_property $path endpoint_clock_pin] arrival_max_rise]
    set delay [hold_delay $path]
    dict set seen_paths $group $key [list [get_property $path slack] $delay [expr {$capture - [launch_time $path]}]]
  }
}

# report
puts [format "hold cells of %s at %s" $::env(LAYOUT_VARIANT) $corner]
puts [format "%-30s %6s %10s %6s %8s %8s %8s %8s  %s" group cells "area um2" ends slack delay without skew kinds]
set total_cells 0
set total_area 0.0
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 2}]]
  set kinds {}
  foreach cell $cells {
    dict incr kinds [string map {sg13g2_ {}} [lindex $cell 1]]
  }
  set paths [dict values [dict get $seen_paths $group]]
  set slacks [lmap entry $paths {lindex $entry 0}]
  set delays [lmap entry $paths {lindex $entry 1}]
  set without [lmap entry $paths {expr {[lindex $entry 0] - [lindex $entry 1]}}]
  set skews [lmap entry $paths {lindex $entry 2}]
  puts [format "%-30s %6d %10.1f %6d %8.3f %8.3f %8.3f %8.3f  %s" $group [llength $cells] $area [llength $paths] \
    [median $slacks] [median $delays] [median $without] [median $skews] \
    [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {list $kind $count}] ", "]]
  incr total_cells [llength $cells]
  set total_area [expr {$total_area + $area}]
}
puts [format "%-30s %6d %10.1f" total $total_cells $total_area]
