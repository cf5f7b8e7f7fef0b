include = ["signoff/graupel_seq.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq-w5"

# Release 1.1: the W5 change on the release 1.0 database. The RTL and the
# testbench are the patched copy that make builds from eco/w5, and the
# synthesized netlist is that RTL synthesized again, so that equivalence
# proves the changed layout against the changed RTL.
design = "build/eco/w5/src/design.json"

[vars]
core_period = "7.2727"

[files]
synth = "build/eco/w5/synth/graupel_seq.v"
def = "build/flow/results/ihp-sg13g2/graupel_seq/eco_w5/6_final.def"
gds = "build/flow/results/ihp-sg13g2/graupel_seq/eco_w5/6_final.gds"

# A metal-only change: spare cells take the new function where they stand,
# so cells, places, pins, outline and clock trees stay those of release 1.0.
[frozen]
start = "build/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_flop"]
reason = "release 1.1 is a metal-only revision of the release 1.0 layout; the eight spare flops that hold the W5 word counts join core_clk leaves where they stand, and are the only new clock sinks"

# ECO figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's 104 nets (new nets, their sources, clock leaves, reset and tie
# nets) and the few neighbours that the router moves to fit them
[[goal]]
figure = "nets_rerouted"
max = 130

[[fault]]
# W5: the change taken back, so a request that crosses an event grant is kept
patch = "tests/cases/faults/w5_crossing_request_kept.patch"
fails = "bench:run/test=crossing"
