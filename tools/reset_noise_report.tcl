# Reset nets that laypnr's noise check (RSZ-9971) names, and their couplings

# The check prints the count and the worst net alone. Each round below takes the named
# nets off the design in a trial, runs the check again and undoes the trial, so the next
# round names the next net, until the message no longer comes.
# REPORT_STAGE=9_route_global times the global-route estimates on which the route stage
# first warned, REPORT_STAGE=final the extracted wires of final.spef.
set layout_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
if {$stage eq "final"} {
  read_spef -keep_capacitive_coupling $layout_dir/final.spef
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

proc take_off {names} {
  foreach name $names {
    set net [$::block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# peel the check's list
set named {}
set first_count -1
while 1 {
  begin_trial
  take_off [lmap entry $named {lindex $entry 0}]
  with_output_to_variable text {repair_design}
  end_trial -undo
  if {![regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
      $text -> count name share]} {
    break
  }
  if {$first_count < 0} {
    set first_count $count
  }
  if {$count != $first_count - [llength $named]} {
    error "round [llength $named]: the check counts $count nets, $first_count less [llength $named] expected"
  }
  if {$name in [lmap entry $named {lindex $entry 0}]} {
    error "$name was named again after it was taken off"
  }
  lappend named [list $name $share]
}
if {$first_count < 0} {
  error "the check named no net on $stage"
}
if {[llength $named] != $first_count} {
  error "the check counted $first_count nets and named [llength $named]"
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage: the check counts $first_count nets"
foreach entry $named {
  lassign $entry name share
  set net [$block findNet $name]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  puts $report [format "named %-32s %.2f driver %s loads %d" $name $share $driver $loads]
}
close $report

# couplings of the named nets on extracted wires
if {$stage eq "final"} {
  foreach entry $named {
    report_net_couplings -digits 3 [lindex $entry 0]
  }
}
