# Path classes of the timing records

# classes: name, start pattern, end pattern, matched against the full
# names of the start and end pins or ports
set classes {
    {"inferred gate enables"   *                                      {clockgate*/GATE}}
    {"RTL gate enables"        *                                      {*.u_cell/GATE}}
    {"capture register shift"  *                                      {*u_bank_control.read_word*/SCD}}
    {"capture register shift"  *                                      {*u_row_reader.captured_data*/SCD}}
    {"bank read"               {*.u_bank.u_macro/*}                    *}
    {"row buffer read"         {*.u_row_buffer.u_macro/*}              *}
    {"SRAM inputs"             *                                      {*.u_macro/*}}
    {"write buffer to writer"  {*.u_write_buffer.*}                   {*.u_writer.*}}
    {"merge heads"             {*.u_prefetch.read_index*}              *}
    {"output stream"           {out_ready}                             *}
    {"output stream"           *                                      {out_*}}
    {"timing generator"        {tg_*}                                  *}
    {"reset release"           {*reset*}                               *}
}

proc class_of {start end start_clock end_clock} {
    global classes
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return "crossing $start_clock to $end_clock"
    }
    foreach rule $classes {
        lassign $rule name start_pattern end_pattern
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
            if {$end_clock ne "core_clk" && $name ne "SRAM inputs"} { return "$end_clock $name" }
            return $name
        }
    }
    if {$end_clock eq ""} { return "unclocked" }
    return "$end_clock other"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "" }
    return [get_property $clock full_name]
}

# List the worst path of every endpoint with its class, and return the
# worst path, the failing count and the endpoint count of each class.
proc write_endpoints {check listing_path} {
    set bound [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $bound -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "paths: $check, [llength $paths] endpoints"
    if {[llength $paths] == 0} { fail "no $check paths" }
    set worst [dict create]
    set failing [dict create]
    set total [dict create]
    set listing [open $listing_path w]
    puts $listing "class\tslack_ns\tstart\tend"
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [clock_name [get_property $path startpoint_clock]]
        set end_clock [clock_name [get_property $path endpoint_clock]]
        set class [class_of $start $end $start_clock $end_clock]
        dict incr total $class
        if {![dict exists $failing $class]} { dict set failing $class 0 }
        if {$slack < 0} { dict incr failing $class }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
        puts $listing [format "%s\t%.4f\t%s\t%s" $class $slack $start $end]
    }
    close $listing
    return [list $worst $failing $total]
}
