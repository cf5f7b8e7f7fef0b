# Clock pins held back from the tree builder

set block [ord::get_db_block]

# The tree builder would put the SRAM clock pins on a tree of their own and
# the capture flops deep in the lane tree. Take both off their clock nets
# here; clock_finish.tcl hangs the SRAMs on the register tree and gives each
# lane's capture flops a short branch of their own.
set ::held_sram_pins {}
set ::capture_lanes {}
set ::core_sinks {}

# SRAM clock pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::held_sram_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $::held_sram_pins] SRAM clock pins held back"

# registers straight on core_clk, whose leaf nets take the SRAM pins later
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::core_sinks [[$iterm getInst] getName]
    }
}

# lane_capture instances from synthesis
set prefixes {}
set channel [open $::env(SYNTH_MODULE_LIST)]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] path module
    if {[string match lane_capture* $module]} { lappend prefixes $path. }
}
close $channel

# Sort each capture module's flops by edge: rising ones sit on the lane
# clock port's net, falling ones on the output of the module's inverter.
foreach prefix $prefixes {
    set rising {}
    set falling {}
    set inverter ""
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverter $inst
        } elseif {[string match sg13g2_sdf* $master]} {
            set clock [[$inst findITerm CLK] getNet]
            if {[llength [$clock getBTerms]] > 0} {
                lappend rising $inst
            } else {
                lappend falling $inst
            }
        }
    }
    if {$inverter eq "" || [llength $rising] == 0 || [llength $falling] == 0} {
        error "clock: capture module $prefix has no inverter or flops of one edge"
    }
    set port_net [[[lindex $rising 0] findITerm CLK] getNet]
    set port [[lindex [$port_net getBTerms] 0] getName]
    if {![regexp {^lane(\d)_clk$} $port -> lane]} {
        error "clock: capture flops of $prefix hang on $port, not a lane clock"
    }

    # take the rising flops and the inverter off the lane clock
    foreach inst $rising {
        [$inst findITerm CLK] disconnect
    }
    [$inverter findITerm A] disconnect
    dict set ::capture_lanes $lane [dict create port_net [$port_net getName] \
        rising [lmap inst $rising { $inst getName }] falling [lmap inst $falling { $inst getName }] \
        inverter [$inverter getName]]
    puts [format "clock: lane %d, %d rising and %d falling capture flops held back" $lane \
        [llength $rising] [llength $falling]]
}
if {[dict size $::capture_lanes] != 4} {
    error "clock: found capture flops of [dict size $::capture_lanes] lanes, not 4"
}
