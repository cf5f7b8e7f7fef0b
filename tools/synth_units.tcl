# gatesyn synthesis grouped by unit, for the cell count

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

# libraries and sources as in tools/synth.tcl
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module of the RTL, so that each cell belongs to one unit. No
# logic is optimised across the borders, which costs about 5% more cells
# than the flat run.
set_keep_hierarchy -all
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize

write_netlist $netlist
report_cell_usage > $reports/cell_usage_by_module.txt
report_cell_usage -flat > $reports/cell_usage_flat.txt
