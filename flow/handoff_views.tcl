# Constraints of one mode, and with the functional mode the abstract and the pin file

set layout_corners slow
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final

set mode $::env(HANDOFF_MODE)
write_sdc $::env(HANDOFF_DIR)/hopak_sqt_$mode.sdc
if {$mode eq "func"} {
  write_abstract_lef $::env(HANDOFF_DIR)/hopak_sqt.lef

  # signal pins, each at the centre of its shape, with the edge it lies on
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set file [open $::env(HANDOFF_DIR)/hopak_sqt_pins.csv w]
  puts $file "pin,direction,layer,x,y,edge"
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                                   west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        puts $file [format "%s,%s,%s,%.3f,%.3f,%s" $name [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [microns $x] [microns $y] $edge]
      }
    }
  }
  close $file
}
