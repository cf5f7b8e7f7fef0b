# Picture of the placed design

# Inputs from the environment: PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the keep-out's blockages; no power straps, which
# would hide the placement
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -width 1000 -area $area $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
