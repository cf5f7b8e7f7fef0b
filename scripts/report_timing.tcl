# Placed timing by clock at the slow corner

# Inputs come from the environment: REPORT_DB (the flow's database),
# REPORT_SDC, REPORT_LIBS (slow corner), REPORT_RC (the platform's wire
# values) and REPORT_OUT (a folder).
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set out $::env(REPORT_OUT)
file mkdir $out

# report every setup endpoint once and add up the misses by capture clock
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $out/endpoints.txt
set worst {}
set total {}
set failing {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -to $clock -digits 3 > $out/endpoints_$name.txt
    set channel [open $out/endpoints_$name.txt]
    set slacks {}
    foreach line [split [read $channel] \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $channel
    set negative [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    dict set worst $name [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    dict set total $name [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    dict set failing $name [llength $negative]
}

set channel [open $out/summary.txt w]
puts $channel [format "%-10s %9s %11s %9s" clock "WNS ns" "TNS ns" failing]
foreach name [dict keys $worst] {
    set line [format "%-10s %9s %11.3f %9d" $name [dict get $worst $name] [dict get $total $name] [dict get $failing $name]]
    puts $channel $line
    puts "timing: $line"
}
close $channel

# the worst paths of each clock in full
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -path_group $name -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 3 > $out/worst_paths_$name.txt
}
report_checks -path_delay max -path_group asynchronous -group_path_count 5 -digits 3 > $out/worst_paths_asynchronous.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/worst_hold.txt
report_design_area
