# Tie cells by the pins they hold, and the scan enable and reset trees by level

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(REPORT_STAGE)
set block [ord::get_db_block]

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[\d+\]$} $pin {} bus
    return "macro $bus"
  }
  return "[regsub {_\d+$} [[$inst getMaster] getName] {}] $pin"
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# tie cells
# Spare ties and the constant cells of the ID revision field are counted apart.
set kinds [dict create]
set loads_per_tie [dict create]
set spans [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set group spare
  } elseif {[string match *u_bit.u_* $name]} {
    set group revision
  } else {
    set group logic
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  dict incr loads_per_tie "$group $master [llength $loads]"
  if {$group eq "logic"} {
    dict lappend spans $master [net_span $net]
    foreach iterm $loads {
      dict incr kinds "$master [pin_kind $iterm]"
    }
  }
}
puts "tie cells by group, master and loads:"
foreach key [lsort [dict keys $loads_per_tie]] {
  puts [format "  %-40s %6d" $key [dict get $loads_per_tie $key]]
}
puts "pins held by logic tie cells, by kind:"
foreach key [lsort [dict keys $kinds]] {
  puts [format "  %-40s %6d" $key [dict get $kinds $key]]
}
foreach {master values} $spans {
  set values [lsort -real $values]
  puts [format "%s nets: %d, half-perimeter median %.1f um, largest %.1f um" $master [llength $values] \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# scan enable and reset trees
foreach prefix {scan_en_tree core_reset_tree host_reset_tree} {
  set levels [dict create]
  foreach inst [find_insts ${prefix}_*] {
    regexp "^${prefix}_(\\d+)_" [$inst getName] -> level
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    dict lappend levels $level [list [[$inst getMaster] getName] $fanout [net_span $net]]
  }
  foreach level [lsort -integer [dict keys $levels]] {
    set entries [dict get $levels $level]
    set masters [dict create]
    foreach entry $entries {
      dict incr masters [lindex $entry 0]
    }
    set fanouts [lmap entry $entries {lindex $entry 1}]
    set spans [lmap entry $entries {lindex $entry 2}]
    puts [format "%s level %s: %d drivers (%s), loads %d to %d (mean %.1f), span up to %.0f um" $prefix $level \
      [llength $entries] [join [lmap {key value} $masters {string cat $key " " $value}] ", "] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] [tcl::mathfunc::max {*}$spans]]
  }
}

# slew on the tree nets at slow
# The functional constraints hold scan_en at 0, which leaves its tree without a slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach prefix {scan_en_tree core_reset_tree host_reset_tree} {
  set worst_slew 0.0
  set worst_load 0.0
  foreach inst [find_insts ${prefix}_*] {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
      }
    }
  }
  puts [format "%s: largest slew at slow %.3f ns" $prefix $worst_slew]
}
