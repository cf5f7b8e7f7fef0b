# gatesyn synthesis of graupel_seq
#
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (tools/tools.mk sets them).

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

# read the slow corner, standard cells first: the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# sources
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)

# cells the platform bars; the instantiated sg13g2_slgcp_1 clock gates stay usable
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register as written, constant or duplicate ones included, so the
# register-level checks and the scan chains see the RTL's flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the synchronizer and capture modules, so the flow can tell their flops
# by the instance list written below.
set_keep_hierarchy sync_2ff* reset_sync* lane_capture*

set_thread_count $::env(SYNTH_THREADS)

# Clock gating, for the low-power revision only (SYNTH_CLOCK_GATING set).
# Without it the script reads the constraints as they are and infers no gate.
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""}]
if {$gating} {
    source [file join [file dirname [info script]] synth_gating.tcl]
    read_sdc -read_dir /opt/signoff [gating_constraints $::env(SYNTH_SDC) $reports/synth_gating.sdc]
    gating_setup
} else {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

synthesize -stages $reports/stages
if {$gating} {
    write_hints $reports/hints
}

# results
write_netlist -flat -paths $netlist
write_netlist [file rootname $netlist].hier.v
write_register_record -flat $reports/registers.tsv
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_results > $reports/results.txt
report_checks -path_count 20 > $reports/paths.txt

# List the kept modules' instance paths with their module name, read from the
# hierarchical netlist, for the scan hooks.
set children {}
set channel [open [file rootname $netlist].hier.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
        dict set children $module {}
    } elseif {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> master inst]} {
        dict lappend children $module [list $master $inst]
    }
}
close $channel

proc kept_instances {children module prefix} {
    set found {}
    foreach child [dict get $children $module] {
        lassign $child master inst
        if {![dict exists $children $master]} continue
        set path [expr {$prefix eq "" ? $inst : "$prefix.$inst"}]
        lappend found [list $path $master]
        lappend found {*}[kept_instances $children $master $path]
    }
    return $found
}

set channel [open $reports/kept_modules.tsv w]
foreach row [kept_instances $children $top ""] {
    puts $channel [join $row "\t"]
}
close $channel
