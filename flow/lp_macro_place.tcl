# Macro hook of the low-power revision: the releases' scan flops
# (scan_replace.tcl), then the test enable of the inferred clock gates
# (gate_test_enable.tcl).
source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] gate_test_enable.tcl]
connect_gate_test_enables
