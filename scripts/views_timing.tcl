# Port slacks of the block or of its timing model

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}

# Read the routed block with its parasitics, or the timing model as the
# only instance of a top level that has the block's ports.
set side $::env(VIEWS_SIDE)
if {$side eq "block"} {
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
} elseif {$side eq "model"} {
    read_liberty $::env(VIEWS_MODEL)
    set ports {}
    set declarations {}
    set netlist [open $::env(VIEWS_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range $name;"
        }
    }
    close $netlist
    if {![llength $ports]} {
        error "no ports found in $::env(VIEWS_NETLIST)"
    }
    set wrapper [file join [file dirname $::env(VIEWS_OUT)] model_top.v]
    set stream [open $wrapper w]
    puts $stream "module graupel_seq_model ([join $ports {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  graupel_seq block ([join [lmap port $ports {format {.%s(%s)} $port $port}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design graupel_seq_model
} else {
    error "VIEWS_SIDE must be block or model"
}

# Take the port delays against the clock edge at the pin, not against the
# tree's mean arrival, because the model has no inner pins to refer to.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: $side, [llength [get_ports *]] ports, corner libraries [llength $::env(VIEWS_LIBS)]"

# worst setup and hold slack through each port
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set rows {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $clocks} {
        lappend rows "$name,[port_slack $port max],[port_slack $port min]"
    }
}
set table [open $::env(VIEWS_OUT) w]
puts $table "port,setup,hold"
puts $table [join [lsort $rows] "\n"]
close $table
puts "views: $side, slacks of [llength $rows] ports in $::env(VIEWS_OUT)"
