# Keep-out, pins and the floorplan record

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The flow's first timing repair resizes cells after the outline was made.
# Size the outline again from the area now, so the floorplan holds the
# target utilization, and lay its tracks anew. A kept die stays as it is.
lassign [plan::areas] cell_area macro_area
lassign [plan::core] x0 y0 x1 y1
set utilization [expr {($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
if {![info exists ::env(KEEP_DIE_AREA)] && abs($utilization - $plan::utilization) > 0.002} {
    lassign [plan::outline $cell_area $macro_area] die core
    puts [format "floorplan: utilization %.4f after repair, outline sized again" $utilization]
    initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)
    set channel [open $::env(REPORTS_DIR)/2_outline.txt a]
    puts $channel [format "%-30s %.0f" "cell area after repair, um2" $cell_area]
    puts $channel [format "%-30s %.2f x %.2f" "die sized again, um" [lindex $die 2] [lindex $die 3]]
    close $channel
}

# Block the TSV field for cells and for signals on Metal1 to Metal5; only
# TopMetal1 and TopMetal2 straps cross it.
lassign [plan::keepout] x0 y0 x1 y1
set keepout [list [plan::um $x0] [plan::um $y0] [plan::um $x1] [plan::um $y1]]

# Keep cells one routing cell (7.2 um) clear of the keep-out as well. A pin
# in a routing cell that the obstruction mostly covers has no capacity to
# leave it by, and global routing ends in overflow there.
set clear 8.0
odb::dbBlockage_create $block [plan::um [expr {$x0 - $clear}]] [plan::um [expr {$y0 - $clear}]] \
    [plan::um [expr {$x1 + $clear}]] [plan::um $y1]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]

# pins
source [file join [file dirname [info script]] pins.tcl]

# record utilization at the floorplan
lassign [plan::areas] cell_area macro_area
lassign [plan::core] cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set channel [open $::env(REPORTS_DIR)/2_outline.txt a]
foreach {name value} [list \
    "cell area at floorplan, um2" [format %.0f $cell_area] \
    "utilization at floorplan" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
    "keep-out, um" [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]] {
    puts $channel [format "%-30s %s" $name $value]
    puts [format "floorplan: %-30s %s" $name $value]
}
close $channel

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
