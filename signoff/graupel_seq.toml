include = ["signoff/graupel_seq.limits.toml", "signoff/graupel_seq.common.toml"]
design = "design.json"

[vars]
core_period = "7.2727"

[files]
synth = "build/flow/synth/graupel_seq.v"
def = "build/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/graupel_seq/base/6_final.gds"

# design review faults
[[fault]]
# S1: the write buffer behind the held event overflows in the storm
patch = "tests/cases/faults/s1_full_bank_holds_window.patch"
fails = "bench:run/test=storm"

[[fault]]
# S2: events are extended with the wrong upper bits across the wrap
patch = "tests/cases/faults/s2_timebase_not_aligned.patch"
fails = "bench:run/test=epoch"

[[fault]]
# S3: a window starts in the 13.5 us stall while its bank is undrained
patch = "tests/cases/faults/s3_window_starts_undrained.patch"
fails = "bench:run/test=directed"

[[fault]]
# S4: a burst cut by a lane reset is committed with the lane's next burst
patch = "tests/cases/faults/s4_flush_keeps_cut_burst.patch"
fails = "bench:run/test=resets"

[[fault]]
# S5: the bad first burst across the epoch change leaves its bank's events
# in the wrong epoch
patch = "tests/cases/faults/s5_rollback_keeps_time_high.patch"
fails = "bench:run/test=crc"

[[fault]]
# M2: the first grant after a core reset is an event grant, not an idle grant
patch = "tests/cases/faults/m2_no_idle_after_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
# M3: a request kept through a pause is answered ahead of the die's next one
patch = "tests/cases/faults/m3_request_kept_through_pause.patch"
fails = "bench:run/test=workload"
