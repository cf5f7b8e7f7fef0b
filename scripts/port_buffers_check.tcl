# Input port buffer check

# Every input port but the clock ports must drive one buffer whose nearest
# edge lies within PORT_REACH um of its pin. Prints each port that does not
# and fails on any. A delay buffer counts, because the hold repair may resize
# the port's buffer into one, as on out_ready of the 137.5 MHz part of
# release 1.5; it is still one cell beside the pin.
proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL port-buffers: $name is not set"
        exit 1
    }
    return $::env($name)
}
set database [need_env PORT_DB]
set reach [need_env PORT_REACH]
if {![file readable $database]} {
    puts "FAIL port-buffers: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each input port against its loads
set checked 0
set missed 0
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {[string match *_clk $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    incr checked
    set loads [$net getITerms]
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    if {[llength $loads] != 1} {
        puts "port-buffers: $name drives [llength $loads] cells"
        incr missed
        continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - $px, $px - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $py, $py - [$box yMax])}]
    set distance [expr {($dx + $dy) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {!([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) || $distance > $reach} {
        puts [format "port-buffers: %s drives %s (%s) %.1f um from its pin" $name [$inst getName] $master $distance]
        incr missed
    }
}
if {$checked == 0} {
    puts "FAIL port-buffers: no input port found"
    exit 1
}
puts [format "port-buffers: %d input ports, farthest buffer %.1f um from its pin" $checked $farthest]
if {$missed} {
    puts "FAIL port-buffers: $missed of $checked input ports without one buffer within $reach um"
    exit 1
}
puts "PASS port-buffers: every input port drives one buffer within $reach um of its pin"
