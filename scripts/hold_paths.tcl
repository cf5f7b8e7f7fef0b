# Hold paths by endpoint, with their clock arrivals

# Inputs from the environment, besides those of load_design.tcl: TIMING_OUT,
# the table to write. Each row is the worst hold path of one endpoint: its
# slack, the data arrival, the launch clock's early arrival at the start
# register and the capture clock's late arrival at the end register, so that
# a change of slack can be split into data and clock.
source [file join [file dirname [info script]] load_design.tcl]

set out_path [need_env TIMING_OUT]

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "-" }
    return [get_property $clock full_name]
}

# The clock pin of the register or SRAM port that launches from a pin; an
# SRAM's A_ and B_ outputs belong to A_CLK and B_CLK.
proc launch_clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_property $pin instance]
    set name [get_property [get_property $pin liberty_port] name]
    if {[regexp {^([AB])_} $name -> port]} {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${port}_CLK"]
        if {[llength $clock_pin] == 1} { return $clock_pin }
    }
    foreach candidate [get_pins -quiet -of_objects $cell] {
        if {[get_property $candidate is_register_clock]} { return $candidate }
    }
    return ""
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "hold-paths: [llength $paths] endpoints"
if {[llength $paths] == 0} { fail "no hold paths" }

# one row an endpoint
set out [open $out_path w]
puts $out "endpoint\tstartpoint\tstart_clock\tend_clock\tslack_ns\tarrival_ns\trequired_ns\tlaunch_clock_ns\tcapture_clock_ns"
set written 0
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch "-"
    set clock_pin [launch_clock_pin $start]
    if {$clock_pin ne ""} { set launch [format %.4f [arrival $clock_pin rise min]] }
    set capture "-"
    set end_clock_pin [get_property $path endpoint_clock_pin]
    if {$end_clock_pin ne "" && $end_clock_pin ne "NULL"} {
        set capture [format %.4f [arrival $end_clock_pin rise max]]
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s\t%s" [get_full_name $end] [get_full_name $start] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        $slack [get_property $path arrival] [get_property $path required] $launch $capture]
    incr written
}
close $out
puts "hold-paths: $parasitics, $written endpoints written to $out_path"
