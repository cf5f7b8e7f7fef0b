# graupel_seq scan shift mode

source /opt/signoff/sdc.tcl

# Before clock tree synthesis the flow leaves this unset; port budgets and
# propagation follow it.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks, every clock pin at 25 MHz
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
foreach clock $clocks {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: scan enable and test mode are held high, so every flop takes its
# scan input and the reset pins reach the flops through the bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# lane k ports, 10 ns in and out
foreach lane {0 1 2 3} {
    set reference [at_mean_arrival lane${lane}_clk]
    set inputs [get_ports [list lane${lane}_data* lane${lane}_frame lane${lane}_rst_n]]
    set_input_delay {*}$reference -max 10.0 $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
    set_output_delay {*}$reference -max 10.0 [get_ports lane${lane}_grant*]
    set_output_delay {*}$reference -min 0.0 [get_ports lane${lane}_grant*]
}

# core ports, 10 ns in and out
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n out_ready tg_frame_start tg_us_tick}]
set core_outputs [get_ports {out_data* out_valid out_last}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring ports, 10 ns in and out
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan chain ports on the clock of their chain, 10 ns in and out
set chain_clock {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk core_clk core_clk core_clk core_clk}
foreach clock $chain_clock bit {0 1 2 3 4 5 6 7 8} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 10.0 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$reference -max 10.0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# clock crossings: lane k and core
foreach lane {0 1 2 3} {
    foreach {from to} [list core_clk lane${lane}_clk lane${lane}_clk core_clk] {
        # The clocks stay asynchronous in shift; bound what still crosses to
        # one shift period.
        set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $from] -to [get_clocks $to]
        # A two-flop synchronizer needs no hold check across the crossing.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# clock crossings: ring and core
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    # The clocks stay asynchronous in shift; bound what still crosses to one
    # shift period.
    set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $from] -to [get_clocks $to]
    # A two-flop synchronizer needs no hold check across the crossing.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
