# Hand-off views timed as a chip team would time them

# Inputs from the environment, besides those of load_design.tcl: TIMING_OUT,
# a folder. The hand-off netlist, one corner's hand-off SPEF and one mode's
# hand-off constraints are read, and every endpoint's worst setup and hold
# slack is listed with its class.
source [file join [file dirname [info script]] load_design.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

set out [need_env TIMING_OUT]
file mkdir $out

# list every endpoint
foreach check {setup hold} {
    write_endpoints $check $out/${check}_endpoints.tsv
}
puts "agreement: wrote $out"
