# Lane capture timing, one corner

source [file join [file dirname [info script]] load_design.tcl]

set corner [need_env TIMING_CORNER]
set out [need_env TIMING_OUT]
set lanes {0 1 2 3}
set bits {data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7] frame}

# Count data from the rising edge at the pin itself; the driving cell of
# the constraints stays, so its delay into the block's own load is counted.
foreach lane $lanes {
    set_input_delay 0.0 -clock lane${lane}_clk [get_ports [list lane${lane}_data* lane${lane}_frame]]
}

# find the capture flops by name
set flops [dict create]
foreach cell [get_cells -hierarchical *u_lane_receiver*u_capture*] {
    set name [get_full_name $cell]
    if {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]} continue
    if {![regexp {g_lane\[(\d)\]\.u_lane_receiver\.u_capture\.(rise|fall)_(data\[\d\]|frame)} $name -> lane edge bit]} {
        fail "capture flop $name has no lane, edge and bit in its name"
    }
    if {[dict exists $flops $lane,$bit,$edge]} { fail "two capture flops for lane $lane $bit $edge" }
    dict set flops $lane,$bit,$edge $cell
}
puts "timing: [dict size $flops] capture flops found"

set channel [open $out.part w]
puts $channel "# corner $corner"
puts $channel "# design [file tail $design]"
puts $channel "# parasitics $parasitics"
puts $channel "lane,bit,edge,flop,clock_early_ns,clock_late_ns,data_early_ns,data_late_ns"

foreach lane $lanes {
    set root [sta::get_port_pin [get_ports lane${lane}_clk]]
    set edge_time(rise) [arrival $root rise]
    set edge_time(fall) [arrival $root fall]
    foreach bit $bits {
        set port_name lane${lane}_$bit
        if {$bit eq "frame"} { set port_name lane${lane}_frame }
        set port [get_ports $port_name]
        set port_pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            if {![dict exists $flops $lane,$bit,$edge]} { fail "no $edge capture flop for $port_name" }
            set cell [dict get $flops $lane,$bit,$edge]

            # the flop must be fed by its own pin
            set data_pin [pin_of $cell D]
            set sources [lmap source [get_fanin -to $data_pin -startpoints_only -flat] { get_full_name $source }]
            if {$port_name ni $sources} { fail "[get_full_name $cell] is not fed by $port_name" }

            # Both flops trigger on a rising CLK; the falling one gets it from
            # the falling edge at the pin through the lane's inverter.
            set clock_pin [pin_of $cell CLK]
            set clock_early [expr {[arrival $clock_pin rise min] - $edge_time($edge)}]
            set clock_late [expr {[arrival $clock_pin rise max] - $edge_time($edge)}]

            # data delay over both transitions, early and late
            set delays {}
            foreach transition {rise fall} {
                foreach bound {min max} {
                    lappend delays [expr {[arrival $data_pin $transition $bound] - [arrival $port_pin $transition $bound]}]
                }
            }
            puts $channel [format "%d,%s,%s,%s,%.4f,%.4f,%.4f,%.4f" $lane $bit $edge [get_full_name $cell] \
                $clock_early $clock_late [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
        }
    }
    puts "timing: lane $lane measured at the $corner corner"
}
puts $channel "# complete"
close $channel
file rename -force $out.part $out
puts "timing: wrote $out"
