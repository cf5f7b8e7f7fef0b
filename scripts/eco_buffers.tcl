# Cells that an ECO added and the pins they feed

# Inputs from the environment: ECO_DB, the database after the ECO,
# ECO_BEFORE, the cell list of the database before it (cell_list.tcl), and
# ECO_OUT, the table to write. Fill cells are left out, since the ECO places
# them afresh.
proc fail {message} {
    puts "FAIL eco-buffers: $message"
    exit 1
}

foreach name {ECO_DB ECO_BEFORE ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {ECO_DB ECO_BEFORE} {
    if {![file readable $::env($name)]} { fail "missing file $::env($name)" }
}

# read the earlier cell list
set before [dict create]
set channel [open $::env(ECO_BEFORE)]
set header [gets $channel]
if {[lrange [split $header \t] 0 1] ne {instance master}} { fail "$::env(ECO_BEFORE) has no cell list header" }
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 8} { fail "$::env(ECO_BEFORE) line $line_number: [llength $fields] fields, 8 expected" }
    dict set before [lindex $fields 0] [lindex $fields 1]
}
close $channel
puts "eco-buffers: [dict size $before] cells before the ECO"
if {[dict size $before] == 0} { fail "$::env(ECO_BEFORE) lists no cells" }

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names are compared and written without the escapes of the database, as
# the timer and the power tables write them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_fill {master} {
    return [expr {[string match *fill* $master] || [string match *decap* $master]}]
}

# new and resized cells
set added [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    if {![dict exists $before $name]} {
        dict set added $name $inst
    } elseif {[dict get $before $name] ne $master} {
        dict set resized $name $inst
    }
}
puts "eco-buffers: [dict size $added] cells added, [dict size $resized] resized"

# A cell without a clock pin that is not a macro passes the walk on.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Pins reached from a new cell's output through other new cells and
# through logic: the register, SRAM and port pins that the new cell was put
# in front of.
proc reached_pins {inst added} {
    set pins {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || ![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set load_name [plain [$load_inst getName]]
                if {[dict exists $added $load_name] || [is_logic $load_inst]} {
                    if {![dict exists $seen $load_name]} {
                        dict set seen $load_name 1
                        lappend queue $load_inst
                    }
                } else {
                    lappend pins "$load_name/[[$load getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        }
    }
    return [lsort -unique $pins]
}

# one row a new or resized cell
set out [open $::env(ECO_OUT) w]
puts $out "instance\tchange\tmaster\tarea_um2\tpins"
foreach {change cells} [list added $added resized $resized] {
    dict for {name inst} $cells {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set pins [reached_pins $inst $added]
        if {[llength $pins] == 0} { fail "$name drives no pin" }
        puts $out [format "%s\t%s\t%s\t%.4f\t%s" $name $change [$master getName] $area [join $pins " "]]
    }
}
close $out
puts "eco-buffers: wrote $::env(ECO_OUT)"
