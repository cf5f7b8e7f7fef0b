include = ["signoff/graupel_seq.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq-v4"

# Release 1.2: the V4 change on the release 1.1 database. The RTL and the
# testbench are the copy that make patches with the 1.1 and the 1.2 patches,
# and the synthesized netlist is that RTL synthesized again, so that
# equivalence proves the changed layout against the changed RTL.
design = "build/eco/v4/src/design.json"

[vars]
core_period = "7.2727"

[files]
synth = "build/eco/v4/synth/graupel_seq.v"
def = "build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.def"
gds = "build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.gds"

# A metal-only change: spare cells take the new function where they stand,
# so cells, places, pins, outline and clock trees stay those of release 1.1,
# and the supply layers above Metal5 keep every shape.
[frozen]
start = "build/flow/results/ihp-sg13g2/graupel_seq/eco_w5/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*_flop"]
reason = "release 1.2 is a metal-only revision of the release 1.1 layout; the eight spare flops of the idle hold join core_clk leaves where they stand and are the only new clock sinks, and the sixteen spare flops of releases 1.1 and 1.2 join the scan chains"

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

# the change's 236 nets (new nets, their sources, clock leaves, reset, scan
# and tie nets) and the neighbours that the router moves to fit them
[[goal]]
figure = "nets_rerouted"
max = 280

[[fault]]
# V4: the wait ends at the 900th tick again, so a grant can reach the die
# after its own limit
patch = "tests/cases/faults/v4_wait_ends_at_900.patch"
fails = "bench:run/test=crossing"

[[fault]]
# V5: the idle is no longer held after a wait's end, so a request that the
# die sends before its own limit earns an event grant
patch = "tests/cases/faults/v5_idle_not_held.patch"
fails = "bench:run/test=crossing"
