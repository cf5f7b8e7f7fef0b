include = ["signoff/graupel_seq.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq_lp-run"

# Power record only: the low-power revision measured over the whole workload
# run, as release 1.2's 38.94 mW was, beside its figure in the goal's
# window. It is run with --only power (make power-groups-lp) and signs
# nothing off.
design = "build/lp/src/design.json"

[vars]
core_period = "7.2727"

[files]
synth = "build/lp/flow/synth/graupel_seq.v"
def = "build/lp/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
gds = "build/lp/flow/results/ihp-sg13g2/graupel_seq/base/6_final.gds"
