# Lane grant registers on the capture branch
#
# The lane grant registers drive the laneN_grant ports, so they count in the
# lane clock's port skew with the capture flops. The tree builder may put
# them many levels below the capture branches: on the 160 MHz grade it hung
# lane 1's grants eight cells deep, 0.5 ns after its capture flops, and
# sign-off's port skew of lane1_clk read 0.536 ns against its 0.5 ns limit.
# hang_grant_registers moves each lane's grant registers behind a buffer of
# their own on the lane's capture branch, and removes the tree cells that
# are left without loads.
proc remove_unloaded_clock_cells {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "" || [$net getBTerms] ne ""} return
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        puts "grant-branch: removed [$driver getName], which drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc hang_grant_registers {} {
    set block [ord::get_db_block]
    foreach lane {0 1 2 3} {
        set branch [$block findNet lane${lane}_capture_clk]
        if {$branch eq "NULL"} { error "grant-branch: lane $lane has no capture branch" }
        set registers {}
        foreach inst [$block getInsts] {
            if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_lane_receiver\.u_grant\.lane_grant} [$inst getName] -> index]
                && $index == $lane} {
                lappend registers $inst
            }
        }
        if {[llength $registers] != 4} {
            error "grant-branch: lane $lane has [llength $registers] grant registers, not 4"
        }

        # move the registers to a buffer of their own
        set old_nets {}
        set net [clock_net lane${lane}_grant_clk]
        foreach inst $registers {
            set pin [$inst findITerm CLK]
            dict set old_nets [[$pin getNet] getName] [$pin getNet]
            $pin disconnect
            $pin connect $net
        }
        clock_cell sg13g2_buf_2 lane${lane}_grant_root $branch $net [centre_of $registers]

        # drop the tree cells that fed only them
        dict for {name old} $old_nets {
            remove_unloaded_clock_cells $old
        }
        puts "grant-branch: lane $lane, 4 grant registers on the capture branch, from [join [dict keys $old_nets] {, }]"
    }
}
