# Setup or hold slack of every gated SRAM write enable and of the carry flop, at one corner,
# on a routed DEF with sign-off's parasitics

foreach name {SLACK_DEF SLACK_SPEF SLACK_CORNER SLACK_LIST SLACK_OUT CELL_LIB SRAM_LIB TECH_LEF CELL_LEF SRAM_LEF
              LAYOUT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SLACK_DEF)
# The port budgets count from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

# the endpoints: every pin that the list moves onto a new enable, and every input of a spare flop
set file [open $::env(SLACK_LIST)]
set endpoints {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+=(\S+)$} $line -> inst pin net]} {
    if {$pin ni {X Y} && ([string match *_write_enable $net] || [string match *sdfrbpq* $inst])} {
      lappend endpoints [list $inst/$pin $net]
    }
  }
}
close $file
if {![llength $endpoints]} {
  error "no enable pin in $::env(SLACK_LIST)"
}

set delay [expr {$::env(SLACK_CORNER) eq "slow" ? "max" : "min"}]
set out [open $::env(SLACK_OUT).partial w]
puts $out "pin\tnet\t${delay}_slack_ns\tstartpoint"
# A gate that drives a buffer of the macro's own branch is timed at the macro pins behind it.
proc macro_pins_behind {pin} {
  set found {}
  set cell [get_cells -of_objects $pin]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {$master eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        lappend found $load
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set found [concat $found [macro_pins_behind $load]]
      }
    }
  }
  return $found
}

set pins {}
foreach endpoint $endpoints {
  lassign $endpoint pin net
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {![llength $found]} {
    error "no pin $pin in the design"
  }
  if {[get_property [get_cells -of_objects $found] ref_name] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"
      || [string match *sdfrbpq* $pin]} {
    lappend pins [list $found $net]
    continue
  }
  set behind [macro_pins_behind $found]
  if {![llength $behind]} {
    error "no macro enable behind $pin"
  }
  foreach macro_pin $behind {
    lappend pins [list $macro_pin $net]
  }
}

foreach endpoint $pins {
  lassign $endpoint found net
  set pin [get_full_name $found]
  set paths [find_timing_paths -to $found -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path ends at $pin"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts $out "$pin\t$net\t[format %.3f $slack]\t$start"
}
close $out
file rename -force $::env(SLACK_OUT).partial $::env(SLACK_OUT)
puts "wrote $::env(SLACK_OUT)"
