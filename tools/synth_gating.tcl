# Clock gating of the low-power revision, sourced by tools/synth.tcl when
# SYNTH_CLOCK_GATING is set.
#
# Synthesis turns register enables into sg13g2_slgcp_1 gates. Its test
# enable SCE is tied low here; the floorplan hook (flow/gate_test_enable.tcl)
# puts it on scan_en, as for the RTL's own gates.
#
# gatesyn leaves an enable as a multiplexer where the register's clear is
# neither timed nor a reset. The functional constraints bound the reset
# ports by set_max_delay and set_false_path -hold (their release runs through
# the reset synchronizers), and hold test_mode by case analysis alone, so
# the clear of every register behind a reset synchronizer reads as untimed
# and no register with a reset would get a gate. Synthesis therefore reads a
# copy of the constraints in which each reset port and test_mode are plain
# inputs of core_clk. A lane reset port also drives that lane's flush
# synchronizer on core_clk, whose output enables most of the burst decoder
# and aligner; timed at its lane clock, that port would put those enables on
# the lane-to-core exception, and 373 bits kept their multiplexers. The
# layout and sign-off read the constraints unchanged, and time each gate's
# enable at its clock pin.

# Registers that get no gate (review of the low-power plan, P1): the lane
# capture registers, which take both edges; the synchronizers, kept modules
# of their own; and the lane grant registers, whose clock pins the grant
# branch stage moves onto the capture branch, which would leave an inferred
# gate driving nothing.
set gating_except {
    g_lane[*].u_lane_receiver.u_capture/*
    */u_*sync/*
    *_sync/*
    *u_*reset/*
    g_lane[*].u_lane_receiver.u_grant.lane_grant*
}

# Fewest register bits behind one gate (the plan's smallest group) and the
# most, so that a gate's output stays within the fanout limit of 8 and the
# layout builds no tree behind it.
set gating_min_bits [expr {[info exists ::env(SYNTH_GATING_MIN_BITS)] ? $::env(SYNTH_GATING_MIN_BITS) : 2}]
set gating_max_bits 8

# Write the synthesis copy of the constraints FILE to OUT and return OUT.
# The two lines of the reset-port loop that make the exceptions are
# replaced by an input delay of 0 at core_clk; any other count
# of such lines stops the run, so a changed constraints file is not read
# silently the old way.
proc gating_constraints {file out} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set exceptions {
        {set_max_delay -ignore_clock_latency [dict get $period $clock] -from [get_ports $port]}
        {set_false_path -hold -from [get_ports $port]}
    }
    set lines {}
    set found 0
    foreach line [split $text \n] {
        if {[string trim $line] in $exceptions} {
            incr found
            if {$found == 1} {
                lappend lines "    set_input_delay 0.0 -clock core_clk \[get_ports \$port\]"
            }
            continue
        }
        lappend lines $line
    }
    if {$found != 2} {
        error "synth_gating: expected the 2 reset-port exception lines in $file, found $found"
    }
    lappend lines "" "# synthesis only: test_mode as a timed input, so the reset multiplexers read as timed"
    lappend lines "set_input_delay 0.0 -clock core_clk \[get_ports test_mode\]"
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
    return $out
}

proc gating_setup {} {
    set_clock_gating -cells sg13g2_slgcp_1 -except $::gating_except \
        -min_bits $::gating_min_bits -max_bits $::gating_max_bits
}
