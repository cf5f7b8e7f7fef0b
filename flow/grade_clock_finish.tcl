# Clock trees of the 160 MHz grade, after the tree builder
#
# The same capture branches, SRAM clock pins and repair as the releases
# (clock_finish.tcl), with stages of its own, built once the SRAM clock pins
# hang on the tree and before the setup and hold repair, so that the repair
# sees them: the lane grant registers on their lane's capture branch
# (grant_branch_stage.tcl) and the later clock on the SRAM read capture
# registers (capture_offset_stage.tcl), after stronger drivers ahead of the
# SRAM clock pins (sram_feed_stage.tcl). The releases' script is not
# changed: the repair command is wrapped here for the time of that script,
# and put back after it.
set grade_flow_dir [file dirname [info script]]
source [file join $grade_flow_dir grant_branch_stage.tcl]
source [file join $grade_flow_dir capture_offset_stage.tcl]
source [file join $grade_flow_dir sram_feed_stage.tcl]

rename ::repair_timing_helper ::release_repair_timing_helper
proc ::repair_timing_helper {args} {
    hang_grant_registers
    strengthen_sram_feeds sg13g2_buf_4
    estimate_parasitics -placement
    insert_capture_offset $::env(CAPTURE_OFFSET_CELL) $::env(CAPTURE_OFFSET_MARGIN)
    estimate_parasitics -placement
    report_clock_skew -digits 3
    ::release_repair_timing_helper {*}$args
}
source [file join $grade_flow_dir clock_finish.tcl]
rename ::repair_timing_helper {}
rename ::release_repair_timing_helper ::repair_timing_helper
