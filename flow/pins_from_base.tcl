# Pins of the revised outline, copied from the base's DEF

# South, east and west pins keep their shapes exactly. North pins keep their x and move
# down with the north edge, so each keeps its distance from the die's top.
set file [open $::env(BASE_DEF)]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text match def_units] || $def_units != [$block getDbUnitsPerMicron]} {
  error "$::env(BASE_DEF) is not in [$block getDbUnitsPerMicron] units a micron"
}
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text match base_die_llx base_die_lly base_die_urx base_die_ury
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text match pin_text]} {
  error "no PINS in $::env(BASE_DEF)"
}

set tech [$db getTech]
set lowered [expr {$base_die_ury - [dbu $die_ury]}]
set strip_low [dbu $strip_bottom]
set copied [dict create south 0 east 0 west 0 north 0]
foreach statement [split $pin_text ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-" || "SPECIAL" in $words} {
    continue
  }
  set name [lindex $words 1]
  set at [lsearch -exact $words LAYER]
  lassign [lrange $words [expr {$at + 1}] [expr {$at + 10}]] layer_name open x_low y_low close open x_high y_high
  set at [lsearch -regexp $words {^(FIXED|PLACED)$}]
  lassign [lrange $words [expr {$at + 2}] [expr {$at + 5}]] x y close orientation
  if {[lsearch -exact $words LAYER] < 0 || $at < 0 || $orientation ne "N"} {
    error "$name: no single placed shape in $::env(BASE_DEF)"
  }

  # edge nearest the pin in the base
  set distances [dict create south [expr {$y - $base_die_lly}] north [expr {$base_die_ury - $y}] \
                             west [expr {$x - $base_die_llx}] east [expr {$base_die_urx - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge eq "north"} {
    set y [expr {$y - $lowered}]
  } elseif {$y + $y_high > $strip_low} {
    error "$name ($edge) reaches into the north strip"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name of $::env(BASE_DEF) is no port of the netlist"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x_low}] [expr {$y + $y_low}] \
    [expr {$x + $x_high}] [expr {$y + $y_high}]
  $pin setPlacementStatus FIRM
  dict incr copied $edge
}
puts "pins copied from the base: [join [lmap {edge count} $copied {list $edge $count}] {, }]"

# every port placed once
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without exactly one pin: $unplaced"
}
