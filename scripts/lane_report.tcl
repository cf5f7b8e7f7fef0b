# Lane timing report

set spread_limit 0.5
set offset_limit 1.0
set expected_rows 72
set columns "lane,bit,edge,flop,clock_early_ns,clock_late_ns,data_early_ns,data_late_ns"

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {[llength $argv] < 2} { fail "usage: tclsh lane_report.tcl REPORT.rst CORNER.csv ..." }
set report [lindex $argv 0]
set tables [lrange $argv 1 end]

# read each corner's table; every line must parse
set corners {}
foreach table $tables {
    if {![file readable $table]} { fail "missing corner table $table" }
    set channel [open $table]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set info [dict create]
    set rows {}
    set header 0
    set complete 0
    foreach line $lines {
        if {[regexp {^# (corner|design|parasitics) (.+)$} $line -> key value]} {
            dict set info $key $value
        } elseif {$line eq $columns} {
            set header 1
        } elseif {$header && [regexp {^([0-3]),(data\[[0-7]\]|frame),(rise|fall),([^,]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$} \
                $line -> lane bit edge flop clock_early clock_late data_early data_late]} {
            lappend rows [list $lane $bit $edge $flop $clock_early $clock_late $data_early $data_late]
        } elseif {$line eq "# complete"} {
            set complete 1
        } else {
            fail "$table: unread line '$line'"
        }
    }
    foreach key {corner design parasitics} {
        if {![dict exists $info $key]} { fail "$table: no $key line" }
    }
    if {!$complete} { fail "$table: cut short, no closing line" }
    if {[llength $rows] != $expected_rows} { fail "$table: [llength $rows] capture flops, expected $expected_rows" }
    dict set info rows $rows
    lappend corners $info
    puts "lane-timing: read [dict get $info corner] corner, [llength $rows] flops"
}
set names [lsort [lmap info $corners { dict get $info corner }]]
if {$names ne {fast slow}} { fail "need exactly a slow and a fast corner, read: $names" }

# Per lane and corner: the spread of early and of late clock arrivals, and
# data minus clock on the setup side (late data, early clock) and on the
# hold side (early data, late clock).
set misses {}
set summary {}
foreach info $corners {
    set corner [dict get $info corner]
    foreach lane {0 1 2 3} {
        set early {}
        set late {}
        set offsets {}
        foreach row [dict get $info rows] {
            lassign $row row_lane bit edge flop clock_early clock_late data_early data_late
            if {$row_lane != $lane} continue
            lappend early $clock_early
            lappend late $clock_late
            lappend offsets [expr {$data_late - $clock_early}] [expr {$data_early - $clock_late}]
        }
        set lane_spread [expr {max([spread $early], [spread $late])}]
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set ok [expr {$lane_spread <= $spread_limit && $low >= -$offset_limit && $high <= $offset_limit}]
        lappend summary [list $corner $lane [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
            $lane_spread $low $high $ok]
        if {$lane_spread > $spread_limit} { lappend misses [format "lane %d %s: spread %.3f ns" $lane $corner $lane_spread] }
        if {$low < -$offset_limit || $high > $offset_limit} {
            lappend misses [format "lane %d %s: data minus clock %.3f to %.3f ns" $lane $corner $low $high]
        }
        puts [format "lane-timing: %s lane %d, clock %.3f to %.3f ns, spread %.3f ns, data minus clock %.3f to %.3f ns" \
            $corner $lane {*}[lrange [lindex $summary end] 2 6]]
    }
}

# rst tables
proc rule {widths} {
    return [join [lmap width $widths { string repeat = $width }] "  "]
}
proc row {widths cells} {
    set text {}
    foreach width $widths cell $cells { lappend text [format "%-*s" $width $cell] }
    return [string trimright [join $text "  "]]
}

set first [lindex $corners 0]
set text {}
lappend text "Lane timing" "===========" ""
lappend text "Each lane of graupel_seq captures its eight data bits and its frame flag"
lappend text "on both edges of the lane clock, in 18 flops placed under its pins. This"
lappend text "report gives the clock arrival at every capture flop and, for every bit,"
lappend text "the data delay from the pin to the flop minus the clock delay from the"
set sources [join [lmap corner $corners { format "%s at the %s corner" [dict get $corner parasitics] [dict get $corner corner] }] " and "]
lappend text "clock pin to the flop, on [dict get $first design] with parasitics from"
lappend text "$sources."
lappend text ""
lappend text "The targets are a clock arrival spread of at most $spread_limit ns over the 18"
lappend text "flops of each lane, and data minus clock within plus or minus $offset_limit ns"
lappend text "on every bit, at both corners. Delays include the 5% on-chip variation"
lappend text "derates of the constraints. The setup side is late data minus early"
lappend text "clock and the hold side early data minus late clock. A falling-edge flop"
lappend text "counts from the falling edge at the clock pin. All times are in ns."
lappend text ""
lappend text "Summary" "-------" ""
set widths {6 4 9 9 6 9 10 6}
lappend text [rule $widths]
lappend text [row $widths {corner lane "clock min" "clock max" spread "hold side" "setup side" result}]
lappend text [rule $widths]
foreach entry $summary {
    lassign $entry corner lane least most lane_spread low high ok
    lappend text [row $widths [list $corner $lane [format %.3f $least] [format %.3f $most] [format %.3f $lane_spread] \
        [format %.3f $low] [format %.3f $high] [expr {$ok ? "met" : "missed"}]]]
}
lappend text [rule $widths] ""
lappend text "The hold side column gives the lowest and the setup side column the"
lappend text "highest data minus clock of the lane."
lappend text ""

foreach info $corners {
    set corner [dict get $info corner]
    set title "Bits at the $corner corner"
    lappend text $title [string repeat - [string length $title]] ""
    set widths {4 7 4 11 11 10 10 9 10}
    lappend text [rule $widths]
    lappend text [row $widths {lane bit edge "clock early" "clock late" "data early" "data late" "hold side" "setup side"}]
    lappend text [rule $widths]
    foreach row [lsort -index 0 -integer [dict get $info rows]] {
        lassign $row lane bit edge flop clock_early clock_late data_early data_late
        lappend text [row $widths [list $lane $bit $edge [format %.3f $clock_early] [format %.3f $clock_late] \
            [format %.3f $data_early] [format %.3f $data_late] [format %.3f [expr {$data_early - $clock_late}]] \
            [format %.3f [expr {$data_late - $clock_early}]]]]
    }
    lappend text [rule $widths] ""
}

file mkdir [file dirname $report]
set channel [open $report w]
puts -nonewline $channel [join $text \n]
close $channel
puts "lane-timing: wrote $report"

if {[llength $misses]} {
    foreach miss $misses { puts "lane-timing: missed, $miss" }
    puts "FAIL lane-timing: [llength $misses] of [expr {4 * [llength $corners] * 2}] lane checks missed"
    exit 1
}
puts "PASS lane-timing: every lane within its spread and offset targets at both corners"
