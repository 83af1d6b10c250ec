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

# parasitics: the same resistance at both corners, and 1.12 / 0.88 times the capacitance at slow
proc spef_totals {path} {
  set file [open $path]
  set capacitance 0.0
  set resistance 0.0
  set capacitance_unit 1.0
  set resistance_unit 1.0
  set in_resistors 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line match number unit]} {
      set capacitance_unit [expr {$number * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT (\S+) (\S+)} $line match number unit]} {
      set resistance_unit [expr {$number * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^\*D_NET \S+ (\S+)} $line match total]} {
      set capacitance [expr {$capacitance + $total}]
    } elseif {[string match {\*RES*} $line]} {
      set in_resistors 1
    } elseif {[string match {\**} $line]} {
      set in_resistors 0
    } elseif {$in_resistors && [regexp {^\d+ \S+ \S+ (\S+)} $line match value]} {
      set resistance [expr {$resistance + $value}]
    }
  }
  close $file
  return [list [expr {$capacitance * $capacitance_unit}] [expr {$resistance * $resistance_unit}]]
}
lassign [spef_totals $views/hopak_sqt_slow.spef] slow_capacitance slow_resistance
lassign [spef_totals $views/hopak_sqt_fast.spef] fast_capacitance fast_resistance
set ratio [expr {$slow_capacitance / $fast_capacitance}]
set expected [expr {1.12 / 0.88}]
if {abs($ratio / $expected - 1.0) > 0.001} {
  puts [format "FAIL the slow SPEF has %.4f times the capacitance of the fast one, not %.4f (1.12 / 0.88)" $ratio $expected]
  incr faults
}
if {abs($slow_resistance / $fast_resistance - 1.0) > 0.001} {
  puts [format "FAIL the slow SPEF has %.4f times the resistance of the fast one, not 1" [expr {$slow_resistance / $fast_resistance}]]
  incr faults
}
puts [format "SPEF: %.1f pF at slow, %.1f pF at fast (ratio %.4f), %.3f Mohm at slow, %.3f Mohm at fast" \
  $slow_capacitance $fast_capacitance $ratio [expr {$slow_resistance / 1e6}] [expr {$fast_resistance / 1e6}]]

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
