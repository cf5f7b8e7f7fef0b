# Lane receivers in a band under their lane's pins
#
# On the first full layout of the 160 MHz grade the placer drew lane 1's
# FIFO write side and pointer synchronizers 330 um west of the lane's pins,
# towards the core logic that reads them. The tree builder then gave
# lane1_clk eight levels, and the registers of its domain reached a mean
# clock arrival 0.52 ns after the capture flops, over the 0.5 ns that
# sign-off allows between the port registers and that mean. Each lane's
# receiver cells in its own clock domain (all but the FIFO's read side) are
# kept in an inclusive band 180 um wide and 40 rows deep right under the
# lane's capture band, which takes the ten rows at the core's north edge;
# other cells may share it. The detailed placer cannot legalize a band that
# overlaps another.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set half_width 90.0
set top [expr {$core_y1 - 10 * 3.78}]
set depth [expr {40 * 3.78}]

# cells of each lane's receiver not yet in a group
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_lane\[(\d)\]\.u_lane_receiver\.} $name -> lane]} continue
    if {[string first .u_fifo_read $name] >= 0 || [$inst getGroup] ne "NULL"} continue
    dict lappend members $lane $inst
}

foreach lane {0 1 2 3} {
    if {![dict exists $members $lane]} { error "lane-band: no receiver cells of lane $lane" }
    set centre [expr {$die_x0 + [dict get $plan::lane_centre $lane] * ($die_x1 - $die_x0)}]
    set west [expr {max($core_x0, $centre - $half_width)}]
    set east [expr {min($core_x1, $centre + $half_width)}]
    set region [odb::dbRegion_create $block lane${lane}_receiver]
    odb::dbBox_create $region [plan::um $west] [plan::um [expr {$top - $depth}]] [plan::um $east] [plan::um $top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region lane${lane}_receiver]
    foreach inst [dict get $members $lane] {
        $group addInst $inst
    }
    puts [format "lane-band: lane %d, %d cells in %.1f .. %.1f um, %.1f .. %.1f um" $lane \
        [llength [dict get $members $lane]] $west $east [expr {$top - $depth}] $top]
}
