# Parasitics at sign-off's RC

# Inputs from the environment: EXTRACT_DB, or EXTRACT_DEF with its
# EXTRACT_LEFS, and EXTRACT_SPEF, TECH_LEF and RCX_RULES. Each corner's
# parasitics go beside EXTRACT_SPEF (5_route_slow.spef), and EXTRACT_SPEF
# itself gets the slow corner's. The same script serves the grade's ECO
# stage, the hand-off views and the timing checks. Inside a flow stage
# (SCRIPTS_DIR set) it also reports the slack with the flow's Liberty and
# constraints.
set in_flow [info exists ::env(SCRIPTS_DIR)]
if {$in_flow} {
    source $::env(SCRIPTS_DIR)/load.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if {[info exists ::env(EXTRACT_DEF)]} {
    foreach lef $::env(EXTRACT_LEFS) {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)
} else {
    read_db $::env(EXTRACT_DB)
}
if {$in_flow} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC_FILE)
}

# Give each cut layer the resistance of the technology LEF. The platform's
# setRC.tcl writes its own via values into the database (2 ohms a Via1 to
# Via4 cut, where the LEF and sign-off have 20), and extraction takes via
# resistance from the database.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set restored 0
while {[gets $lef line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {$layer ne "" && [regexp "^END\\s+$layer\\s*$" $line]} {
        set layer ""
        continue
    }
    if {$layer eq "" || ![regexp {^\s+RESISTANCE\s+([-0-9.eE+]+)\s*;} $line -> ohms]} continue
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
    puts [format "extract: %s %.4g ohms a cut in the database, %.4g in the LEF" $layer [$cut getResistance] $ohms]
    $cut setResistance $ohms
    incr restored
}
close $lef
if {$restored == 0} {
    puts "extract: no cut resistance found in $::env(TECH_LEF)"
    exit 1
}

# Extract at nominal capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file rootname $::env(EXTRACT_SPEF)]_nominal.spef
write_spef $nominal

# Scale each corner's capacitance in the SPEF's unit, by the factors that
# sign-off writes into its own SPEF headers for this kit. The extraction
# rules hold a single, nominal model.
set scales {slow 1.12 typ 1.0 fast 0.88}
if {[info exists ::env(EXTRACT_CORNER_SCALES)]} {
    set scales $::env(EXTRACT_CORNER_SCALES)
}
foreach {corner scale} $scales {
    set spef [file rootname $::env(EXTRACT_SPEF)]_$corner.spef
    set in [open $nominal]
    set out [open $spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([-0-9.eE+]+)\s+(\S+)} $line -> unit suffix]} {
            puts $out "*C_UNIT [expr {$unit * $scale}] $suffix"
            set scaled 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
        puts "extract: no C_UNIT line in $nominal"
        exit 1
    }
    puts "extract: wrote $spef, capacitance times $scale"
}
file copy -force [file rootname $::env(EXTRACT_SPEF)]_[lindex $scales 0].spef $::env(EXTRACT_SPEF)

# report the slack, each corner on its own parasitics
if {$in_flow} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file rootname $::env(EXTRACT_SPEF)]_$corner.spef
    }
    puts "extract: functional mode, parasitics by corner"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
