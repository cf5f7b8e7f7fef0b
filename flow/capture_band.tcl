# Capture flops in a band under their lane's pins

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# lane_capture instances from synthesis
set prefixes {}
set channel [open $::env(SYNTH_MODULE_LIST)]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] path module
    if {[string match lane_capture* $module]} { lappend prefixes $path. }
}
close $channel

# Sort the module's cells by lane: a flop by the lane port behind its data
# pin, the clock inverter by the lane of its module's flops. The grant
# register, whose outputs drive the grant pins, joins its lane too.
set lane_of_prefix {}
set members {}
set grants {}
foreach inst [$block getInsts] {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        foreach bterm [[$q getNet] getBTerms] {
            if {[regexp {^lane(\d)_grant} [$bterm getName] -> lane]} { dict lappend grants $lane $inst }
        }
    }
    set name [string map {\\ ""} [$inst getName]]
    set prefix ""
    foreach candidate $prefixes {
        if {[string first $candidate $name] == 0} { set prefix $candidate }
    }
    if {$prefix eq ""} continue
    dict lappend members $prefix $inst
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    foreach bterm [[$d getNet] getBTerms] {
        if {[regexp {^lane(\d)_} [$bterm getName] -> lane]} { dict set lane_of_prefix $prefix $lane }
    }
}

# Bits 1:0 of each grant leave through gates, which show 0011 after a core
# reset. Those gates and the flops behind them join the lane as well.
proc grant_cone {net levels} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend cells $inst
        if {[$inst findITerm Q] ne "NULL" || $levels == 0} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lappend cells {*}[grant_cone [$input getNet] [expr {$levels - 1}]]
        }
    }
    return $cells
}

foreach bterm [$block getBTerms] {
    if {![regexp {^lane(\d)_grant} [$bterm getName] -> lane]} continue
    foreach inst [grant_cone [$bterm getNet] 2] {
        if {![dict exists $grants $lane] || [lsearch -exact [dict get $grants $lane] $inst] < 0} {
            dict lappend grants $lane $inst
        }
    }
}

# One inclusive region a lane: 60 um wide over its pins and ten rows deep
# from the core's north edge, so every capture flop and grant flop lies
# within 50 um of its pin. Other cells may share the band.
lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set west -30.0
set east 30.0
set depth [expr {10 * 3.78}]
dict for {prefix lane} $lane_of_prefix {
    set centre [expr {$die_x0 + [dict get $plan::lane_centre $lane] * ($die_x1 - $die_x0)}]
    set region [odb::dbRegion_create $block lane${lane}_capture]
    odb::dbBox_create $region [plan::um [expr {$centre + $west}]] [plan::um [expr {$core_y1 - $depth}]] \
        [plan::um [expr {$centre + $east}]] [plan::um $core_y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region lane${lane}_capture]
    set cells [dict get $members $prefix]
    if {[dict exists $grants $lane]} { lappend cells {*}[dict get $grants $lane] }
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "capture: lane %d, %d cells in %.1f .. %.1f um, %.1f um deep" $lane \
        [llength $cells] [expr {$centre + $west}] [expr {$centre + $east}] $depth]
}
