# Scan chains by location

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Place roughly first where the flow skipped it because every pin is placed,
# so the chains follow where the flops will be.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# kept synchronizer instances from synthesis
set ::synchronizers {}
set channel [open $::env(SYNTH_MODULE_LIST)]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] path module
    if {[regexp {^(sync_2ff|reset_sync)} $module]} { lappend ::synchronizers $path. }
}
close $channel

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc synchronizer_of {inst} {
    set name [plain_name $inst]
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} { return $prefix }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a clock pin back through inverters, buffers and clock gates to its
# port: {port inverted}.
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $inverted] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return [list "" $inverted] }
        set iterm $next
    }
    return [list "" $inverted]
}

# Sort flops in a serpentine over bands of rows, from the south.
proc serpentine {flops} {
    set band 30000
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
}

# collect scan flops with domain, edge and synchronizer stage
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] port inverted
    set domain core
    if {[regexp {^lane(\d)_clk$} $port -> lane]} {
        set domain lane$lane
    } elseif {$port eq "ring_clk"} {
        set domain ring
    } elseif {$port ne "core_clk"} {
        puts "scan: [$inst getName] has no clock port behind it ($port); taken into a core chain"
    }
    set first 0
    set prefix [synchronizer_of $inst]
    if {$prefix ne ""} {
        # the first stage is fed by no flop of its own synchronizer
        set source [driver_of [[$inst findITerm D] getNet]]
        set first [expr {$source eq "" || ![string match sg13g2_*df* [[[$source getInst] getMaster] getName]]
            || [synchronizer_of [$source getInst]] ne $prefix}]
    }
    # A flop whose reset pin is tied has no reset, and a chain that ends on
    # it would drive its scan output with an unknown value in reset.
    set held 0
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        set source [driver_of [$reset getNet]]
        set held [expr {$source ne "" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst $x $y $inverted $first $held]
}

# Chains: lanes 0 to 3, ring, then four core chains of equal length in
# strips from west to east. In a lane chain the falling-edge capture flops
# lead.
proc domain_flops {domains name} {
    if {[dict exists $domains $name]} { return [dict get $domains $name] }
    return {}
}

set chains {}
foreach lane {0 1 2 3} {
    set falling {}
    set rising {}
    foreach flop [domain_flops $domains lane$lane] {
        if {[lindex $flop 3]} { lappend falling $flop } else { lappend rising $flop }
    }
    lappend chains [concat [serpentine $falling] [serpentine $rising]]
}
lappend chains [serpentine [domain_flops $domains ring]]
set core [lsort -integer -index 1 [domain_flops $domains core]]
set count [llength $core]
for {set part 0} {$part < 4} {incr part} {
    set from [expr {$part * $count / 4}]
    set to [expr {($part + 1) * $count / 4 - 1}]
    lappend chains [serpentine [lrange $core $from $to]]
}

# End every chain on a flop with a reset that is not a synchronizer's first
# stage: move the last such flop to the end. A scan output then reads 0 in
# reset, and no chain ends on a first stage.
set reordered {}
foreach chain $chains {
    if {[lindex $chain end 4] || ![lindex $chain end 5]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {![lindex $chain $index 4] && [lindex $chain $index 5]} break
        }
        set flop [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $flop]]
    }
    lappend reordered $chain
}
set chains $reordered

# Connect a bus port bit to a net of its own, making one where it has none.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# stitch: scan_in[k] -> SCD ... Q -> scan_out[k]
set record [open $::env(REPORTS_DIR)/3_scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    set position 0
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name $inst]_scan_q"]
            $q connect $previous
        }
        puts $record "$index\t$position\t[plain_name $inst]"
        incr position
    }

    # take scan_out[k] off its tie cell and onto the chain's last flop
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $previous
    set last [lindex $chain end 0]
    puts [format "scan: chain %d, %d flops, first %s, last %s" $index [llength $chain] \
        [plain_name [lindex $chain 0 0]] [plain_name $last]]
    incr index
}
close $record
