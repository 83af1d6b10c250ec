# Pins by edge and interface

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc port_exists {name} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  return $name
}

# Places ports west to east (south, north) or south to north (west, east), centred on middle,
# each on the nearest track of its layer. A pin is 0.72 um long, so its centre lies 0.36 um in.
proc place_port_row {ports edge middle step} {
  if {$edge in {south north}} {
    set layer Metal4
    set pitch 0.48
  } else {
    set layer Metal3
    set pitch 0.42
  }
  set position [expr {$middle - ($step * ([llength $ports] - 1)) / 2.0}]
  foreach port $ports {
    set track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $track 0.36] }
      north { set location [list $track [expr {$::die_ury - 0.36}]] }
      west { set location [list 0.36 $track] }
      east { set location [list [expr {$::die_urx - 0.36}] $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# MAC ports, one quarter each, byte lane by byte lane so each lane's keep bit sits by its data
for {set port 0} {$port < 4} {incr port} {
  set group {}
  for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend group [port_exists mac${port}_tdata\[$bit\]]
    }
    lappend group [port_exists mac${port}_tkeep\[$lane\]]
  }
  foreach name {tlast tuser tvalid} {
    lappend group [port_exists mac${port}_$name]
  }
  place_port_row $group south [expr {$core_llx + (2 * $port + 1) * $core_width / 8.0}] 2.4
}

# scan, clock and reset between the MAC groups
# Chain i is stitched in the i-th of eight strips from the west, so its ports go to the
# nearest space between MAC groups, and clk and rst_n take the centre.
set chain_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_ports [list [port_exists scan_in\[$chain\]] [port_exists scan_out\[$chain\]]]
}
set west_space [concat {*}[lrange $chain_ports 0 2]]
set middle_space [concat [lindex $chain_ports 3] [port_exists scan_en] [port_exists clk] [port_exists rst_n] [port_exists scan_mode] [lindex $chain_ports 4]]
set east_space [concat {*}[lrange $chain_ports 5 7]]
place_port_row $west_space south [expr {$core_llx + $core_width / 4.0}] 4.8
place_port_row $middle_space south [expr {$core_llx + $core_width / 2.0}] 4.8
place_port_row $east_space south [expr {$core_llx + 3.0 * $core_width / 4.0}] 4.8

# pass-through at the upper row's height, bit i at the same height on both edges
set tx_middle [expr {$upper_row_y + $macro_height / 2.0}]
place_port_row [ports_matching tx_in_data*] west $tx_middle 1.26
place_port_row [ports_matching tx_out_data*] east $tx_middle 1.26

# AXI4-Lite west in the south band below the byte pair, write channels, clock and reset, read channels
set host_ports {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b*} {
  lappend host_ports {*}[ports_matching $pattern]
}
lappend host_ports [port_exists axi_clk] [port_exists axi_rst_n]
foreach pattern {s_axi_ar* s_axi_r*} {
  lappend host_ports {*}[ports_matching $pattern]
}
place_port_row $host_ports west [expr {($core_lly + $byte_row_y) / 2.0}] 2.52

# verdict over the upper row's wide gap
set verdict_ports [concat [ports_matching verdict_data*] [port_exists verdict_valid]]
set verdict_room [expr {$wide_gap_high - $wide_gap_low}]
set verdict_step [expr {min(2.4, floor($verdict_room / [llength $verdict_ports] / 0.48) * 0.48)}]
if {$verdict_step < 0.48} {
  error [format "the wide gap of %.1f um cannot take the %d verdict pins" $verdict_room [llength $verdict_ports]]
}
place_port_row $verdict_ports north [expr {($wide_gap_low + $wide_gap_high) / 2.0}] $verdict_step

# every port placed once
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
