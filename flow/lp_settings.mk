# Settings of the low-power revision's layout

# The repair at global route aims this much above the ECO's hold margins.
# Between global and detailed routing the worst fast-corner hold slack of
# the grade fell from 0.069 to 0.057 ns, while most of the 30 to 40 ps clock
# shift of routing had already come with the global routes (run record
# "Hold buffers of the 160 MHz grade"). An allowance after the tree, on the
# placement estimate, would buffer the 2,092 functional and 4,933 shift
# endpoints within 0.04 ns above the margins there.
ROUTE_HOLD_ALLOWANCE := 0.02

# The tree builder's slew aim at register clock pins, slow corner, in ns
# (flow/lp_clock_prepare.tcl). Sign-off bounds clock slew at 150 ps at the
# typical corner.
CLOCK_MAX_SLEW := 0.125

# Registers whose clock comes within this window of the latest one, on
# placement estimates after the tree, get drive 4 tree cells in place of
# weaker ones on their clock path (flow/late_clock_stage.tcl), in ns. The
# revision's first release 1.6 layout spread its register clocks over
# 0.394 ns and missed the 3.0 ns insertion target by 16 ps at the latest.
LATE_CLOCK_WINDOW := 0.2
