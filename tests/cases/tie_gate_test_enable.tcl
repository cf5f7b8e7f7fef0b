# Clock gate without its test enable

# Tie the test enable SCE of one clock gate that synthesis inferred low, so
# that in shift mode the gate passes no clock while its functional enable is
# low and the registers behind it stop shifting. Arguments: netlist, gate
# instance, output netlist.
lassign $argv netlist gate out

set channel [open $netlist]
set text [read $channel]
close $channel

# the gate's statement
set start [string first "\\$gate " $text]
if {$start < 0} {
    puts "tie-gate: $gate not found in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SCE\([^)]*\)} $statement {.SCE(1'b0)} tied]} {
    puts "tie-gate: $gate has no SCE pin"
    exit 1
}

# write the copy
file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel [string replace $text $start $end $tied]
close $channel
puts "tie-gate: test enable of $gate tied low"
