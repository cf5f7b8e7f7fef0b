# Picture of an ECO on the routed design

# Inputs from the environment: PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG, and
# PICTURE_PREFIX, the prefix of the change's new nets (eco_w5_ by default),
# and PICTURE_AREA, the area shown in um.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set prefix eco_w5_
if {[info exists ::env(PICTURE_PREFIX)]} { set prefix $::env(PICTURE_PREFIX) }

# cells and the change's nets only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/Metal5" visible false

# highlight the spares that the change uses and its new nets
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${prefix}* [$net getName]]} {
            lappend spares $inst
            break
        }
    }
}

foreach inst $spares {
    gui::highlight_inst [$inst getName] 0
}
foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} { gui::highlight_net [$net getName] 1 }
}
puts "picture: [llength $spares] spares highlighted"

# the north lane bands, where the W5 change lies, or PICTURE_AREA
set area {400 950 2150 1400}
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
save_image -width 1600 -area $area $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
