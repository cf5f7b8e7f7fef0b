# Timing ECO of the low-power revision
#
# The grade's ECO (grade_eco.tcl around eco.tcl, each corner on its own
# parasitics), with every hold repair on missed endpoints only, at the
# releases' margins of 0.11 ns and 0.13 ns.
source [file join [file dirname [info script]] .. tools hold_repair.tcl]
source [file join [file dirname [info script]] grade_eco.tcl]
