# Worst paths through the V4 change and its scan links

# Inputs from the environment, besides those of load_design.tcl: TIMING_MODE
# (func or scan), TIMING_CORNER, TIMING_CHAINS, the chain record of release
# 1.2, and TIMING_OUT, a text report. On the release 1.1 database the same
# endpoints are timed without the change, and no scan link is new.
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

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set mode [need_env TIMING_MODE]
set corner [need_env TIMING_CORNER]
set report [open [need_env TIMING_OUT] w]
puts $report "# $mode mode, $corner corner, [file tail $::env(TIMING_DESIGN)], $::parasitics"
set changed [expr {[llength [get_nets -quiet eco_v4_*]] > 0}]
set worst_setup ""
set worst_hold ""

# report the worst setup and hold path of one group of paths
proc report_point {label arguments} {
    global report mode corner worst_setup worst_hold
    foreach {bound name} {max setup min hold} {
        set path [worst_path [find_timing_paths {*}$arguments -path_delay $bound -group_path_count 1]]
        if {$path eq ""} { fail "no $name path for $label" }
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "%-28s %-5s slack %7.3f ns to %s" $label $name $slack $endpoint]
        puts [format "v4-paths: %s %s %s %s %.3f ns" $mode $corner $label $name $slack]
        upvar #0 worst_$name worst
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
}

# the changed pins of each lane, and the new hold flops
foreach lane {0 1 2 3} {
    set prefix "u_slot_scheduler.g_lane\[$lane\].u_slot_lane."
    set timer [get_cells [escaped "${prefix}hold_time\[1\]\$_DFFE_PN0P_"]]
    set discard [get_cells [escaped "${prefix}lane_discard\$_DFF_PN0_"]]
    report_point "lane $lane timer" [list -to [get_pins -of_objects $timer -filter "direction == input && name == D"]]
    report_point "lane $lane discard" [list -to [get_pins -of_objects $discard -filter "direction == input && name == D"]]
    set waiting [get_cells [escaped "${prefix}waiting\$_DFFE_PN0P_"]]
    report_point "lane $lane waiting" [list -to [get_pins -of_objects $waiting -filter "direction == input && name == D"]]
    if {$changed} {
        report_point "lane $lane resume" [list -through [get_nets eco_v4_resume_n_$lane]]
        foreach signal {block_next restarted_next} {
            report_point "lane $lane $signal" [list -through [get_nets eco_v4_${signal}_$lane]]
        }
    } else {
        set acked [get_cells [escaped "${prefix}pause_acked\$_DFFE_PN1P_"]]
        report_point "lane $lane resume" [list -from $acked]
    }
}

# the new scan links: into each stitched spare flop and out of it
if {$changed && $mode eq "scan"} {
    set channel [open [need_env TIMING_CHAINS]]
    gets $channel
    set previous {}
    set links 0
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain position name
        if {[string match spare_* $previous] || [string match spare_* $name]} {
            if {$position > 0} {
                set to [get_pins [escaped $name]/SCD]
                report_point "scan $chain.$position" [list -to $to]
                incr links
            }
        }
        set previous $name
    }
    close $channel
    puts $report "scan links timed: $links"
}

puts $report [format "worst  setup slack %7.3f ns, hold slack %7.3f ns over the points above" $worst_setup $worst_hold]

# and the worst of the whole mode at this corner
foreach {bound name} {max setup min hold} {
    set path [worst_path [find_timing_paths -path_delay $bound -group_path_count 1]]
    puts $report [format "all    %-5s slack %7.3f ns to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
puts "v4-paths: written $::env(TIMING_OUT)"
