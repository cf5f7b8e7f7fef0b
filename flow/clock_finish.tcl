# Capture branches, SRAM clock pins and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# centre of instances, in database units
proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Add a one-input clock cell between two nets, near a point.
proc clock_cell {master_name name input output location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set out_pin [expr {[string match sg13g2_inv_* $master_name] ? "Y" : "X"}]
    [$inst findITerm A] connect $input
    [$inst findITerm $out_pin] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# split instances by x into a western and an eastern half
proc halves {insts} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    set middle [expr {([llength $sorted] + 1) / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Capture branch of each lane: a root buffer on the lane clock port's net,
# then two buffers for the rising flops and two inverters for the falling
# ones, the instantiated inverter and a copy of it. Every driver keeps to
# the fanout limit of 8, and both edges pass exactly two cells.
dict for {lane plan} $::capture_lanes {
    set port_net [$block findNet [dict get $plan port_net]]
    set rising [lmap name [dict get $plan rising] { $block findInst $name }]
    set falling [lmap name [dict get $plan falling] { $block findInst $name }]
    set inverter [$block findInst [dict get $plan inverter]]
    set branch [clock_net lane${lane}_capture_clk]
    clock_cell sg13g2_buf_4 lane${lane}_capture_root $port_net $branch [centre_of [concat $rising $falling]]

    set index 0
    foreach group [halves $rising] {
        set net [clock_net lane${lane}_capture_rise_${index}_clk]
        clock_cell sg13g2_buf_2 lane${lane}_capture_rise_$index $branch $net [centre_of $group]
        foreach inst $group {
            [$inst findITerm CLK] connect $net
        }
        incr index
    }

    lassign [halves $falling] west east
    [$inverter findITerm A] connect $branch
    set net [clock_net lane${lane}_capture_fall_1_clk]
    clock_cell [[$inverter getMaster] getName] lane${lane}_capture_fall_1 $branch $net [centre_of $east]
    foreach inst $east {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
    }
    $inverter setLocation {*}[centre_of $west]
    puts [format "clock: lane %d capture branch, %d rising and %d falling flops" $lane \
        [llength $rising] [llength $falling]]
}

# The tree builder clocks the FIFO entry gates early and may leave them on
# the lane clock port's net, which then drives more than the fanout limit
# of 8. Move every load but the two roots behind buffers of their own, at
# most 8 loads to a buffer, split west and east.
set limit 8

proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [split_loads [lrange $sorted $middle end] $limit]]
}

dict for {lane plan} $::capture_lanes {
    set port_net [$block findNet [dict get $plan port_net]]
    set loads [$port_net getITerms]
    if {[llength $loads] <= $limit} continue
    set moved {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[$inst getName] eq "lane${lane}_capture_root" || [string match clkbuf_0_* [$inst getName]]} continue
        lappend moved $iterm
    }
    set index 0
    foreach group [split_loads $moved $limit] {
        set suffix [expr {$index ? "_$index" : ""}]
        set net [clock_net lane${lane}_gate_clk$suffix]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        clock_cell sg13g2_buf_4 lane${lane}_gate_root$suffix $port_net $net [centre_of [lmap iterm $group { $iterm getInst }]]
        incr index
    }
    puts [format "clock: lane %d, %d loads of the port's net moved behind %d buffers" $lane [llength $moved] $index]
}

# Leaf nets of the core_clk tree and their loads.
set leaves {}
foreach name $::core_sinks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "clock: sink $name is gone"; continue }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    dict set leaves [$net getName] [list [centre_of [list $driver]] [expr {[llength [$net getITerms]] - 1}]]
}

# Nets one level above the leaves: each feeds leaf buffers, at whose places
# it can take another load.
set feed_loads {}
set feed_points {}
dict for {name leaf} $leaves {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set feed [$input getNet]
        dict set feed_loads [$feed getName] [expr {[llength [$feed getITerms]] - 1}]
        dict lappend feed_points [$feed getName] [lindex $leaf 0]
    }
}

# Hang each SRAM clock pin on the nearest of those nets that has room under
# the fanout limit. The SRAM is then clocked one cell ahead of the registers
# around it, which its read path into the capture registers needs; the plan
# allows up to 0.3 ns early.
set sram_reach 160
foreach held $::held_sram_pins {
    lassign $held inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name points} $feed_points {
        if {[dict get $feed_loads $name] >= $limit} continue
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock: no net above the leaves of core_clk has room for $inst_name/$pin_name"
    }
    dict set feed_loads $best [expr {[dict get $feed_loads $best] + 1}]
    puts [format "clock: %s/%s on %s, %.1f um from its nearest leaf buffer" $inst_name $pin_name $best \
        [expr {$best_distance / double($dbu)}]]

    # A pin far from every such net gets a buffer of its own beside it. On
    # the 137.5 MHz part of release 1.5 an SRAM clock pin 184.5 um away read
    # 0.755 ns of slew at the slow corner, against the limit of 0.595 ns,
    # while pins up to 151 um away stayed within it on every layout.
    if {$best_distance > $sram_reach * $dbu} {
        set name [string map {\\ "" [ _ ] _ . _ / _} $inst_name]_$pin_name
        set branch [clock_net ${name}_clk]
        clock_cell sg13g2_buf_4 ${name}_root [$block findNet $best] $branch [list $px $py]
        $iterm connect $branch
        puts "clock: $inst_name/$pin_name behind a buffer of its own"
    } else {
        $iterm connect [$block findNet $best]
    }
}

# legalize the new clock cells
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now:
# read the constraints again with the tree in place.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# setup and hold repair at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
