# Hold cells of one stage

# Inputs from the environment: HOLD_DB, the database of a stage, HOLD_OUT,
# the table to write, and HOLD_BEFORE, this script's table of the stage
# before, or empty for the first stage of a layout. Each hold cell of the
# database is either kept from the stage before or added by this one. An
# added cell carries the register, SRAM and port pins that it feeds.
proc fail {message} {
    puts "FAIL hold-cells: $message"
    exit 1
}

foreach name {HOLD_DB HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(HOLD_DB)]} { fail "missing file $::env(HOLD_DB)" }
set before_path ""
if {[info exists ::env(HOLD_BEFORE)]} { set before_path $::env(HOLD_BEFORE) }

# read the stage before
set before [dict create]
if {$before_path ne ""} {
    if {![file readable $before_path]} { fail "missing file $before_path" }
    set channel [open $before_path]
    set header [gets $channel]
    if {$header ne "instance\tstate\tmaster\tarea_um2\tpins"} { fail "$before_path has no hold cell header" }
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 5} { fail "$before_path line $line_number: [llength $fields] fields, 5 expected" }
        if {[lindex $fields 1] ni {added kept removed}} {
            fail "$before_path line $line_number: unknown state [lindex $fields 1]"
        }
        if {[lindex $fields 1] ne "removed"} { dict set before [lindex $fields 0] 1 }
    }
    close $channel
    puts "hold-cells: [dict size $before] hold cells in [file tail $before_path]"
}

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold-cells: reading [file tail $::env(HOLD_DB)], [llength [$block getInsts]] instances"

# Names are compared and written without the escapes of the database, as
# the timer and the power tables write them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_hold {name} {
    return [regexp {^hold[0-9]+$} $name]
}

# A cell without a clock pin that is not a macro passes the walk on.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Pins reached from a hold cell's output through other hold cells and
# through logic: the register, SRAM and port pins it was put in front of.
proc reached_pins {inst} {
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
                if {[is_hold $load_name] || [is_logic $load_inst]} {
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

# one row a hold cell, then the cells of the stage before that are gone
set out [open $::env(HOLD_OUT) w]
puts $out "instance\tstate\tmaster\tarea_um2\tpins"
set added 0
set kept 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_hold $name]} continue
    dict set present $name 1
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[dict exists $before $name]} {
        incr kept
        puts $out [format "%s\tkept\t%s\t%.4f\t-" $name [$master getName] $area]
        continue
    }
    set pins [reached_pins $inst]
    if {[llength $pins] == 0} { fail "$name drives no pin" }
    incr added
    puts $out [format "%s\tadded\t%s\t%.4f\t%s" $name [$master getName] $area [join $pins " "]]
}
set removed 0
foreach name [dict keys $before] {
    if {[dict exists $present $name]} continue
    incr removed
    puts $out "$name\tremoved\t-\t0\t-"
}
close $out
puts "hold-cells: $added added, $kept kept, $removed removed"
puts "hold-cells: wrote $::env(HOLD_OUT)"
