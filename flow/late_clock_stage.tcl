# Stronger tree cells ahead of the latest core_clk pins
#
# Behind a clock gate the tree builder builds a subtree of its own for the
# gate's registers, and where those registers lie far apart it puts weak
# stages into it: on the low-power revision's first release 1.6 layout the
# latest register, a lane 3 write buffer entry, sat behind three inv_1 and
# two buf_1 stages of its gate's subtree and two inv_2 stages of the trunk,
# and its clock came 3.016 ns after the port (target 3.0 ns). The
# registers that the trees leave latest are therefore clocked through
# stronger cells: every inverter or buffer of drive 1 or 2 on the clock path
# of a register within the window of the latest one, on placement
# estimates, becomes the drive 4 cell of the same function. The legalization
# and the repair that follow the tree place the larger cells and mend the
# hold paths that the earlier clock shortens.
#
# strengthen_late_clock WINDOW replaces those cells and returns their
# number.
proc late_clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "late-clock: no arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc strengthen_late_clock {window} {
    set block [ord::get_db_block]
    set sinks {}
    set latest -1e9
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set cell_type [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $cell_type] || [string match *lgcp* $cell_type]} continue
        set arrival [late_clock_arrival $pin]
        lappend sinks [list $pin $arrival]
        set latest [expr {max($latest, $arrival)}]
    }
    if {![llength $sinks]} { error "late-clock: no register clock pin on core_clk" }
    set root [late_clock_arrival [sta::get_port_pin [get_ports core_clk]]]
    puts [format "late-clock: latest register clock %.3f ns after the port, on placement estimates" \
        [expr {$latest - $root}]]

    # the tree cells on the clock paths of the registers in the window
    set late 0
    set cells {}
    foreach sink $sinks {
        lassign $sink pin arrival
        if {$arrival < $latest - $window} continue
        incr late
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} { error "late-clock: no pin [get_full_name $pin] in the database" }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq ""} {
                error "late-clock: clock net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                set input [$inst findITerm CLK]
            } elseif {[regexp {^sg13g2_(inv|buf)_\d+$} $master]} {
                set input [$inst findITerm A]
                dict set cells [$inst getName] $inst
            } else {
                break
            }
            if {$input eq "NULL"} { error "late-clock: [$inst getName] has no clock input" }
            set net [$input getNet]
        }
    }

    set replaced 0
    dict for {name inst} $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(inv|buf)_([12])$} $master -> function drive]} continue
        set stronger [[ord::get_db] findMaster sg13g2_${function}_4]
        if {$stronger eq "NULL" || ![$inst swapMaster $stronger]} {
            error "late-clock: $name could not become sg13g2_${function}_4"
        }
        incr replaced
        puts "late-clock: $name $master to sg13g2_${function}_4"
    }
    puts "late-clock: $late register clock pins within $window ns of the latest, [dict size $cells] tree cells on their paths, $replaced replaced"
    return $replaced
}
