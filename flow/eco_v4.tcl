# Functional ECO V4 on the release 1.1 database

# Inputs from the environment: ECO_BASE_DB, the routed and filled database
# of release 1.1, ECO_CHAINS_IN, the scan chain record of the stitching, and
# ECO_REPORT and ECO_CHAINS_OUT, the table of changes and the new chain
# record written here.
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

# the one instance whose name, without escapes, matches a pattern
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp -- $pattern [plain [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances" }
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# instances in the fan-in of a net, down to registers, a few levels deep
proc fanin {net depth} {
    set found {}
    set inst [driver $net]
    if {$inst eq "NULL"} { return $found }
    lappend found [$inst getName]
    if {$depth == 0 || [string match "*_DFF*" [$inst getName]]} { return $found }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend found {*}[fanin [$iterm getNet] [expr {$depth - 1}]]
    }
    return $found
}

# The change, one copy a lane. The release 1.1 register lane_discard keeps
# its input and becomes expired_seen of the release 1.2 RTL (seen below):
#   hold_time[1]'   = old | ~waiting                 (a new wait starts at 2)
#   restart         = seen & paused
#   waiting'        = old | restart
#   discard         = seen & ~(toggle_pending & allows)
#   near            = waiting & hold_time[9] & hold_time[8] & hold_time[7]
#   wait_restarted' = restart | (restarted & ~hold_time[3])
#   limit_block'    = near | restarted | seen
#   resume term     = pause_acked & ~limit_block
# Each row gives the spare's kind, the new net that its output drives, its
# inputs and what it is placed near: a pin's cell (@name), the driver of a
# lane net (<name) or an earlier spare. Inputs named @low stay on the
# spare's own tie-low cell, and @high takes the group's tie-high cell. Rows
# on the grant path come first, so that they take the nearest spares, and
# lanes 2 and 3, which have the fewest spares near them, choose first. Every
# input is a register but the old next state of waiting and hold_time[1].
# Buffers keep the new loads off the waiting register, which the grant logic
# reads, and carry the old discard register's output to the far spares.
set change {
    mux2  resume_n      {S block A0 acked_n A1 @high}              @resume
    mux2  stay          {S restart A0 waiting_next A1 @high}       @waiting
    buf   waiting_b     {A waiting}                                <waiting
    mux2  start         {S waiting_b A0 @high A1 timer_next}       @timer
    nor2  restart       {A seen_n B paused_n}                      stay
    buf   seen_b        {A seen}                                   <seen
    inv   seen_n        {A seen_b}                                 restart
    flop  block         {D block_next CLK @clock RESET_B @reset}   @resume
    mux2  block_next    {S near_seen_n A0 @high A1 restarted}      block
    nand2 issue_n       {A toggle B allows}                        @discard
    mux2  marked        {S issue_n A0 @low A1 seen_b}              @discard
    nand2 top_n         {A time9 B time8}                          @time8
    nand2 waiting_top_n {A time7 B waiting_b}                      @time8
    nor2  near          {A top_n B waiting_top_n}                  @time8
    nor2  near_seen_n   {A near B seen_b}                          block_next
    flop  restarted     {D restarted_next CLK @clock RESET_B @reset} block_next
    mux2  restarted_keep {S time3 A0 restarted A1 @low}            restarted
    mux2  restarted_next {S restart A0 restarted_keep A1 @high}    restarted
}
set output_pin {flop Q nand2 Y nor2 Y inv Y mux2 X buf X}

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

# each lane's nets, the pins that change and the lane's centre
foreach lane {0 1 2 3} {
    set prefix "^u_slot_scheduler\\.g_lane\\\[$lane\\\]\\.u_slot_lane\\."
    set discard_flop [find_one "${prefix}lane_discard\\\$_DFF"]
    set timer_flop [find_one "${prefix}hold_time\\\[1\\\]\\\$_DFF"]
    set waiting_flop [find_one "${prefix}waiting\\\$_DFF"]
    set toggle_flop [find_one "${prefix}toggle_pending\\\$_DFF"]
    set allows_flop [find_one "${prefix}grant_allows_events\\\$_DFF"]
    set acked_flop [find_one "${prefix}pause_acked\\\$_DFF"]
    set paused_flop [find_one "${prefix}paused\\\$_DFF"]

    # The acknowledge and the pause flag reset to 1, so synthesis keeps them
    # inverted.
    foreach flop [list $acked_flop $paused_flop] {
        if {![string match "*_PN1*" [$flop getName]]} { error "eco: lane $lane [$flop getName] is not kept inverted" }
    }

    set seen_net [pin_net $discard_flop Q]
    dict set nets $lane seen $seen_net
    dict set nets $lane timer_next [pin_net $timer_flop D]
    dict set nets $lane waiting [pin_net $waiting_flop Q]
    dict set nets $lane waiting_next [pin_net $waiting_flop D]
    dict set nets $lane toggle [pin_net $toggle_flop Q]
    dict set nets $lane allows [pin_net $allows_flop Q]
    dict set nets $lane paused_n [pin_net $paused_flop Q]
    foreach bit {3 7 8 9} {
        dict set nets $lane time$bit [pin_net [find_one "${prefix}hold_time\\\[$bit\\\]\\\$_DFF"] Q]
    }
    set acked_net [pin_net $acked_flop Q]
    dict set nets $lane acked_n $acked_net

    # the resume term: the one functional load of the acknowledge outside
    # its own next state
    set own [fanin [pin_net $acked_flop D] 1]
    set resume_pins {}
    foreach iterm [$acked_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
        if {[[$iterm getInst] getName] in $own} continue
        lappend resume_pins $iterm
    }
    if {[llength $resume_pins] != 1} { error "eco: lane $lane acknowledge has [llength $resume_pins] resume loads" }
    set resume_pin [lindex $resume_pins 0]
    puts "eco: lane $lane resume term [[$resume_pin getInst] getName]/[[$resume_pin getMTerm] getName]"

    # the functional loads of the old discard register move to the new
    # discard net; its scan output stays
    set pins [list [$timer_flop findITerm D] start [$waiting_flop findITerm D] stay $resume_pin resume_n]
    foreach iterm [$seen_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        lappend pins $iterm marked
    }
    dict set moved $lane $pins
    dict set anchors $lane @resume [$resume_pin getInst]
    dict set anchors $lane @discard $discard_flop
    dict set anchors $lane @waiting $waiting_flop
    dict set anchors $lane @timer $timer_flop
    dict set anchors $lane @time8 [find_one "${prefix}hold_time\\\[8\\\]\\\$_DFF"]

    set points [list $discard_flop $timer_flop $waiting_flop $toggle_flop $allows_flop $acked_flop [$resume_pin getInst]]
    set centre_x 0
    set centre_y 0
    foreach inst $points {
        lassign [$inst getLocation] x y
        incr centre_x $x
        incr centre_y $y
    }
    dict set centres $lane [list [expr {$centre_x / [llength $points]}] [expr {$centre_y / [llength $points]}]]
    puts "eco: lane $lane centre ([microns [expr {$centre_x / [llength $points]}]], [microns [expr {$centre_y / [llength $points]}]])"
}

# the tie-high net of a spare's group
proc group_high {spare} {
    regsub {_[a-z0-9]+$} [$spare getName] {_tiehi} tie_name
    set tie [$::block findInst $tie_name]
    if {$tie eq "NULL"} { error "eco: no tie-high cell $tie_name" }
    return [pin_net $tie L_HI]
}

# A spare is free while its output drives nothing.
proc is_free {inst kind} {
    set iterm [$inst findITerm [dict get $::output_pin $kind]]
    return [expr {[$iterm getNet] eq "NULL"}]
}

# Take the nearest free spare of each kind to the row's anchor, row by row
# of the table and lane by lane.
set used_spares {}
foreach {kind signal inputs anchor} $change {
    foreach lane {2 3 0 1} {
        if {[string match @* $anchor]} {
            set near_inst [dict get $anchors $lane $anchor]
        } elseif {[string match <* $anchor]} {
            set near_inst [driver [dict get $nets $lane [string range $anchor 1 end]]]
        } else {
            set near_inst [dict get $spares $lane $anchor]
        }
        lassign [$near_inst getLocation] anchor_x anchor_y
        set spare NULL
        set best 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match "spare_*_$kind" $name] || $name in $used_spares || ![is_free $inst $kind]} continue
            set d [distance $inst $anchor_x $anchor_y]
            if {$spare eq "NULL" || $d < $best} {
                set spare $inst
                set best $d
            }
        }
        if {$spare eq "NULL"} { error "eco: no spare $kind left for lane $lane" }
        lappend used_spares [$spare getName]
        dict set spares $lane $signal $spare
        dict set distances $lane $signal $best
        dict set nets $lane $signal [odb::dbNet_create $block "eco_v4_${signal}_$lane"]
    }
}

# Wire each spare off its ties and onto the lane's nets, then move the
# changed pins to the new nets.
set touched {}
set report_rows {}
set new_flops {}
foreach lane {0 1 2 3} {
    lassign [dict get $centres $lane] centre_x centre_y
    foreach {kind signal inputs anchor} $change {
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
                @high { set net [group_high $spare] }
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
        if {$kind eq "flop"} { lappend new_flops $spare }
        lappend report_rows [list $lane $signal [$spare getName] [microns $spare_x] [microns $spare_y] \
            [microns [dict get $distances $lane $signal]]]
    }

    foreach {iterm signal} [dict get $moved $lane] {
        set old_net [$iterm getNet]
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
        $iterm connect [dict get $nets $lane $signal]
    }
    puts "eco: lane $lane wired through [dict size [dict get $spares $lane]] spares around ([microns $centre_x], [microns $centre_y])"
}

# Scan: the eight W5 count flops and the new flops join the core_clk chains
# 5 to 8, the same number on each. A flop goes between two neighbours of a
# chain, preferably on its own clock leaf, so that the shift paths keep
# their hold margin, and the pairs of least cost are taken first. The flop
# takes the scan input and enable of the flop after it, whose scan input
# then comes from the new flop.
set count_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_flop" $name] || $inst in $new_flops} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL" && [string match clknet_leaf_*_core_clk [[$clock getNet] getName]]} {
        lappend count_flops $inst
    }
}
if {[llength $count_flops] != 8} { error "eco: expected the 8 count flops of release 1.1, found [llength $count_flops]" }
set scan_flops [concat $count_flops $new_flops]
set core_chains {5 6 7 8}
set quota [expr {[llength $scan_flops] / [llength $core_chains]}]
if {$quota * [llength $core_chains] != [llength $scan_flops]} { error "eco: [llength $scan_flops] flops do not share evenly" }

# read the chain record
set chains {}
set record [open $::env(ECO_CHAINS_IN)]
gets $record header
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $record
set chain_names [dict keys $chains]
foreach inst [$block getInsts] { dict set by_name [plain [$inst getName]] $inst }

# The best link of each chain for each flop: near both neighbours, and on
# the flop's clock leaf.
set far [expr {1000 * $dbu}]
foreach flop $scan_flops {
    lassign [$flop getLocation] flop_x flop_y
    set clock [pin_net $flop CLK]
    foreach chain $core_chains {
        set members [dict get $chains $chain]
        set best {}
        for {set position 1} {$position < [llength $members]} {incr position} {
            set front [dict get $by_name [lindex $members [expr {$position - 1}]]]
            set next [dict get $by_name [lindex $members $position]]
            set cost [expr {[distance $front $flop_x $flop_y] + [distance $next $flop_x $flop_y]}]
            if {[pin_net $front CLK] ne $clock} { incr cost $far }
            if {[pin_net $next CLK] ne $clock} { incr cost [expr {$far / 5}] }
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost [$front getName] [$next getName]] }
        }
        dict set options [$flop getName] $chain $best
    }
}

# take the cheapest flop and chain pairs while chains have room
foreach chain $core_chains { dict set added $chain 0 }
set placed {}
set scan_rows {}
while {[llength $placed] < [llength $scan_flops]} {
    set pick {}
    foreach flop $scan_flops {
        if {[$flop getName] in $placed} continue
        foreach chain $core_chains {
            if {[dict get $added $chain] >= $quota} continue
            set option [dict get $options [$flop getName] $chain]
            if {$pick eq {} || [lindex $option 0] < [lindex $pick 0]} { set pick [list [lindex $option 0] $flop $chain {*}[lrange $option 1 2]] }
        }
    }
    lassign $pick cost flop chain front_name next_name
    set front [$block findInst $front_name]
    set next_inst [$block findInst $next_name]

    # link it in front of the next flop
    set scan_in [$next_inst findITerm SCD]
    set scan_net [$scan_in getNet]
    set enable_net [pin_net $next_inst SCE]
    $flop setDoNotTouch 0
    foreach {pin net} [list SCD $scan_net SCE $enable_net] {
        set iterm [$flop findITerm $pin]
        set tie_net [$iterm getNet]
        dict set touched [$tie_net getName] $tie_net
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    $flop setDoNotTouch 1
    $scan_in disconnect
    $scan_in connect [pin_net $flop Q]
    dict set touched [[pin_net $flop Q] getName] [pin_net $flop Q]

    set members [dict get $chains $chain]
    set position [lsearch -exact $members [plain $next_name]]
    if {$position < 1} { error "eco: [plain $next_name] is not in chain $chain" }
    dict set chains $chain [linsert $members $position [$flop getName]]
    dict incr added $chain
    lappend placed [$flop getName]
    lappend scan_rows [list $chain $position [$flop getName] [plain $next_name] \
        [microns [distance $next_inst {*}[$flop getLocation]]] \
        [expr {[pin_net $front CLK] eq [pin_net $flop CLK]}] [expr {[pin_net $next_inst CLK] eq [pin_net $flop CLK]}]]
    puts "eco: [$flop getName] into chain $chain before [plain $next_name]"
}

# Route the touched nets again: their wires go inside an incremental global
# route, and the detailed router fills in the new guides.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_v4.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_v4_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_v4.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_v4_antennas.log

# A metal-only change: no cell may have come or gone.
if {[llength [$block getInsts]] != $instance_count} {
    error "eco: the instance count changed from $instance_count to [llength [$block getInsts]]"
}

# Write the table of spares and scan links for the run record.
set report [open $::env(ECO_REPORT) w]
puts $report "lane\tsignal\tspare\tx_um\ty_um\tfrom_anchor_um"
foreach row $report_rows {
    puts $report [join $row \t]
}
puts $report "# scan links: chain, position, flop, next flop, distance to it (um), same clock leaf as the flop in front, as the next flop"
foreach row $scan_rows {
    puts $report "# [join $row \t]"
}
puts $report "# nets routed again ([dict size $touched]): [join [lsort [lmap name [dict keys $touched] {plain $name}]] { }]"
close $report

# Write the new chain record.
set record [open $::env(ECO_CHAINS_OUT) w]
puts $record $header
foreach chain $chain_names {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $record "$chain\t$position\t$name"
        incr position
    }
}
close $record
puts "eco: [llength $used_spares] spares used, [llength $scan_flops] flops stitched, [dict size $touched] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
