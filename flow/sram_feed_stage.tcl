# Stronger drivers ahead of the SRAM clock pins of the 160 MHz grade
#
# The tree hangs each SRAM clock pin, or the buffer that a distant pin gets,
# on a net one level above the leaves. Where that net's driver is a buf_1
# or buf_2, the added load slows it: on one layout a buf_1 with five loads
# put lane 1 bank 1's B_CLK 0.38 ns after its capture registers, and the
# bank read missed setup by 86 ps. The grade's bank read is its binding
# path, so such a driver becomes a buf_4, which the repair's legalization
# then places.
#
# An SRAM clock pin that lies far from every such net has a buffer of its
# own (clock_finish.tcl), which clocks it a level later than the pins hung
# directly: on the next layout lane 0 bank 1's B_CLK came 0.27 ns after its
# capture registers through that buffer, and the read missed by 35 ps. Such
# a buffer is moved one level up, onto the net that drives its net's driver,
# where that net has room under the fanout limit of 8, so that it stands in
# for the level that it skips.
#
# strengthen_sram_feeds CELL moves each SRAM clock buffer up a level,
# replaces each weaker buffer that drives an SRAM clock pin or the SRAM's own
# clock buffer with CELL, and returns the number of cells changed.
proc strengthen_sram_feeds {cell} {
    set replaced 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
        if {![string match {*/[AB]_CLK} [get_full_name $pin]]} continue

        # the SRAM's own clock buffer, if it has one, moved a level up
        set drivers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match *_CLK_root [get_full_name $drivers]]} {
            set block [ord::get_db_block]
            set own [$block findInst [get_full_name $drivers]]
            set feed [[$own findITerm A] getNet]
            set feed_driver ""
            foreach iterm [$feed getITerms] {
                if {[$iterm isOutputSignal]} { set feed_driver [$iterm getInst] }
            }
            if {$feed_driver ne "" && [string match clkbuf_* [$feed_driver getName]]} {
                set above [[$feed_driver findITerm A] getNet]
                if {$above ne "NULL" && [llength [$above getITerms]] - 1 < 8} {
                    [$own findITerm A] disconnect
                    [$own findITerm A] connect $above
                    incr replaced
                    puts "sram-feed: [$own getName] moved from [$feed getName] to [$above getName]"
                }
            }
            set input [get_pins -of_objects $drivers -filter "direction == input"]
            set drivers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        }
        set master [get_property $drivers ref_name]
        if {$master ne "sg13g2_buf_1" && $master ne "sg13g2_buf_2"} continue
        replace_cell $drivers $cell
        incr replaced
        puts "sram-feed: [get_full_name $drivers] $master to $cell, ahead of [get_full_name $pin]"
    }
    puts "sram-feed: $replaced buffers moved or drivers replaced"
    return $replaced
}
