# Global route of the low-power revision
#
# The releases' layers and capacities (route_layers.tcl). The repair on the
# global routes mends hold only under its margin, raised by
# ROUTE_HOLD_ALLOWANCE for the clock shift that detailed routing still
# brings, and then repairs shift-mode hold as well, which the releases leave
# to the ECO. The constraints are read with the clocks propagated, as the
# ECO reads them.
set lp_flow_dir [file dirname [info script]]
source [file join $lp_flow_dir route_layers.tcl]
source [file join $lp_flow_dir .. tools hold_repair.tcl]
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ROUTE_HOLD_ALLOWANCE)}]

rename ::repair_timing_helper ::release_repair_timing_helper
proc ::repair_timing_helper {args} {
    ::release_repair_timing_helper {*}$args

    # shift-mode hold on the same global routes, with propagated clocks
    set ::clock_tree_built 1
    read_sdc $::env(SCAN_SDC_FILE)
    puts "lp route: shift mode hold, before repair"
    report_worst_slack -min
    repair_timing -hold -hold_margin [expr {$::env(SCAN_HOLD_SLACK_MARGIN) + $::env(ROUTE_HOLD_ALLOWANCE)}] \
        -match_cell_footprint
    puts "lp route: shift mode hold, after repair"
    report_worst_slack -min

    # The functional constraints are read over the shift ones, as in the
    # ECO, so that the rest of the stage legalizes and routes the new cells
    # under them. Port delays of both files then stand together, so no
    # setup figure of this session is worth reporting.
    read_sdc $::env(FUNC_SDC_FILE)
}
