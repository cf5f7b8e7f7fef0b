# Hold repair on missed endpoints only
#
# laypnr's repair_timing pads endpoints that already meet the hold margin by
# a few tens of picoseconds. In the grade's ECO, 2,770 of 3,180 buffers went
# to such endpoints (run record "Hold buffers of the 160 MHz grade"). The
# low-power revision's hooks source this file, so that every hold repair of
# the session adds -hold_missed_only and mends only the endpoints under the
# margin that its stage sets.
if {[info commands ::repair_timing_padded] eq ""} {
    rename ::repair_timing ::repair_timing_padded
    proc ::repair_timing {args} {
        set setup [expr {"-setup" in $args}]
        set hold [expr {"-hold" in $args}]
        if {$hold || !$setup} {
            lappend args -hold_missed_only
        }
        ::repair_timing_padded {*}$args
    }
    puts "hold-repair: missed endpoints only"
}
