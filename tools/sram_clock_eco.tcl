# SRAM clocks on the routed layout, a step of the timing ECO
#
# The tree hangs every SRAM clock pin one level above the leaves
# (clock_finish.tcl), one cell ahead of the registers around it, which the
# read port's path into the capture registers needs. On a routed layout such
# a pin can come more than the core_clk skew target (0.6 ns over the register
# and SRAM clock pins) before the latest register clock pin. Each SRAM clock
# pin that comes more than SRAM_CLOCK_AIM before that register pin gets
# a buffer of its own beside it, which puts it a cell later; a pin still too
# early after that gets a second one. A write port (A, whose read enable is
# tied low in sram_2p_256x32) serves no path that an early clock helps. A read
# port (B) is delayed only while every path from its data outputs keeps
# SRAM_READ_CLOCK_ROOM of setup slack, so the read paths stay closed. The aim
# stays below the target, because the new wires are timed on estimates here
# and extracted only after the ECO. Hold at the SRAM inputs, which the later
# clock worsens, is repaired by the ECO after this step.

proc sram_clock_arrivals {} {
    set latest ""
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $ref] || [string match *lgcp* $ref]} continue
        set value [get_property $pin arrival_max_rise]
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    set clocks {}
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"] {
        foreach port {A B} {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == ${port}_CLK"]
            if {[llength $pin] != 1} continue
            set room ""
            if {$port eq "B"} {
                foreach out [get_pins -of_objects $cell -filter "lib_pin_name =~ B_DOUT*"] {
                    set slack [get_property $out slack_max]
                    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                    if {$room eq "" || $slack < $room} { set room $slack }
                }
            }
            lappend clocks [list [get_full_name $cell] ${port}_CLK [get_property $pin arrival_max_rise] $room]
        }
    }
    if {$latest eq "" || ![llength $clocks]} {
        error "sram-clock: no register or no SRAM clock pin on core_clk"
    }
    return [list $latest $clocks]
}

proc sram_clock_delay {} {
    set block [ord::get_db_block]
    set aim $::env(SRAM_CLOCK_AIM)
    set read_room $::env(SRAM_READ_CLOCK_ROOM)
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    for {set pass 1} {$pass <= 2} {incr pass} {
        lassign [sram_clock_arrivals] latest clocks
        set early {}
        foreach clock $clocks {
            lassign $clock name pin_name arrival room
            if {$latest - $arrival <= $aim} continue
            if {$room ne "" && $room < $read_room} {
                puts [format "sram-clock: %s/%s %.3f ns before the latest register, left: %.3f ns of read slack" \
                    $name $pin_name [expr {$latest - $arrival}] $room]
                continue
            }
            lappend early $clock
        }
        puts [format "sram-clock: pass %d, latest register clock %.3f ns, %d SRAM clock pins to delay, more than %.3f ns before it" \
            $pass $latest [llength $early] $aim]
        if {![llength $early]} break
        foreach clock $early {
            lassign $clock name pin_name arrival room
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin_name]
            set feed [$iterm getNet]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set base [string map {\\ "" [ _ ] _ . _ / _} $name]_${pin_name}_${pass}
            set branch [odb::dbNet_create $block ${base}_clk]
            $branch setSigType CLOCK
            set buffer [odb::dbInst_create $block $master ${base}_delay]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $branch
            [$buffer findITerm VDD] connect [$block findNet VDD]
            [$buffer findITerm VSS] connect [$block findNet VSS]
            $iterm disconnect
            $iterm connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "sram-clock: %s/%s at %.3f ns, %.3f ns before the latest register, behind %s" \
                $name $pin_name $arrival [expr {$latest - $arrival}] [$buffer getName]]
        }
    }
    lassign [sram_clock_arrivals] latest clocks
    foreach clock $clocks {
        lassign $clock name pin_name arrival room
        if {$latest - $arrival > $aim} {
            puts [format "sram-clock: %s/%s still %.3f ns before the latest register" $name $pin_name \
                [expr {$latest - $arrival}]]
        }
    }
}
