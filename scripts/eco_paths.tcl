# Worst paths through the W5 change

# Inputs from the environment, besides those of load_design.tcl: TIMING_MODE
# (func or scan), TIMING_CORNER and TIMING_OUT, a text report. The paths run
# through the output of each spare mux that the change uses, found by its
# new net; with the release 1.0 database the same paths run through the
# request flops' outputs.
source [file dirname [info script]]/load_design.tcl

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the path of least slack among one path a group
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

set mode [need_env TIMING_MODE]
set corner [need_env TIMING_CORNER]
set report [open [need_env TIMING_OUT] w]
puts $report "# $mode mode, $corner corner, [file tail $::env(TIMING_DESIGN)], $::parasitics"

foreach lane {0 1 2 3} {
    # the gated request and the two count inputs, or the request alone before the change
    set points {}
    foreach signal {taken next0 next1} {
        set net [get_nets -quiet "eco_w5_${signal}_$lane"]
        if {[llength $net] > 0} { lappend points "eco_w5_${signal}_$lane" $net }
    }
    if {[llength $points] == 0} {
        set points [list "g_lane\[$lane\].u_burst_decoder.request_valid" \
            [get_nets "g_lane\\\[$lane\\\].u_burst_decoder.request_valid"]]
    }
    foreach {label through} $points {
        foreach {bound name} {max setup min hold} {
            set path [worst_path [find_timing_paths -through $through -path_delay $bound -group_path_count 1]]
            if {$path eq ""} { fail "no $name path through $label" }
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $report [format "lane %d %-5s slack %7.3f ns through %s to %s" $lane $name $slack $label $endpoint]
            puts [format "eco-paths: %s %s lane %d %s %s %.3f ns" $mode $corner $lane $label $name $slack]
        }
    }
}

# and the worst of the whole mode at this corner
foreach {bound name} {max setup min hold} {
    set path [worst_path [find_timing_paths -path_delay $bound -group_path_count 1]]
    puts $report [format "all    %-5s slack %7.3f ns to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
puts "eco-paths: written $::env(TIMING_OUT)"
