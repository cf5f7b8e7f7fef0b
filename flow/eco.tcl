# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time on the routed wires, extracted in a session of their own, since
# extraction drops the router's patches from the database.
read_spef $::env(ECO_SPEF)

proc report_slack {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

report_slack "functional mode, routed"

# Keep every cell's master and place, to find what the repairs touch.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Delay SRAM clock pins that come too early (tools/sram_clock_eco.tcl),
# then repair setup and hold in functional mode, then hold in shift mode.
# The fillers go first, so the new cells find room next to their pins.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] .. tools sram_clock_eco.tcl]
sram_clock_delay
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
# The shift constraints are read over the functional ones, so only hold is
# worth reporting in this session; sign-off times each mode alone.
read_sdc $::env(SCAN_SDC_FILE)
puts "eco: shift mode hold, before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -match_cell_footprint
read_sdc $::env(FUNC_SDC_FILE)
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changes, then repair antennas.
if {$changed > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill the rows again and join every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
