# Hold repair of the shift paths

# The functional constraints hold scan_en at 0, so the repair after the
# tree never sees the paths from each flop to the next one's scan input.
# Repair their hold here under the shift constraints, at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# repair at the shift-mode hold margin, then legalize
puts "scan hold: before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "scan hold: after repair"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_2_scan_hold.odb
