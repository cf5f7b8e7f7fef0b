# Worst paths through the W5 change

# Inputs from the environment, besides those of load_design.tcl: TIMING_MODE
# (func or scan), TIMING_CORNER and TIMING_OUT, a text report. The paths run
# through the output of each spare mux that the change uses, found by its
# new net; with the release 1.0 database the same paths run through the
# request flops' outputs.
source [file dirname [info script]]/load_design.tcl

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set mode [need_env TIMING_MODE]
set corner [need_env TIMING_CORNER]
set report [open [need_env TIMING_OUT] w]
puts $report "# $mode mode, $corner corner, [file tail $::env(TIMING_DESIGN)], $::parasitics"

foreach lane {0 1 2 3} {
    set through [get_nets -quiet "eco_w5_request_taken_$lane"]
    set label "eco_w5_request_taken_$lane"
    if {[llength $through] == 0} {
        set through [get_nets "g_lane\\\[$lane\\\].u_burst_decoder.request_valid"]
        set label "g_lane\[$lane\].u_burst_decoder.request_valid"
    }
    foreach {bound name} {max setup min hold} {
        set paths [find_timing_paths -through $through -path_delay $bound -group_path_count 1]
        if {[llength $paths] == 0} { fail "no $name path through $label" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "lane %d %-5s slack %7.3f ns through %s to %s" $lane $name $slack $label $endpoint]
        puts [format "eco-paths: %s %s lane %d %s %.3f ns" $mode $corner $lane $name $slack]
    }
}

# and the worst of the whole mode at this corner
foreach {bound name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $bound -group_path_count 1] 0]
    puts $report [format "all    %-5s slack %7.3f ns to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
puts "eco-paths: written $::env(TIMING_OUT)"
