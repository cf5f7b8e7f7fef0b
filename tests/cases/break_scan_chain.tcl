# Broken scan chain

# Tie the scan input of the middle flop of chain 6 low, so that nothing
# passes beyond it. Arguments: netlist, chain record, output netlist.
lassign $argv netlist chains out
set chain 6

# middle flop of the chain
set channel [open $chains]
set flops {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] index position instance
    if {$index eq $chain} { lappend flops $instance }
}
close $channel
if {![llength $flops]} {
    puts "break: no chain $chain in $chains"
    exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# cut its scan input in the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$victim " $text]
if {$start < 0} {
    puts "break: $victim not found in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SCD\([^)]*\)} $statement {.SCD(1'b0)} broken]} {
    puts "break: $victim has no SCD pin"
    exit 1
}
file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel [string replace $text $start $end $broken]
close $channel
puts "break: chain $chain cut at $victim ([llength $flops] flops, position [expr {[llength $flops] / 2}])"
