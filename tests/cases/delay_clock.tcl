# Late clock in an arrival table

# Add a delay (ns) to the given columns, counted from 0, of every row that
# matches a glob, as if part of a clock tree had come out late. Arguments:
# input table, output table, glob, delay, columns.
set columns [lassign $argv in out pattern delay]
set channel [open $in]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set changed 0
set result {}
foreach line $lines {
    if {[string match $pattern $line]} {
        set fields [split $line ,]
        foreach column $columns {
            lset fields $column [format %.4f [expr {[lindex $fields $column] + $delay}]]
        }
        set line [join $fields ,]
        incr changed
    }
    lappend result $line
}
if {!$changed} {
    puts "delay: no row of $in matches $pattern"
    exit 1
}
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $result \n]
close $channel
puts "delay: $changed rows of [file tail $in] made $delay ns later"
