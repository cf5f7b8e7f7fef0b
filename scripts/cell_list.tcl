# Cell list with clock gates

# Inputs from the environment: CELLS_DB, a database of the flow, and
# CELLS_OUT, the table to write. Each row is one instance: its master, area
# and place, and for a register or SRAM clock pin the clock gate and the
# clock port that drive it.
proc fail {message} {
    puts "FAIL cell-list: $message"
    exit 1
}

foreach name {CELLS_DB CELLS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(CELLS_DB)]} { fail "missing file $::env(CELLS_DB)" }

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell-list: reading [file tail $::env(CELLS_DB)], [llength [$block getInsts]] instances"

# Names are written without the escapes of the database, as the timer and
# the power tables write them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# driver of a net: an instance's output or a block port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return [list none ""]
}

# Walk a clock pin's net up through buffers and inverters to the first clock
# gate and on to the clock port. The walk stops after 64 cells to avoid a
# loop through a miswired net.
proc trace_clock {iterm} {
    set gate -
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list $gate -] }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [list $gate $driver] }
        if {$kind eq "none"} { return [list $gate -] }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            if {$gate eq "-"} { set gate [plain [$driver getName]] }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list $gate "cell:$master"]
        }
    }
    fail "clock of [[$iterm getInst] getName] passes more than 64 cells"
}

# write one row an instance
set out [open $::env(CELLS_OUT) w]
puts $out "instance\tmaster\tarea_um2\tx_um\ty_um\tclock_pin\tclock_gate\tclock_port"
set registers 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set clock_pins {}
    if {![string match *lgcp* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [string match *BIST* $pin]} continue
            lappend clock_pins $iterm
        }
    }
    if {[llength $clock_pins] == 0} {
        puts $out [format "%s\t%s\t%.4f\t%.3f\t%.3f\t-\t-\t-" [plain [$inst getName]] [$master getName] $area \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
    }
    foreach iterm $clock_pins {
        lassign [trace_clock $iterm] gate port
        incr registers
        if {$gate ne "-"} { incr gated }
        puts $out [format "%s\t%s\t%.4f\t%.3f\t%.3f\t%s\t%s\t%s" [plain [$inst getName]] [$master getName] $area \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$iterm getMTerm] getName] $gate $port]
    }
}
close $out
puts "cell-list: $registers register and SRAM clock pins, $gated behind a clock gate"
puts "cell-list: wrote $::env(CELLS_OUT)"
