# Parasitics of a routed database

# Inputs from the environment: EXTRACT_DB and EXTRACT_SPEF. Extraction drops
# the router's patches from the database in memory, so nothing is written
# back from this session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
read_spef $::env(EXTRACT_SPEF)

puts "extract: functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
