# Clock trees of the low-power revision, after the tree builder, with the
# latest register clocks strengthened
#
# The revision's hook (lp_clock_finish.tcl), with the stage of
# late_clock_stage.tcl run first, once the tree and the SRAM clock pins
# stand and before the repair, so that the repair sees the stronger cells.
# The window of LATE_CLOCK_WINDOW ns below the latest register clock
# (lp_settings.mk) picks the registers whose paths are strengthened. The
# revision's script is not changed: the repair command is wrapped here for
# the time of that script, and put back after it.
source [file join [file dirname [info script]] late_clock_stage.tcl]

rename ::repair_timing_helper ::late_repair_timing_helper
proc ::repair_timing_helper {args} {
    estimate_parasitics -placement
    strengthen_late_clock $::env(LATE_CLOCK_WINDOW)
    estimate_parasitics -placement
    ::late_repair_timing_helper {*}$args
}
source [file join [file dirname [info script]] lp_clock_finish.tcl]
rename ::repair_timing_helper {}
rename ::late_repair_timing_helper ::repair_timing_helper
