# Functional ECO W5 on the release 1.0 database

# Inputs from the environment: ECO_BASE_DB, the routed and filled database
# of release 1.0, and ECO_REPORT, the table of changes written here.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_count [llength [$block getInsts]]

proc microns {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# the one instance whose name, without escapes, begins with a prefix
proc find_one {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: $prefix matches [llength $found] instances" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr count }
    }
    return $count
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The change, one copy a lane. Each lane counts the lane words decoded
# since its event grant, saturating at three, and a request decoded among
# the first two of them is ignored:
#   words_since_grant' = event_outstanding ? saturate(words + word_seen) : 0
#   request_taken = request_valid & (~event_outstanding | words == 3)
# Each row gives the spare's kind, the new net that its output drives and
# its inputs. Inputs named @low stay on the spare's own tie-low cell.
# Spares are taken in the table's order, the request's gate first, since it
# lies on the path from the decoder to the grant.
set change {
    mux2  taken {S open A0 @low A1 request}
    nand2 open {A outstanding B below3}
    nand2 below3 {A count0 B count1}
    flop  count0 {D next0 CLK @clock RESET_B @reset}
    flop  count1 {D next1 CLK @clock RESET_B @reset}
    inv   count0_n {A count0}
    mux2  same0 {S word A0 count0_n A1 count0}
    nand2 step0 {A below3 B same0}
    mux2  next0 {S outstanding A0 @low A1 step0}
    inv   outstanding_n {A outstanding}
    nand2 carry_n {A count0 B word}
    nor2  carry {A carry_n B outstanding_n}
    mux2  next1 {S count1 A0 carry A1 outstanding}
}
set output_pin {flop Q nand2 Y nor2 Y inv Y mux2 X}

# core_clk leaves and core reset nets, as the scheduler's flops use them
set clock_leaves {}
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match "u_slot_scheduler.*" [plain [$inst getName]]]} continue
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match clknet_leaf_*_core_clk [[$clock getNet] getName]]} continue
    dict set clock_leaves [[$clock getNet] getName] [$clock getNet]
    dict set reset_nets [[$reset getNet] getName] [$reset getNet]
}
puts "eco: [dict size $clock_leaves] core_clk leaves and [dict size $reset_nets] reset nets in the scheduler"

# the nearest leaf or reset net with room for one more load (fanout 8)
proc nearest_net {nets x y} {
    set best NULL
    set best_distance 0
    dict for {name net} $nets {
        if {[sinks $net] >= 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set d [distance [$iterm getInst] $x $y]
            if {$best eq "NULL" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq "NULL"} { error "eco: no net with room near ([microns $x], [microns $y])" }
    return $best
}

# each lane's nets and centre: its three flops and the request's loads
foreach lane {0 1 2 3} {
    set request_flop [find_one "g_lane\[$lane\].u_burst_decoder.request_valid\$"]
    set word_flop [find_one "g_lane\[$lane\].u_burst_decoder.word_valid\$"]
    set grant_flop [find_one "u_slot_scheduler.g_lane\[$lane\].u_slot_lane.event_outstanding\$"]
    set request_net [pin_net $request_flop Q]
    dict set nets $lane request $request_net
    dict set nets $lane word [pin_net $word_flop Q]
    dict set nets $lane outstanding [pin_net $grant_flop Q]

    # the functional loads of the request, without the scan input
    set loads {}
    foreach iterm [$request_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
        lappend loads $iterm
    }
    if {[llength $loads] == 0} { error "eco: lane $lane request has no functional load" }
    dict set request_loads $lane $loads

    set points [concat [list $request_flop $word_flop $grant_flop] [lmap iterm $loads {$iterm getInst}]]
    set centre_x 0
    set centre_y 0
    foreach inst $points {
        lassign [$inst getLocation] x y
        incr centre_x $x
        incr centre_y $y
    }
    dict set centres $lane [list [expr {$centre_x / [llength $points]}] [expr {$centre_y / [llength $points]}]]
}

# Take the nearest free spare of each kind, row by row of the table, so
# that the lanes share the nearest groups fairly.
set used_spares {}
foreach {kind signal inputs} $change {
    foreach lane {0 1 2 3} {
        lassign [dict get $centres $lane] centre_x centre_y
        set spare NULL
        set best 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match "spare_*_$kind" $name] || $name in $used_spares} continue
            set d [distance $inst $centre_x $centre_y]
            if {$spare eq "NULL" || $d < $best} {
                set spare $inst
                set best $d
            }
        }
        if {$spare eq "NULL"} { error "eco: no spare $kind left for lane $lane" }
        lappend used_spares [$spare getName]
        dict set spares $lane $signal $spare
        dict set nets $lane $signal [odb::dbNet_create $block "eco_w5_${signal}_$lane"]
    }
}

# Wire each spare off its ties and onto the lane's nets, then move the
# request's functional loads to the gated request.
set touched {}
set report_rows {}
foreach lane {0 1 2 3} {
    lassign [dict get $centres $lane] centre_x centre_y
    foreach {kind signal inputs} $change {
        set spare [dict get $spares $lane $signal]
        $spare setDoNotTouch 0
        lassign [$spare getLocation] spare_x spare_y
        foreach {pin source} $inputs {
            set iterm [$spare findITerm $pin]
            set tie_net [$iterm getNet]
            dict set touched [$tie_net getName] $tie_net
            if {$source eq "@low"} continue
            switch -- $source {
                @clock { set net [nearest_net $clock_leaves $spare_x $spare_y] }
                @reset { set net [nearest_net $reset_nets $spare_x $spare_y] }
                default { set net [dict get $nets $lane $source] }
            }
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] $net
        }
        set output_net [dict get $nets $lane $signal]
        [$spare findITerm [dict get $output_pin $kind]] connect $output_net
        dict set touched [$output_net getName] $output_net
        $spare setDoNotTouch 1
        lappend report_rows [list $lane $signal [$spare getName] [microns $spare_x] [microns $spare_y] \
            [microns [distance $spare $centre_x $centre_y]]]
    }

    foreach iterm [dict get $request_loads $lane] {
        $iterm disconnect
        $iterm connect [dict get $nets $lane taken]
    }
    set request_net [dict get $nets $lane request]
    dict set touched [$request_net getName] $request_net
    puts "eco: lane $lane wired through [dict size [dict get $spares $lane]] spares around ([microns $centre_x], [microns $centre_y])"
}

# Route the touched nets again: their wires go inside an incremental global
# route, and the detailed router fills in the new guides.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_w5.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_w5_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_w5.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_w5_antennas.log

# A metal-only change: no cell may have come or gone.
if {[llength [$block getInsts]] != $instance_count} {
    error "eco: the instance count changed from $instance_count to [llength [$block getInsts]]"
}

# Write the table of spares for the run record.
set report [open $::env(ECO_REPORT) w]
puts $report "lane\tsignal\tspare\tx_um\ty_um\tfrom_centre_um"
foreach row $report_rows {
    puts $report [join $row \t]
}
puts $report "# nets routed again ([dict size $touched]): [join [lsort [lmap name [dict keys $touched] {plain $name}]] { }]"
close $report
puts "eco: [llength $used_spares] spares used, [dict size $touched] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
