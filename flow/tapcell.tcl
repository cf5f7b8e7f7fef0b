# Rows around the macros and the keep-out

source [file join [file dirname [info script]] plan.tcl]

# The platform has no tap or end cap cells: only cut the rows at the macros.
cut_rows -halo_width_x 2 -halo_width_y 2

# Cut the rows at the keep-out too, so no Metal1 rail runs through it.
set block [ord::get_db_block]
lassign [plan::keepout] x0 y0 x1 y1
set left [plan::um $x0]
set bottom [plan::um $y0]
set right [plan::um $x1]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_x0) / $pitch}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient $direction $sites $pitch
    }
    set start [expr {$row_x0 + (($right - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($row_x1 - $start) / $pitch}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_east $site $start $row_y $orient $direction $sites $pitch
    }
    incr cut
}
puts "tapcell: $cut rows cut at the keep-out"
