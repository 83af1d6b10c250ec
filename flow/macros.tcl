# Macro rows and the byte pair

set macro_gap 40.0
set macro_halo 20.0
set channel_height 180.0

proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# rows, from the north strip down
set upper_row_y [on_grid [expr {$strip_bottom - $macro_height}] $core_lly $row_height]
set lower_row_y [on_grid [expr {$upper_row_y - $channel_height - $macro_height}] $core_lly $row_height]
set byte_row_y [on_grid [expr {$lower_row_y - $macro_gap - $macro_height}] $core_lly $row_height]

# macros by name
proc macros_named {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set loop_macros [concat [macros_named $srams *u_classify.u_ram_seq.*] \
                        [macros_named $srams *u_classify.u_ram_flags.*] \
                        [macros_named $srams *u_classify.g_window*]]
set counter_macros {}
foreach inst [macros_named $srams *u_classify.*] {
  if {$inst ni $loop_macros} {
    lappend counter_macros $inst
  }
}
set byte_macros [macros_named $srams *u_bytes.*]
set state_macros [concat $loop_macros $counter_macros]
if {[llength $state_macros] + [llength $byte_macros] != [llength $srams]} {
  error "macros outside the classify and byte pipelines: [llength $srams] found"
}

# pass-through columns
# Each end of the upper row leaves a column for one 256-bit pass-through stage at 65% density.
# The flops count at their smallest drive, as synthesis maps them, because the revision reads
# a placed netlist in which repair has upsized them, and its column must stay the base's.
set pass_area 0.0
foreach inst [find_insts *u_pass_through.west_stage*] {
  set twin [$db findMaster [regsub {_[0-9]+$} [scan_twin [[$inst getMaster] getName]] _1]]
  set pass_area [expr {$pass_area + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
}
set pass_column [expr {$macro_halo + ceil($pass_area / (0.65 * $macro_height) / $site_width) * $site_width}]

# pin edge of the SRAM
# Every signal pin of the kit's SRAM sits on the bottom edge of its LEF outline, so R0 faces
# the pins south and MX north. The check guards that choice against another view.
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] != 0} {
        error "$::env(SRAM_MACRO) pin [$mterm getName] is off the bottom edge"
      }
    }
  }
}

# upper row: five macros, R0, pins facing south
# The gap between the second and third macro takes what the row leaves, and carries the
# verdict bus to the north pins.
set upper_count 5
set lower_count [expr {[llength $state_macros] - $upper_count}]
set wide_gap [expr {$core_width - 2 * $pass_column - $upper_count * $macro_width - ($upper_count - 2) * $macro_gap}]
if {$wide_gap < $macro_gap} {
  error [format "upper row does not fit: %.1f um left for its wide gap" $wide_gap]
}
set slots {}
set x [expr {$core_llx + $pass_column}]
for {set i 0} {$i < $upper_count} {incr i} {
  set x [on_grid $x $core_llx $site_width]
  lappend slots [list $x $upper_row_y R0 $upper_row_y]
  if {$i == 1} {
    set wide_gap_low [expr {$x + $macro_width}]
    set x [expr {$x + $macro_width + $wide_gap}]
    set wide_gap_high [on_grid $x $core_llx $site_width]
  } else {
    set x [expr {$x + $macro_width + $macro_gap}]
  }
}

# lower row: MX, pins facing north
# Two macros stand flush with the west edge and the rest with the east edge, so the slot
# between them, at the centre, carries the op bus from the arbiters into the channel.
set lower_pin_edge [expr {$lower_row_y + $macro_height}]
for {set i 0} {$i < $lower_count} {incr i} {
  if {$i < 2} {
    set x [expr {$core_llx + $i * ($macro_width + $macro_gap)}]
  } else {
    set x [expr {$core_urx - ($lower_count - $i) * $macro_width - ($lower_count - 1 - $i) * $macro_gap}]
  }
  lappend slots [list [on_grid $x $core_llx $site_width] $lower_row_y MX $lower_pin_edge]
}

# The loop's own words (SEQ, FLAGS, WIN) take the slots whose pin edges lie nearest the
# channel centre, and the counters the rest.
set channel_x [expr {($core_llx + $core_urx) / 2.0}]
set channel_y [expr {($lower_pin_edge + $upper_row_y) / 2.0}]
set ranked {}
foreach slot $slots {
  lassign $slot x y orientation pin_edge
  set distance [expr {hypot($x + $macro_width / 2.0 - $channel_x, $pin_edge - $channel_y)}]
  lappend ranked [list $distance {*}$slot]
}
set ranked [lsort -real -index 0 $ranked]

set placements {}
foreach inst $state_macros slot $ranked {
  lassign $slot distance x y orientation
  lappend placements [list $inst $x $y $orientation]
}

# byte pair under the lower row's west half, R0, pins facing its pipeline in the south band
foreach inst $byte_macros i {0 1} {
  set x [on_grid [expr {$core_llx + $i * ($macro_width + $macro_gap)}] $core_llx $site_width]
  lappend placements [list $inst $x $byte_row_y R0]
}

foreach placement $placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-48s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

# The 40 um gaps lose their rows to the halos. The wide gap keeps its own for the
# pass-through repeaters, and any sliver under 20 um is dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
