# Clock trees with the port buffers held, before the tree builder
#
# The low-power revision's preparation (lp_clock_prepare.tcl), after which
# each input port's buffer keeps the place that the placement gave it
# beside its pin. The tree builder's legalization and the repairs after it
# otherwise move those buffers with the cells around them: on the 160 MHz
# grade's first release 1.6 layouts the legalization after the tree moved
# lane3_data[2]'s buffer from within 44 um of its pin to 50.3 um (reach
# 50 um). The buffers stay movable until the placement's own legalization
# has placed them; from here on they are fixed.
source [file join [file dirname [info script]] lp_clock_prepare.tcl]

set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [string match *_clk [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        error "port-buffers: [$bterm getName] drives [llength $loads] cells, not its buffer alone"
    }
    [[lindex $loads 0] getInst] setPlacementStatus FIRM
    incr held
}
puts "port-buffers: $held port buffers held in place"
