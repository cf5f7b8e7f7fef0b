# Hand-off constraints of one mode

# Inputs from the environment: HANDOFF_LIBS and HANDOFF_SPEF (slow corner),
# HANDOFF_DB, HANDOFF_SDC and HANDOFF_OUT. Each mode is read in a session of
# its own and written with the port delays resolved against the clock
# arrivals of the tree, so the file needs none of the project's helpers.
# The arrivals are those of the slow corner on its parasitics, as sign-off
# resolves them.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_OUT)"
