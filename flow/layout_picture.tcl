# Picture of the routed design

# Inputs from the environment: PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal routing and cells; the supply grid and fill would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Blockages/*" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -width 1200 -area $area $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
