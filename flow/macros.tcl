# Macro placement

source [file join [file dirname [info script]] plan.tcl]

lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double([plan::dbu])}]
set bank_width [plan::master_width RM_IHPSG13_2P_256x32_c2_bm_bist]
set row_width [plan::master_width RM_IHPSG13_1P_256x64_c2_bm_bist]
set stack [plan::stack]

# Put an instance with its lower left corner at x y (microns) and fix it.
proc put {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [plan::um $x] [plan::um $y]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-3s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# Columns inset from the west and east core edges, on the site grid.
set west_x [expr {$core_x0 + ceil($plan::column_inset / $site_width) * $site_width}]
set east_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $plan::column_inset - $bank_width) / $site_width) * $site_width}]

# Each lane's pair: window 0 below with its pins turned up (MX), window 1
# above with its pins down (R0), across the pair channel.
set banks [plan::banks]
if {[dict size $banks] != 4} {
    error "macros: found banks of [dict size $banks] lanes, not 4"
}
dict for {position lane} $plan::pair_lane {
    lassign [split $position _] side level
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    put [dict get $banks $lane 0] $x [expr {$core_y0 + [dict get $stack ${level}_mx]}] MX
    put [dict get $banks $lane 1] $x [expr {$core_y0 + [dict get $stack ${level}_r0]}] R0
}

# Keep logic out of the gap between the pairs of each column during global
# placement: it is a routing corridor, and cells that fall into it sit far
# from both pairs and from the centre. Detailed placement may still use it.
set gap_bottom [expr {$core_y0 + [dict get $stack lower_r0] + [plan::master_height RM_IHPSG13_2P_256x32_c2_bm_bist]}]
set gap_top [expr {$core_y0 + [dict get $stack upper_mx]}]
foreach x [list $west_x $east_x] {
    set blockage [odb::dbBlockage_create $block [plan::um $x] [plan::um $gap_bottom] \
        [plan::um [expr {$x + $bank_width}]] [plan::um $gap_top]]
    $blockage setSoft
}

# Row buffers in the south-west and south-east corners, pins turned north.
lassign [plan::row_buffers] south_west south_east
put $south_west $core_x0 $core_y0 MX
put $south_east [expr {$core_x1 - $row_width}] $core_y0 MX

# record the stack and its margin under the keep-out
lassign [plan::keepout] kx0 ky0 kx1 ky1
set channel [open $::env(REPORTS_DIR)/2_macros.txt w]
foreach {name value} [list \
    "stack height, um" [format %.2f [dict get $stack top]] \
    "east column top, um" [format %.2f [expr {$core_y0 + [dict get $stack top]}]] \
    "keep-out bottom, um" [format %.2f $ky0] \
    "clearance asked, um" $plan::keepout_clearance \
    "margin left, um" [format %.2f [dict get $stack margin]] \
    "gap between pairs, um" [format %.2f [dict get $stack gap]] \
    "west column x, um" [format %.2f $west_x] \
    "east column x, um" [format %.2f $east_x] \
    "centre column width, um" [format %.2f [expr {$east_x - $west_x - $bank_width}]]] {
    puts $channel [format "%-26s %s" $name $value]
    puts [format "macros: %-26s %s" $name $value]
}
close $channel
