# graupel_seq functional mode

source /opt/signoff/sdc.tcl

# Before clock tree synthesis the flow leaves this unset; port budgets and
# propagation follow it.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# A faster grade sets its core_clk period in CORE_CLK_PERIOD; every
# core_clk figure below follows it.
set core_period 7.2727
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_period $::env(CORE_CLK_PERIOD)
}

set period [dict create \
    core_clk  $core_period \
    lane0_clk 10.0 \
    lane1_clk 10.0 \
    lane2_clk 10.0 \
    lane3_clk 10.0 \
    ring_clk  40.0]

# clocks
dict for {clock value} $period {
    create_clock -name $clock -period $value [get_ports $clock]
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls inactive: shift and the reset bypass are timed in
# the scan mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# lane k: DDR data and frame, valid 1.5 ns either side of each edge at the pin
foreach lane {0 1 2 3} {
    set clock lane${lane}_clk
    set capture [get_ports [list lane${lane}_data* lane${lane}_frame]]
    set_input_delay -clock $clock -max 3.5 $capture
    set_input_delay -clock $clock -min 1.5 $capture
    set_input_delay -clock $clock -clock_fall -max 3.5 -add_delay $capture
    set_input_delay -clock $clock -clock_fall -min 1.5 -add_delay $capture
}

# lane k: grant, needed 5.5 ns before the next rising edge and held 0.8 ns after it
foreach lane {0 1 2 3} {
    set grant [get_ports lane${lane}_grant*]
    set_output_delay -clock lane${lane}_clk -max 5.5 $grant
    set_output_delay -clock lane${lane}_clk -min -0.8 $grant
}

# output stream
set core [at_mean_arrival core_clk]
set stream [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$core -max 3.3 $stream
set_output_delay {*}$core -min 0.0 $stream
set_input_delay {*}$core -max 3.6 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# timing generator
set timing [get_ports {tg_frame_start tg_us_tick}]
set_input_delay {*}$core -max 2.9 $timing
set_input_delay {*}$core -min 0.0 $timing

# configuration ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan chain ports, half the period of the chain's clock. A lane chain
# starts on a falling-edge capture flop, so its scan input counts from the
# falling edge.
set chain_clock {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk core_clk core_clk core_clk core_clk}
foreach clock $chain_clock bit {0 1 2 3 4 5 6 7 8} {
    set reference [at_mean_arrival $clock]
    set half [expr {0.5 * [dict get $period $clock]}]
    set edge [expr {$bit < 4 ? "-clock_fall" : ""}]
    set_input_delay {*}$reference {*}$edge -max $half [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$reference {*}$edge -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$reference -max $half [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# reset ports
set reset_clock {
    core_rst_n  core_clk
    lane0_rst_n lane0_clk
    lane1_rst_n lane1_clk
    lane2_rst_n lane2_clk
    lane3_rst_n lane3_clk
    ring_rst_n  ring_clk
}
foreach {port clock} $reset_clock {
    # Reset is asserted asynchronously and released through the domain's reset
    # synchronizer, so the pin only needs a bound of one period of that clock.
    set_max_delay -ignore_clock_latency [dict get $period $clock] -from [get_ports $port]
    # The reset synchronizer takes care of release, so no hold check from the pin.
    set_false_path -hold -from [get_ports $port]
}

# clock crossings: lane k and core
foreach lane {0 1 2 3} {
    foreach {from to} [list core_clk lane${lane}_clk lane${lane}_clk core_clk] {
        # Gray pointers and toggle-qualified words cross here; bound the skew
        # between their bits to the faster period.
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
        # A two-flop synchronizer needs no hold check across the crossing.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# clock crossings: ring and core
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    # Shadow and status words are qualified by a synchronized toggle; bound the
    # skew between their bits to the faster period.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
    # A two-flop synchronizer needs no hold check across the crossing.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
