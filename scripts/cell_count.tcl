# Cell count and floorplan utilization

set utilization_target 0.52
set utilization_band 0.01

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    foreach path $::env($name) {
        if {![file readable $path]} { fail "missing file $path" }
    }
    return $::env($name)
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Read the planned size from the specification's limits. The netlist may
# hold 1.5 times it.
set limits [need_file CELLS_LIMITS]
if {![regexp -line {^cells\s*=\s*(\d+)\s*$} [slurp $limits] -> planned_cells]} { fail "$limits: no cells line" }
set ceiling [expr {$planned_cells * 3 / 2}]

# Count the instances of the synthesized netlist. Each statement at the
# top of the module must be a declaration or a cell of the kit.
set netlist [need_file CELLS_NETLIST]
puts "cells: counting $netlist"
set counts [dict create standard 0 sram 0]
set module 0
set number 0
foreach line [split [slurp $netlist] \n] {
    incr number
    if {[regexp {^module graupel_seq\M} $line]} {
        set module 1
    } elseif {[regexp {^  (\S+)} $line -> word]} {
        if {$word in {input output inout wire assign );}} continue
        if {[string match sg13g2_* $word]} {
            dict incr counts standard
        } elseif {[string match RM_IHPSG13_* $word]} {
            dict incr counts sram
        } else {
            fail "$netlist:$number: unread statement '[string trim $line]'"
        }
    }
}
if {!$module} { fail "$netlist: no module graupel_seq" }
set cells [dict get $counts standard]
if {$cells == 0} { fail "$netlist: no standard cell" }
set difference [expr {$cells - $planned_cells}]
puts [format "cells: %d standard cells and %d SRAMs" $cells [dict get $counts sram]]
puts [format "cells: plan %d, difference %+d (%+.1f%%)" $planned_cells $difference [expr {100.0 * $difference / $planned_cells}]]
puts [format "cells: ceiling %d, %.1f%% used" $ceiling [expr {100.0 * $cells / $ceiling}]]

# cell and site sizes from the LEFs
set sizes [dict create]
set sites [dict create]
foreach lef [need_file CELLS_LEFS] {
    set kind ""
    foreach line [split [slurp $lef] \n] {
        if {[regexp {^(MACRO|SITE)\s+(\S+)} $line -> kind name]} continue
        if {$kind ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            if {$kind eq "MACRO"} {
                dict set sizes $name [expr {$width * $height}]
            } else {
                dict set sites $name $height
            }
            set kind ""
        }
    }
}
if {![dict size $sizes]} { fail "no cell size in the LEFs" }

# Utilization at the floorplan: cell and macro area over the core, which
# the rows span, keep-out included.
set def [need_file CELLS_DEF]
set text [slurp $def]
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} { fail "$def: no units" }
set rows [regexp -all -inline -line {^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text]
if {![llength $rows]} { fail "$def: no rows" }
set lefts {}
set rights {}
set bottoms {}
foreach {match site x y count step} $rows {
    lappend lefts $x
    lappend rights [expr {$x + $count * $step}]
    lappend bottoms $y
}
if {![dict exists $sites $site]} { fail "no LEF size for site $site" }
set width [expr {([tcl::mathfunc::max {*}$rights] - [tcl::mathfunc::min {*}$lefts]) / double($dbu)}]
set height [expr {([tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms]) / double($dbu) + [dict get $sites $site]}]
set core_area [expr {$width * $height}]

set area 0.0
set found 0
set declared -1
set section 0
foreach line [split $text \n] {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
        set section 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$section && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
        if {![dict exists $sizes $cell]} { fail "$def: no LEF size for $cell" }
        set area [expr {$area + [dict get $sizes $cell]}]
        incr found
    }
}
if {$declared < 0} { fail "$def: no components" }
if {$found != $declared} { fail "$def: read $found of $declared components" }
set utilization [expr {$area / $core_area}]
puts [format "cells: %d instances, %.0f um2 over a core of %.0f um2 at the floorplan" $found $area $core_area]
puts [format "cells: utilization %.2f%% (target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]

set misses 0
if {$cells > $ceiling} {
    puts "cells: $cells standard cells over the ceiling of $ceiling"
    incr misses
}
if {abs($utilization - $utilization_target) > $utilization_band} {
    puts "cells: utilization outside its band"
    incr misses
}
if {$misses} {
    puts "FAIL cell-count: $misses of 2 limits missed"
    exit 1
}
puts "PASS cell-count: under the ceiling and at the planned utilization"
