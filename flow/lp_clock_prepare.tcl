# Clock trees of the low-power revision, before the tree builder
#
# The releases' clock pins held back (clock_prepare.tcl), and a slew aim for
# the tree builder. Without one it aims at the library's limit and builds
# the trunks of slow, lightly driven stages: on the revision's placement it
# estimated 2.56 to 2.73 ns of core_clk latency, against 2.12 to 2.27 ns
# with an aim of 0.125 ns at the slow corner and 12 more cells.
source [file join [file dirname [info script]] clock_prepare.tcl]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -max_slew $::env(CLOCK_MAX_SLEW)"
puts "clock: tree slew aim $::env(CLOCK_MAX_SLEW) ns"
