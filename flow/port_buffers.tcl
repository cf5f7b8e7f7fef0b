# Input port buffers beside their pins
#
# Every input port but the clock ports drives one buffer that stands beside
# its pin, so that the block's timing views hold no wire between a pin and
# its first cell lumped into a pin capacitance (the 160 MHz grade's
# views-timing miss at scan_in[8]). A port's own buffer from the placement
# is moved to its pin, or a new one is put there where the port drives more
# than one cell or a cell other than a buffer. The port nets are then kept
# from later repairs, and the legalization that follows keeps each buffer
# within a few rows of its pin. Clock ports keep their tree roots.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set inserted 0

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {[string match *_clk $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue

    # the nearest place inside the core
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]

    # move the port's own buffer, or put a new one in front of its loads
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        $first setLocation $x $y
        $first setPlacementStatus PLACED
        incr moved
    } else {
        set clean [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_buffer_$clean -net_name port_net_$clean
        incr inserted
    }
    $net setDoNotTouch 1
    if {[llength [$net getITerms]] != 1} {
        error "port-buffers: $name drives [llength [$net getITerms]] cells"
    }
}
puts "port-buffers: $moved port buffers moved to their pins, $inserted put in"
