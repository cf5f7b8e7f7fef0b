# Clock tree by level

proc fail {message} {
    puts "FAIL clock-levels: $message"
    exit 1
}

# check the inputs
foreach name {CLOCK_LEVELS_DB CLOCK_LEVELS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(CLOCK_LEVELS_DB)]} { fail "missing file $::env(CLOCK_LEVELS_DB)" }

read_db $::env(CLOCK_LEVELS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock-levels: reading [file tail $::env(CLOCK_LEVELS_DB)], [llength [$block getInsts]] instances"

# Names are written without the escapes of the database, as the timer and
# the power tables write them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Kind of a cell that carries the clock on, or none. Gates are told apart
# by name, because synthesis names the gates it infers clockgate$_N and the
# RTL wraps each of its own in a u_cell.
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[string match *lgcp* $master]} {
        if {[regexp {^clockgate\$_[0-9]+$} $name]} { return "inferred gate" }
        if {[string match *.u_cell $name]} { return "rtl gate" }
        fail "clock gate $name is neither an RTL gate nor one that synthesis inferred"
    }
    if {[string match sg13g2_buf_* $master]} { return buffer }
    if {[string match sg13g2_inv_* $master]} { return inverter }
    return ""
}

array set input_pin {buffer A inverter A "rtl gate" CLK "inferred gate" CLK}
array set output_pin {buffer X inverter Y "rtl gate" GCLK "inferred gate" GCLK}

# The wire length of a net is the sum of the center lines of its routed
# segments on every layer, as the database holds them. Vias add nothing.
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "net [plain [$net getName]] has no routed wire" }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# Walk the loads of a clock net and every net below it. Each tree cell and
# gate gets its row once its own loads are counted, and the walk returns
# the loads of the net by kind and the register clock pins below it.
proc walk {net clock level behind} {
    set loads [dict create registers 0 srams 0 gates 0 cells 0 other 0]
    set below 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind $inst]

        # walk on from a tree cell or gate
        if {$kind ne "" && $pin eq $::input_pin($kind)} {
            set name [plain [$inst getName]]
            if {[info exists ::rows($name)]} { fail "$name is reached twice, from $clock and [lindex $::rows($name) 1]" }
            set output [$inst findITerm $::output_pin($kind)]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { fail "output of $name is not connected" }
            set child [$output getNet]
            set next $behind
            if {[string match *gate $kind]} {
                dict incr loads gates
                set next [lindex $kind 0]
            } else {
                dict incr loads cells
            }
            set ::rows($name) [list [[$inst getMaster] getName] $clock]
            lappend ::order $name
            lassign [walk $child $clock [expr {$level + 1}] $next] child_loads child_below
            incr below $child_below
            set ::rows($name) [list [[$inst getMaster] getName] $clock [expr {$level + 1}] $kind $behind \
                {*}[dict values $child_loads] $child_below [wire_um $child]]
            continue
        }

        # count the leaf pins
        if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
            dict incr loads srams
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict incr loads registers
            incr below
        } else {
            dict incr loads other
            puts "clock-levels: $clock reaches [plain [$inst getName]] pin $pin, counted as other"
        }
    }
    return [list $loads $below]
}

# walk each clock from its port
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set order {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { fail "clock port $clock is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "clock port $clock has no net" }
    set first [llength $order]
    lassign [walk $net $clock 0 none] loads below
    set rows($clock) [list - $clock 0 port none {*}[dict values $loads] $below [wire_um $net]]
    set order [linsert $order $first $clock]
    if {$below == 0} { fail "no register clock pin below $clock" }

    # report the clock
    set cells [lrange $order [expr {$first + 1}] end]
    set depth 0
    foreach name $cells { set depth [expr {max($depth, [lindex $rows($name) 2])}] }
    puts [format "clock-levels: %-9s %5d cells, %3d levels, %5d register clock pins" $clock [llength $cells] $depth $below]
}

# write one row a port and a cell
set out [open $::env(CLOCK_LEVELS_OUT) w]
puts $out [join {instance master clock level kind behind_gate registers srams gates cells other registers_below wire_um} "\t"]
foreach name $order {
    puts $out [join [list $name {*}[lreplace $rows($name) end end [format %.3f [lindex $rows($name) end]]]] "\t"]
}
close $out

# sum up the walk
set counts [dict create buffer 0 inverter 0 "rtl gate" 0 "inferred gate" 0]
set registers 0
set srams 0
set wire 0.0
foreach name $order {
    lassign $rows($name) master clock level kind behind pins macro_pins
    if {$kind ne "port"} { dict incr counts $kind }
    incr registers $pins
    incr srams $macro_pins
    set wire [expr {$wire + [lindex $rows($name) end]}]
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} { incr gates }
}
set reached [expr {[dict get $counts "rtl gate"] + [dict get $counts "inferred gate"]}]
if {$reached != $gates} { fail "the walk reaches $reached of the $gates clock gates" }
puts [format "clock-levels: %d buffers, %d inverters, %d RTL gates, %d inferred gates, %d register and %d SRAM clock pins, %.0f um of wire" \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts "rtl gate"] \
    [dict get $counts "inferred gate"] $registers $srams $wire]
puts "clock-levels: wrote $::env(CLOCK_LEVELS_OUT)"
