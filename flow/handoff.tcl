# Hand-off views at one corner

# Inputs from the environment: HANDOFF_CORNER, HANDOFF_LIBS, HANDOFF_DB,
# HANDOFF_SPEF (the corner's parasitics at sign-off's resistance and
# capacitance), HANDOFF_SDC (the functional constraints without driving
# cells, which the timing model would count into every arc) and
# HANDOFF_DIR. Each corner runs in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)

# timing model
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name graupel_seq_$corner $dir/graupel_seq_$corner.lib
puts "handoff: $dir/graupel_seq_$corner.lib"
report_worst_slack -max
report_worst_slack -min

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/graupel_seq.lef
    puts "handoff: $dir/graupel_seq.lef"
}
