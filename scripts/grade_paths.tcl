# Worst paths by class and core_clk tree figures

# Inputs from the environment, besides those of load_design.tcl: TIMING_OUT,
# a folder. Every endpoint's worst setup and hold path is put in the first
# class whose rule matches it.
source [file join [file dirname [info script]] load_design.tcl]

set out [need_env TIMING_OUT]
file mkdir $out

source [file join [file dirname [info script]] path_classes.tcl]

# one path an endpoint, every endpoint
foreach check {setup hold} {
    dict set summary $check [write_endpoints $check $out/${check}_endpoints.tsv]
}

# core_clk arrivals at register and SRAM clock pins, clock gates left out
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell_type]} continue
    if {[string match RM_IHPSG13_* $cell_type] && [get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    lappend arrivals [arrival $pin rise]
}
set root [arrival [sta::get_port_pin [get_ports core_clk]] rise]
set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $root}]
set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $root}]

# count cells by kind, fill and taps left out
set kinds {macro 0 "clock tree" 0 "hold buffers" 0 "other buffers" 0 "logic and registers" 0}
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[string match *fill* $master_name] || [string match *tapcell* $name] || [string match TAP_* $name]} continue
    if {[$master isBlock]} {
        dict incr kinds macro
        continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        dict incr kinds "clock tree"
    } elseif {[string match hold* $name]} {
        dict incr kinds "hold buffers"
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        dict incr kinds "other buffers"
    } else {
        dict incr kinds "logic and registers"
    }
}

# write the classes, worst first
set channel [open $out/classes.txt w]
puts $channel "# [file tail $design], $parasitics, core_clk [get_property [get_clocks core_clk] period] ns"
foreach check {setup hold} {
    lassign [dict get $summary $check] worst failing total
    set rows [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]]
    set all_failing 0
    foreach {class count} $failing { incr all_failing $count }
    puts $channel [format "%s: %d failing endpoints" $check $all_failing]
    foreach row $rows {
        set class [lindex $row 0]
        lassign [dict get $worst $class] slack start end
        puts $channel [format "  %-32s %8.3f ns %5d of %5d failing  %s -> %s" $class $slack \
            [dict get $failing $class] [dict get $total $class] $start $end]
    }
}
puts $channel [format "core_clk: %d sinks, insertion %.3f ns, skew %.3f ns" [llength $arrivals] $latest [expr {$latest - $earliest}]]
puts $channel [format "cells: %s, standard cell area %.0f um2" [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] ", "] $area]
close $channel
puts "grade: wrote $out/classes.txt"
