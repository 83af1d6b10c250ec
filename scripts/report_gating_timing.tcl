# Routed timing of the nets and macro enables that the write gating touches, at one corner

package require json

foreach name {GATING_DEF GATING_SPEF GATING_CORNER GATING_PINS GATING_OUT CELL_LIB SRAM_LIB
              TECH_LEF CELL_LEF SRAM_LEF LAYOUT_SDC EXTRACTION_RULES PLATFORM_DIR FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# design and parasitics
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(GATING_DEF)
# The port budgets count from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(GATING_SPEF)
set_propagated_clock [all_clocks]

# The wire figures are the flow's own, so its two procedures are taken from setup.tcl as they are.
set file [open $::env(FLOW_DIR)/setup.tcl]
set text [read $file]
close $file
set chunk {}
set taken 0
foreach line [split $text \n] {
  if {$chunk eq {} && ![regexp {^proc (rules_capacitance|set_wire_models) } $line]} {
    continue
  }
  append chunk $line \n
  if {[info complete $chunk]} {
    eval $chunk
    set chunk {}
    incr taken
  }
}
if {$taken != 2} {
  error "found $taken of the two wire procedures in $::env(FLOW_DIR)/setup.tcl"
}
set ::extraction_rules $::env(EXTRACTION_RULES)
set ::platform_dir $::env(PLATFORM_DIR)
set_wire_models

report_worst_slack -max
report_worst_slack -min

# The table is written under a temporary name and renamed once complete, so a failed run leaves none.
set out [open $::env(GATING_OUT).partial w]
puts $out "generator\tscripts/report_gating_timing.tcl"
puts $out "corner\t$::env(GATING_CORNER)"
puts $out "period\t[get_property [get_clocks clk] period]"
foreach line $::wire_models {
  if {[regexp {^(Metal\d) (\S+) kohm/um (\S+) pF/um$} $line -> layer resistance capacitance]} {
    puts $out "wire\t$layer\t$resistance\t$capacitance"
  }
}

set scratch [file rootname $::env(GATING_OUT)].work
file mkdir $scratch

proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what: no number ($value)"
  }
  return $value
}

proc net_capacitance {pin} {
  global scratch
  set net [get_nets -of_objects [get_pins $pin]]
  report_net -digits 6 [get_full_name $net] > $scratch/net.rpt
  set file [open $scratch/net.rpt]
  set text [read $file]
  close $file
  if {![regexp {Total capacitance: ([0-9.e-]+)(?:-([0-9.e-]+))?} $text -> low high]} {
    error "$pin: no total capacitance in report_net"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc check_of {pin side} {
  global scratch
  report_checks -to [get_pins $pin] -path_delay $side -format json > $scratch/check.json
  set file [open $scratch/check.json]
  set text [read $file]
  close $file
  set checks [dict get [json::json2dict $text] checks]
  if {[llength $checks] != 1} {
    error "$pin: [llength $checks] $side checks"
  }
  set check [lindex $checks 0]
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]
  return [list [number [dict get $check required_time] "$pin required"] \
              [number [dict get $check data_arrival_time] "$pin arrival"] \
              [number [dict get $check slack] "$pin slack"] $crpr]
}

# pins
set file [open $::env(GATING_PINS)]
set pin_lines [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {^#}]
close $file
if {[llength $pin_lines] == 0} {
  error "$::env(GATING_PINS) lists no pins"
}
foreach line $pin_lines {
  lassign $line kind name
  if {[llength [get_pins -quiet $name]] != 1} {
    error "no pin $name"
  }
  set pin [get_pins $name]
  # Rise and fall stay apart, since a clock pin counts its rising edge alone.
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [number [get_property $pin $property] "$name $property"]
  }
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]
  puts $out [join [concat [list pin $name $kind] $values [list $slack_max $slack_min]] \t]
  if {$kind eq "driver"} {
    puts $out [join [list cap $name [net_capacitance $name]] \t]
  }
  if {$kind eq "endpoint"} {
    foreach side {max min} {
      puts $out [join [concat [list check $name $side] [check_of $name $side]] \t]
    }
  }
}
close $out
file rename -force $::env(GATING_OUT).partial $::env(GATING_OUT)
file delete -force $scratch
puts "gating timing: [llength $pin_lines] pins written to $::env(GATING_OUT)"
