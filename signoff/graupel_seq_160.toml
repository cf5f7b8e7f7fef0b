include = ["signoff/graupel_seq_160.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq_160"

# Release 1.3, the 160 MHz grade: the release 1.2 RTL with the slot timer's
# burst guards counted in 6.25 ns cycles, laid out again from synthesis.
# The RTL and the testbench are the copy that make patches with the 1.1,
# 1.2 and grade patches, and its design file gives core_clk at 6.25 ns.
design = "build/grade160/src/design.json"

[vars]
core_period = "6.25"

[files]
synth = "build/grade160/flow/synth/graupel_seq.v"
def = "build/grade160/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
gds = "build/grade160/flow/results/ihp-sg13g2/graupel_seq/base/6_final.gds"

# The grade drops into the chip floorplan made for release 1.2.
[frozen]
start = "build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 160 MHz grade is a drop-in part for the chip that holds release 1.2, so its ports, pin shapes and places, pin order and outline are those of release 1.2; cells, placement and wiring are laid out afresh"
