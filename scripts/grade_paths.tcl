# Worst paths by class and core_clk tree figures

# Inputs from the environment, besides those of load_design.tcl: TIMING_OUT,
# a folder. Every endpoint's worst setup and hold path is put in the first
# class whose rule matches it.
source [file join [file dirname [info script]] load_design.tcl]

set out [need_env TIMING_OUT]
file mkdir $out

# classes: name, start pattern, end pattern, matched against the full
# names of the start and end pins or ports
set classes {
    {"capture register shift"  *                                      {*u_bank_control.read_word*/SCD}}
    {"capture register shift"  *                                      {*u_row_reader.captured_data*/SCD}}
    {"bank read"               {*.u_bank.u_macro/*}                    *}
    {"row buffer read"         {*.u_row_buffer.u_macro/*}              *}
    {"SRAM inputs"             *                                      {*.u_macro/*}}
    {"write buffer to writer"  {*.u_write_buffer.*}                   {*.u_writer.*}}
    {"merge heads"             {*.u_prefetch.read_index*}              *}
    {"output stream"           {out_ready}                             *}
    {"output stream"           *                                      {out_*}}
    {"timing generator"        {tg_*}                                  *}
    {"reset release"           {*reset*}                               *}
}

proc class_of {start end start_clock end_clock} {
    global classes
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return "crossing $start_clock to $end_clock"
    }
    foreach rule $classes {
        lassign $rule name start_pattern end_pattern
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
            if {$end_clock ne "core_clk" && $name ne "SRAM inputs"} { return "$end_clock $name" }
            return $name
        }
    }
    if {$end_clock eq ""} { return "unclocked" }
    return "$end_clock other"
}

proc pin_name {object} {
    return [get_full_name $object]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "" }
    return [get_property $clock full_name]
}

# one path an endpoint, every endpoint
foreach {bound check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $bound -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "grade: $check, [llength $paths] endpoints"
    if {[llength $paths] == 0} { fail "no $check paths" }
    set worst [dict create]
    set failing [dict create]
    set total [dict create]
    set listing [open $out/${check}_endpoints.tsv w]
    puts $listing "class\tslack_ns\tstart\tend"
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        set start [pin_name [get_property $path startpoint]]
        set end [pin_name [get_property $path endpoint]]
        set start_clock [clock_name [get_property $path startpoint_clock]]
        set end_clock [clock_name [get_property $path endpoint_clock]]
        set class [class_of $start $end $start_clock $end_clock]
        dict incr total $class
        if {![dict exists $failing $class]} { dict set failing $class 0 }
        if {$slack < 0} { dict incr failing $class }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
        puts $listing [format "%s\t%.4f\t%s\t%s" $class $slack $start $end]
    }
    close $listing
    dict set summary $check [list $worst $failing $total]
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
