# Layout picture from a stage's DEF, drawn by OpenROAD's viewer

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# cells, macros and fences, no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true

# The viewer saves nothing offscreen unless it is given the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
