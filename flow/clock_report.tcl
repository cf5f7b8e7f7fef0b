# Clock tree figures at one corner

# Inputs from the environment: REPORT_DB, REPORT_SDC, REPORT_LIBS (one
# corner), REPORT_RC, REPORT_SPEF (empty for placement estimates),
# REPORT_MODULES (the kept module list) and REPORT_OUT (a file).
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
set out [open $::env(REPORT_OUT) w]

proc say {channel text} {
    puts $channel $text
    puts "clock report: $text"
}

# core_clk over register and SRAM clock pins, rising edge
set arrivals {}
foreach cell [all_registers -clock core_clk] {
    foreach pin [get_pins -quiet [list [get_full_name $cell]/CLK [get_full_name $cell]/A_CLK [get_full_name $cell]/B_CLK]] {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
if {[llength $arrivals] == 0} {
    error "clock report: no register of core_clk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
say $out [format "core_clk sinks %d insertion %.3f ns skew %.3f ns" [llength $arrivals] $latest [expr {$latest - $earliest}]]
say $out "core_clk earliest $earliest_pin"
say $out "core_clk latest $latest_pin"

# Read one timing path to a capture flop's data pin: the data delay from
# the pin (arrival less launch edge and input delay) and the capture clock
# network delay.
proc capture_path {pin delay} {
    set scratch $::env(REPORT_OUT).path
    report_checks -to [get_pins $pin] -path_delay $delay -format full -digits 4 -group_path_count 1 > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    file delete $scratch
    set edges {}
    set input ""
    set arrival ""
    set network ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay} $line -> step]} {
            set input $step
        } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \(propagated\)} $line -> step]} {
            set network $step
        }
    }
    if {[llength $edges] < 2 || $input eq "" || $arrival eq "" || $network eq ""} {
        error "clock report: cannot read the path to $pin"
    }
    return [list [expr {$arrival - [lindex $edges 0] - $input}] $network]
}

# capture flops of each lane, found by the kept module list
set prefixes {}
set channel [open $::env(REPORT_MODULES)]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] path module
    if {[string match lane_capture* $module] && [regexp {g_lane\[(\d)\]} $path -> lane]} {
        dict set prefixes $lane $path
    }
}
close $channel
if {[dict size $prefixes] != 4} {
    error "clock report: found capture modules of [dict size $prefixes] lanes, not 4"
}

# Per lane: spread of the capture clock over the 18 flops, and per bit the
# data delay less the clock delay, on the setup path (late data, early
# clock) and on the hold path (early data, late clock).
foreach lane [lsort [dict keys $prefixes]] {
    set flops [get_cells "[dict get $prefixes $lane].*"]
    set flops [lmap cell $flops { expr {[get_property $cell is_sequential] ? $cell : [continue]} }]
    if {[llength $flops] != 18} {
        error "clock report: lane $lane has [llength $flops] capture flops, not 18"
    }
    set early_clocks {}
    set late_clocks {}
    set differences {}
    foreach cell $flops {
        set name [get_full_name $cell]
        lassign [capture_path $name/D max] late_data early_clock
        lassign [capture_path $name/D min] early_data late_clock
        lappend early_clocks $early_clock
        lappend late_clocks $late_clock
        set setup_side [expr {$late_data - $early_clock}]
        set hold_side [expr {$early_data - $late_clock}]
        lappend differences $setup_side $hold_side
        say $out [format "lane%d %-60s data-clock %+.3f %+.3f ns clock %.3f %.3f ns" $lane $name \
            $setup_side $hold_side $early_clock $late_clock]
    }
    set spread 0.0
    foreach clocks [list $early_clocks $late_clocks] {
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks])}]
    }
    say $out [format "lane%d capture spread %.3f ns data-clock %+.3f .. %+.3f ns" $lane $spread \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
close $out
