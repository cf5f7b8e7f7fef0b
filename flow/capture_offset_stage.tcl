# Later clock on the SRAM read capture registers
#
# The bank and row reader capture registers take the SRAM's read data one
# cycle after the macro's clock edge. Clocking them one buffer after their
# own leaf net gives that read path the buffer's delay (the plan, section
# "160 MHz grade": at least 0.1 ns after the macro's clock pin), at the cost
# of the paths that start at them. The tree builder ignores clock latency on
# pins, so the offset is built after the tree, one leaf net at a time. A leaf
# net whose registers already come the given margin after the latest of
# their macros keeps its clock: a buffer there would only widen the skew.
#
# insert_capture_offset CELL ?MARGIN? puts one CELL in front of the capture
# registers of each leaf net that is less than MARGIN ns behind its macros,
# on placement estimates, or of every leaf net without MARGIN, and returns
# the number of clock pins moved.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc insert_capture_offset {cell {margin {}}} {
    # latest clock pin of the macros that each group of capture registers reads
    set bank_macros {}
    set row_macro 0.0
    foreach macro [get_cells -hierarchical *u_macro] {
        set name [get_full_name $macro]
        set latest 0.0
        foreach pin [get_pins -of_objects $macro] {
            if {$margin ne {} && [string match {*/[AB]_CLK} [get_full_name $pin]]} {
                set latest [expr {max($latest, [clock_arrival $pin])}]
            }
        }
        if {[string match *u_row_buffer.u_macro $name]} {
            set row_macro [expr {max($row_macro, $latest)}]
        } else {
            dict set bank_macros [string range $name 0 end-[string length u_bank.u_macro]]read_word $latest
        }
    }

    set moved 0
    set kept 0
    foreach pattern {*u_bank_control.read_word* *u_row_reader.captured_data*} {
        set by_net {}
        foreach register [get_cells -hierarchical $pattern] {
            set pin [get_pins [get_full_name $register]/CLK]
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {[dict size $by_net] == 0} {
            error "capture-offset: no register matches $pattern"
        }
        foreach {net pins} $by_net {
            # the macro behind these registers, and how far behind it they come
            set macro $row_macro
            set register_name [get_full_name [lindex $pins 0]]
            dict for {prefix arrival} $bank_macros {
                if {[string first $prefix $register_name] == 0} {
                    set macro $arrival
                }
            }
            set first 1e9
            if {$margin ne {}} {
                foreach pin $pins {
                    set first [expr {min($first, [clock_arrival $pin])}]
                }
            }
            if {$margin ne {} && $first - $macro >= $margin} {
                incr kept [llength $pins]
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name capture_offset \
                -net_name capture_offset
            incr moved [llength $pins]
        }
        puts "capture-offset: $pattern, [dict size $by_net] leaf nets"
    }
    puts "capture-offset: $moved clock pins behind a $cell, $kept already $margin ns behind their macros"
    return $moved
}
