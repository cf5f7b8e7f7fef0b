# core_clk latency by stage, at the latest and earliest clock pins

source [file join [file dirname [info script]] load_design.tcl]

set count [need_env CLOCK_PATHS]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [arrival [sta::get_port_pin [get_ports core_clk]] rise]

# the driver of a pin's net: a cell output or the clock port
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fail "[get_full_name $pin] has no net" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} { return $drivers }
    if {[llength [get_ports -quiet -of_objects $net]] == 1} { return port }
    fail "net [get_full_name $net] has [llength $drivers] drivers"
}

# Stage kinds: the wire from the port, the tree's buffers, the clock gates,
# the capture and hold cells of the hooks, and the leaf wire.
proc stage_kind {cell_type name} {
    if {[string match *slgcp* $cell_type]} { return gate }
    if {[string match clkbuf_* $name] || [string match clkload* $name]} { return tree }
    return other
}

proc location {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "-" }
    lassign [$inst getLocation] x y
    return [format "%.0f,%.0f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Walk from a clock pin back to the port and print each cell and wire.
proc trace {pin} {
    set stages {}
    set sink $pin
    set transition rise
    while {1} {
        set driver [driver_of $sink]
        set sink_arrival [arrival $sink $transition]
        if {$driver eq "port"} {
            lappend stages [list wire port $sink_arrival 0.0]
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set cell_type [get_property $cell ref_name]
        set kind [stage_kind $cell_type $name]
        set output_arrival [arrival $driver $transition]
        lappend stages [list wire $kind [expr {$sink_arrival - $output_arrival}] \
            [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]]
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} { set input $candidate }
        }
        if {$input eq ""} { fail "$name ($cell_type) has no clock input" }

        # step back through an inverter on the other edge
        if {[string match sg13g2_inv_* $cell_type]} {
            set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
        }
        lappend stages [list cell $kind [expr {$output_arrival - [arrival $input $transition]}] \
            "$name $cell_type [location $name]"]
        set sink $input
    }
    return [lreverse $stages]
}

proc add {name key value} {
    upvar $name sums
    if {![dict exists $sums $key]} { dict set sums $key 0.0 }
    dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# latest register and SRAM clock pins, and the earliest of each
set pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *slgcp* $cell_type]} continue
    set kind [expr {[string match RM_IHPSG13_* $cell_type] ? "sram" : "register"}]
    if {$kind eq "sram" && [get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    lappend pins [list $kind [get_full_name $pin] [expr {[arrival $pin rise] - $root}]]
}
puts "paths: [llength $pins] clock pins of core_clk"
set totals [dict create]
foreach kind {register sram} {
    set sorted [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 $pins $kind]]
    set latest [concat [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted end end]]
    foreach entry $latest {
        lassign $entry kind name latency
        puts [format "paths: %s %s latency %.3f ns" $kind $name $latency]
        set sums [dict create]
        set after_gate 0
        set stages 0
        set single 0.0
        set previous_fanout 0
        foreach stage [trace [get_pins $name]] {
            lassign $stage what stage_kind delay detail
            if {$what eq "cell"} {
                puts [format "paths:   cell %-6s %6.3f  %s" $stage_kind $delay $detail]
                if {$stage_kind eq "gate"} {
                    add sums "gate" $delay
                    set after_gate 1
                } else {
                    add sums [expr {$after_gate ? "behind gate" : "to gate or leaf"}] $delay
                    incr stages
                }
                set cell_delay $delay
            } else {
                puts [format "paths:   wire %-6s %6.3f  fanout %s" $stage_kind $delay $detail]
                add sums "wires" $delay
                if {$stage_kind ne "port" && $detail == 1} { set single [expr {$single + $cell_delay}] }
            }
        }
        add sums "cells that drive one load" $single
        puts -nonewline [format "paths:   sum | %d tree cells" $stages]
        dict for {part value} $sums { puts -nonewline [format " | %s %.3f" $part $value] }
        puts ""
    }
}
