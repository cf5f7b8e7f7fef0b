# Pins by edge

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]

# Place pins in a row along an edge, centred on a point, one track multiple
# apart. North and south pins are on Metal2 and west pins on Metal3.
proc place_row {names edge centre pitch} {
    lassign [plan::die] x0 y0 x1 y1
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer Metal2 -location [list $first $y1] -pin_size {0.30 1.00} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -location [list $first $y0] -pin_size {0.30 1.00} -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer Metal3 -location [list $x0 $first] -pin_size {1.00 0.30} -force_to_die_boundary }
        }
        set first [expr {$first + $pitch}]
    }
}

# Lanes on the north edge: the clock in the middle of the data pins, frame
# and reset beside the data, grant bits on the outside.
dict for {lane share} $plan::lane_centre {
    set names [list lane${lane}_grant\[3\] lane${lane}_grant\[2\] lane${lane}_rst_n]
    foreach bit {7 6 5 4} { lappend names lane${lane}_data\[$bit\] }
    lappend names lane${lane}_clk
    foreach bit {3 2 1 0} { lappend names lane${lane}_data\[$bit\] }
    lappend names lane${lane}_frame lane${lane}_grant\[1\] lane${lane}_grant\[0\]
    place_row $names north [expr {$die_x0 + $share * $die_width}] $plan::pin_pitch_north
}

# Output stream on the south edge, centred in the gap between the row buffers.
set names {out_ready out_valid out_last}
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit == 32} { lappend names core_clk }
    lappend names out_data\[$bit\]
}
place_row $names south [expr {($core_x0 + $core_x1) / 2.0}] $plan::pin_pitch_south

# West edge, centred on the gap between the two west pairs, from the south:
# test, ring, timing generator and core.
set names {}
for {set bit 0} {$bit < 9} {incr bit} { lappend names scan_in\[$bit\] scan_out\[$bit\] }
lappend names scan_en test_mode ring_out ring_update ring_shift ring_in ring_rst_n ring_clk
lappend names tg_us_tick tg_frame_start core_rst_n
set gap_centre [expr {$core_y0 + [dict get [plan::stack] gap_centre]}]
place_row $names west $gap_centre $plan::pin_pitch_west
