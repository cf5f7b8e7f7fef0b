# graupel_seq_lp: limits of the low-power revision
# the release 1.2 design at core_clk 137.5 MHz with its power recovered,
# drop-in for the same outline and pins

kind = "block"
kit = "ihp-sg13g2"

# planned size, about 31,000 cells; the size check allows 1.5 times it
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift runs every clock pin at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# pixel-die lanes: DDR, valid 1.5 ns either side of each edge at the pins
[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["func"]
input_ns = [1.5, 3.5]
both_edges = true
against = "pin"

# grant: needed 5.5 ns before the next rising edge, held 0.8 ns after it
[[timing.port]]
name = ["lane*_grant*"]
modes = ["func"]
output_ns = [-0.8, 5.5]
against = "pin"

# output stream to the CSI-2 transmitter
[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

# sensor timing generator
[[timing.port]]
name = ["tg_frame_start", "tg_us_tick"]
modes = ["func"]
input_ns = [0.0, 2.9]

# configuration ring
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 16.0]

# any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and turnaround, from the sustained workload
[[goal]]
figure = "bench_events_per_kcycle"
min = 500

[[goal]]
figure = "bench_row_cycles"
max = 1591.4

[[goal]]
figure = "bench_grant_turnaround_ns"
max = 160

# outline of release 1.2, 2,241.02 x 1,400.64 um, kept so that the revision
# drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
min = 3123000
max = 3155000

# power in functional mode at the typical corner, over the workload's
# sustained traffic: after the start-up backlog, before the drain
[power]
from_ns = 20000
to_ns = 145000

# release 1.2 reads 40.38 mW in that window; the revision takes a fifth off it
[[goal]]
figure = "power_mw"
max = 32.0
