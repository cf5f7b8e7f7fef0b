# Clock trees of the low-power revision, after the tree builder
#
# The releases' capture branches, SRAM clock pins and repair
# (clock_finish.tcl), with the lane grant registers moved onto their lane's
# capture branch first (grant_branch_stage.tcl), as in the 160 MHz grade.
# The later clock on the SRAM read capture registers of the grade is left
# out: at 7.2727 ns those read paths close without it.
#
# The hold repair here mends only the endpoints under the releases' margin.
set lp_flow_dir [file dirname [info script]]
source [file join $lp_flow_dir grant_branch_stage.tcl]
source [file join $lp_flow_dir .. tools hold_repair.tcl]

rename ::repair_timing_helper ::release_repair_timing_helper
proc ::repair_timing_helper {args} {
    hang_grant_registers
    estimate_parasitics -placement
    report_clock_skew -digits 3
    ::release_repair_timing_helper {*}$args
}
source [file join $lp_flow_dir clock_finish.tcl]
rename ::repair_timing_helper {}
rename ::release_repair_timing_helper ::repair_timing_helper
