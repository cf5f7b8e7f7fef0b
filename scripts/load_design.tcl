# Design loading for the timing checks

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { fail "missing file $path" }
    return $path
}

# read the corner's Liberty
foreach lib [need_env TIMING_LIBS] {
    read_liberty [need_file $lib]
}

# read the layout, from the flow's database or from DEF with its LEFs, or
# the hand-off netlist
set design [need_file [need_env TIMING_DESIGN]]
puts "timing: reading $design"
if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[file extension $design] eq ".v"} {
    read_verilog $design
    link_design graupel_seq
} else {
    foreach lef [need_env TIMING_LEFS] {
        read_lef [need_file $lef]
    }
    read_def $design
}

# constraints as after the clock tree, which propagates every clock
set ::clock_tree_built 1
read_sdc [need_file [need_env TIMING_SDC]]

# Extracted parasitics where the routed design has them, the global
# route's wires where a guide file is given, else the placement estimate
# with the platform's wire values.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef [need_file $::env(TIMING_SPEF)]
    set ::parasitics "[file tail $::env(TIMING_SPEF)]"
} elseif {[info exists ::env(TIMING_GUIDES)] && $::env(TIMING_GUIDES) ne ""} {
    source [need_file [need_env TIMING_RC]]
    read_guides [need_file $::env(TIMING_GUIDES)]
    estimate_parasitics -global_routing
    set ::parasitics "the global route"
} else {
    source [need_file [need_env TIMING_RC]]
    estimate_parasitics -placement
    set ::parasitics "the placement estimate"
}
puts "timing: parasitics $::parasitics"

# late (max) or early (min) arrival at a pin, failing where the timer has none
proc arrival {pin transition {bound max}} {
    set value [get_property $pin arrival_${bound}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no $bound $transition arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc pin_of {cell name} {
    set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pins] != 1} { fail "[get_full_name $cell] has no pin $name" }
    return $pins
}
