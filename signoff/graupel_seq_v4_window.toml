include = ["signoff/graupel_seq_lp.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq-v4-window"

# Power record only: the release 1.2 layout measured in the low-power
# revision's window of the workload run, so that the revision's power by
# group stands beside release 1.2's over the same stretch of traffic. It is
# run with --only power (make power-groups-lp) and signs nothing off; the
# revision's goal does not apply to release 1.2.
design = "build/eco/v4/src/design.json"

[vars]
core_period = "7.2727"

[files]
synth = "build/eco/v4/synth/graupel_seq.v"
def = "build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.def"
gds = "build/flow/results/ihp-sg13g2/graupel_seq/eco_v4/6_final.gds"
