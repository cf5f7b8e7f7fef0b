# Hand-off views at one corner

# Inputs from the environment: HANDOFF_CORNER, HANDOFF_LIBS, HANDOFF_DB,
# HANDOFF_SDC (the functional constraints without driving cells, which the
# timing model would count into every arc), RCX_RULES and HANDOFF_DIR.
# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# Parasitics. The kit's rules hold one model, so the files of the three
# corners carry the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/graupel_seq_$corner.spef
read_spef $dir/graupel_seq_$corner.spef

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
