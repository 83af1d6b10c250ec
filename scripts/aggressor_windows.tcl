# Switching windows and edges of the nets beside the reset tree nets, at one corner

foreach name {NETLIST CELL_LIB SRAM_LIB SDC SPEF NETS_FILE WINDOWS_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {NETLIST CELL_LIB SRAM_LIB SDC SPEF NETS_FILE} {
  if {![file readable $::env($name)]} {
    error "cannot read $name ($::env($name))"
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design hopak_sqt

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string match -nocase *inf* $value]} {
    return NaN
  }
  return $value
}

# Each net is timed at its driver. The slews are the least and largest over its pins, since
# an edge is sharpest at the driver and the aggressor's own wire slows it towards the far end.
set input [open $::env(NETS_FILE)]
set names [split [string trim [read $input]] \n]
close $input
set output [open $::env(WINDOWS_FILE) w]
puts $output [join {net driver rise_early rise_late fall_early fall_late slew_rise_min slew_fall_min slew_max} \t]
set missing 0
foreach name $names {
  # The extraction writes names with escaped dots and brackets, the netlist without them.
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    set net [get_nets -quiet [string map {\\ ""} $name]]
  }
  if {![llength $net]} {
    puts "no net $name in the netlist"
    incr missing
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {![llength $driver]} {
    puts "no driver on $name"
    incr missing
    continue
  }
  set driver [lindex $driver 0]
  set rise_slews {}
  set fall_slews {}
  set max_slews {}
  foreach pin [get_pins -of_objects $net] {
    lappend rise_slews [pin_figure $pin slew_min_rise]
    lappend fall_slews [pin_figure $pin slew_min_fall]
    lappend max_slews [pin_figure $pin slew_max]
  }
  set row [list $name [get_full_name $driver]]
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    lappend row [pin_figure $driver $property]
  }
  lappend row [tcl::mathfunc::min {*}$rise_slews] [tcl::mathfunc::min {*}$fall_slews] [tcl::mathfunc::max {*}$max_slews]
  puts $output [join $row \t]
}
close $output
if {$missing} {
  error "$missing nets were not found or have no driver"
}
