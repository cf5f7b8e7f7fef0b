# Shift-mode hold repair of the low-power revision, after the tree
#
# The releases' shift repair (scan_hold.tcl), on missed endpoints only.
source [file join [file dirname [info script]] .. tools hold_repair.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]
