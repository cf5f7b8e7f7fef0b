# Later clock on the SRAM read capture registers
#
# The bank and row reader capture registers take the SRAM's read data one
# cycle after the macro's clock edge. Clocking them one buffer after their
# own leaf net gives that read path the buffer's delay (the plan, section
# "160 MHz grade": at least 0.1 ns after the macro's clock pin), at the cost
# of the paths that start at them. The tree builder ignores clock latency on
# pins, so the offset is built after the tree, one leaf net at a time.
#
# insert_capture_offset CELL puts one CELL in front of the capture
# registers of each leaf net and returns the number of clock pins moved.
proc insert_capture_offset {cell} {
    set moved 0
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
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name capture_offset \
                -net_name capture_offset
            incr moved [llength $pins]
        }
        puts "capture-offset: $pattern, [dict size $by_net] leaf nets"
    }
    puts "capture-offset: $moved clock pins behind a $cell"
    return $moved
}
