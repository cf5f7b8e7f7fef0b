# Outline from the synthesized area

source [file join [file dirname [info script]] plan.tcl]

# A speed grade keeps the die of the release that it derives from
# (KEEP_DIE_AREA); otherwise the outline follows the synthesized area.
lassign [plan::areas] cell_area macro_area
if {[info exists ::env(KEEP_DIE_AREA)]} {
    set die $::env(KEEP_DIE_AREA)
    set core [plan::core_of_die $die]
} else {
    lassign [plan::outline $cell_area $macro_area] die core
}
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core

# record the derivation
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set channel [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach {name value} [list \
    "cell area, um2" [format %.0f $cell_area] \
    "macro area, um2" [format %.0f $macro_area] \
    "target utilization" $plan::utilization \
    "core, um" [format "%.2f x %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    "die, um" [format "%.2f x %.2f" [lindex $die 2] [lindex $die 3]] \
    "die aspect" [format %.4f [expr {[lindex $die 2] / [lindex $die 3]}]] \
    "utilization at the outline" [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]] {
    puts $channel [format "%-30s %s" $name $value]
    puts [format "outline: %-30s %s" $name $value]
}
close $channel
