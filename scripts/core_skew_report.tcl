# core_clk skew and insertion delay

set skew_limit 0.6
set insertion_limit 3.0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {[llength $argv] != 1} { fail "usage: tclsh core_skew_report.tcl ARRIVALS.csv" }
set table [lindex $argv 0]
if {![file readable $table]} { fail "missing arrival table $table" }

# every line must parse
set channel [open $table]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set info [dict create]
set arrivals [dict create register {} sram {}]
set header 0
set complete 0
set latest {}
set earliest {}
foreach line $lines {
    if {[regexp {^# (design|parasitics) (.+)$} $line -> key value]} {
        dict set info $key $value
    } elseif {$line eq "kind,pin,arrival_ns"} {
        set header 1
    } elseif {$header && [regexp {^(register|sram),([^,]+),(-?[\d.]+)$} $line -> kind pin arrival]} {
        dict lappend arrivals $kind $arrival
        if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list $pin $arrival] }
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $pin $arrival] }
    } elseif {$line eq "# complete"} {
        set complete 1
    } else {
        fail "$table: unread line '$line'"
    }
}
foreach key {design parasitics} {
    if {![dict exists $info $key]} { fail "$table: no $key line" }
}
if {!$complete} { fail "$table: cut short, no closing line" }
foreach kind {register sram} {
    if {![llength [dict get $arrivals $kind]]} { fail "$table: no $kind clock pin" }
}
puts "core-skew: [dict get $info design], parasitics from [dict get $info parasitics]"

# spread and largest arrival, by kind and over all
set all {}
foreach kind {register sram} {
    set values [dict get $arrivals $kind]
    set all [concat $all $values]
    puts [format "core-skew: %-8s %5d pins, arrival %.3f to %.3f ns" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set insertion [tcl::mathfunc::max {*}$all]
puts [format "core-skew: earliest %.3f ns at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "core-skew: latest %.3f ns at %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "core-skew: skew %.3f ns (target %.1f), insertion delay %.3f ns (target %.1f)" \
    $skew $skew_limit $insertion $insertion_limit]

set misses 0
if {$skew > $skew_limit} {
    puts [format "core-skew: skew missed by %.3f ns" [expr {$skew - $skew_limit}]]
    incr misses
}
if {$insertion > $insertion_limit} {
    puts [format "core-skew: insertion delay missed by %.3f ns" [expr {$insertion - $insertion_limit}]]
    incr misses
}
if {$misses} {
    puts "FAIL core-skew: $misses of 2 targets missed"
    exit 1
}
puts "PASS core-skew: skew and insertion delay within their targets"
