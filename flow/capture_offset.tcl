# Later clock on the SRAM read capture registers

# Inputs from the environment: OFFSET_DB_IN, a clock-tree database,
# OFFSET_DB_OUT, OFFSET_CELL, the buffer to put in front of the capture
# registers' clock pins, and TIMING_LIBS, TIMING_SDC and TIMING_RC.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(OFFSET_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

# Drive the capture registers of each leaf net through one more buffer. The
# tree builder ignores clock latency on pins, so the offset is built here,
# after the tree, one leaf net at a time.
set moved 0
foreach pattern {*u_bank_control.read_word* *u_row_reader.captured_data*} {
    set by_net {}
    foreach cell [get_cells -hierarchical $pattern] {
        set pin [get_pins [get_full_name $cell]/CLK]
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {[dict size $by_net] == 0} {
        puts "FAIL capture-offset: no register matches $pattern"
        exit 1
    }
    foreach {net pins} $by_net {
        insert_buffer -buffer_cell $::env(OFFSET_CELL) -load_pins $pins -buffer_name capture_offset \
            -net_name capture_offset
        incr moved [llength $pins]
    }
    puts "capture-offset: $pattern, [dict size $by_net] leaf nets"
}
puts "capture-offset: $moved clock pins behind a $::env(OFFSET_CELL)"

# legalize the new buffers
detailed_placement
write_db $::env(OFFSET_DB_OUT)
