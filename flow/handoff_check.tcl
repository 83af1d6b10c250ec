# Hand-off views opened afresh and held to the routed DEF

set views $::env(HANDOFF_DIR)
read_lef $::env(TECH_LEF)
read_lef $views/hopak_sqt.lef

# ports of the routed DEF, with their directions
set file [open $::env(LAYOUT_DIR)/final.def]
set text [read $file]
close $file
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text match pin_text
set def_ports [dict create]
foreach statement [split $pin_text ";"] {
  if {[regexp {^\s*- (\S+) .*?\+ DIRECTION (\S+)} $statement match name direction]} {
    dict set def_ports $name [string tolower $direction]
  }
}
set signal_ports {}
foreach name [lsort -dictionary [dict keys $def_ports]] {
  if {$name ni {VDD VSS}} {
    lappend signal_ports $name
  }
}
set faults 0

# abstract: the same pins with the same directions
set master [[ord::get_db] findMaster hopak_sqt]
if {$master eq "NULL"} {
  error "$views/hopak_sqt.lef holds no macro hopak_sqt"
}
set lef_ports [dict create]
foreach mterm [$master getMTerms] {
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach name [lsort -dictionary [concat [dict keys $def_ports] [dict keys $lef_ports]]] {
  if {![dict exists $lef_ports $name] || ![dict exists $def_ports $name]} {
    puts "FAIL $name is in only one of the LEF and the DEF"
    incr faults
  } elseif {[dict get $lef_ports $name] ne [dict get $def_ports $name]} {
    puts "FAIL $name is [dict get $lef_ports $name] in the LEF and [dict get $def_ports $name] in the DEF"
    incr faults
  }
}
puts "LEF: [dict size $lef_ports] pins against [dict size $def_ports] in the DEF"

# each timing model parses and names every signal port
foreach corner {slow fast} {
  read_liberty $views/hopak_sqt_$corner.lib
  set cell [get_lib_cells -quiet hopak_sqt_$corner/hopak_sqt]
  if {[llength $cell] != 1} {
    puts "FAIL hopak_sqt_$corner.lib has no cell hopak_sqt"
    incr faults
    continue
  }
  set model_ports [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set model_ports [get_name $pin] 1
  }
  set missing {}
  foreach name $signal_ports {
    if {![dict exists $model_ports $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL hopak_sqt_$corner.lib lacks [llength $missing] ports, such as [lindex $missing 0]"
    incr faults
  }
  puts "Liberty $corner: [dict size $model_ports] pins, [expr {[llength $signal_ports] - [llength $missing]}] of [llength $signal_ports] signal ports"
}

# pin file: one row a signal port
set file [open $views/hopak_sqt_pins.csv]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set listed [lsort -dictionary [lmap row $rows {lindex [split $row ,] 0}]]
if {$listed ne $signal_ports} {
  puts "FAIL the pin file lists [llength $listed] pins, not the DEF's [llength $signal_ports] signal ports"
  incr faults
}
puts "pin file: [llength $listed] rows"

if {$faults} {
  error "$faults faults in the hand-off views of $::env(LAYOUT_DIR)"
}
puts "hand-off views of $::env(LAYOUT_DIR) checked"
