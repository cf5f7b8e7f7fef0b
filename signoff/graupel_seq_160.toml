include = ["signoff/graupel_seq_160.limits.toml", "signoff/graupel_seq.common.toml"]
name = "graupel_seq_160"

# Release 1.7, the 160 MHz grade: the release 1.2 RTL with the slot timer's
# burst guards counted in 6.25 ns cycles and the mends of releases 1.5 to
# 1.7, laid out again from synthesis. The RTL and the testbench are the copy
# that make patches with the 1.1, 1.2, grade and 1.5 to 1.7 patches, and its
# design file gives core_clk at 6.25 ns.
design = "build/grade160/src/design.json"

[vars]
core_period = "6.25"

[files]
synth = "build/grade160/flow/synth/graupel_seq.v"
def = "build/grade160/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
gds = "build/grade160/flow/results/ihp-sg13g2/graupel_seq/base/6_final.gds"

# The grade drops into the chip floorplan made for release 1.2, whose ports,
# pins, pin order and outline are those of release 1.0's floorplan.
[frozen]
start = "build/flow/results/ihp-sg13g2/graupel_seq/base/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 160 MHz grade is a drop-in part for the chip that holds release 1.2, so its ports, pin shapes and places, pin order and outline are those of release 1.2, which kept release 1.0's floorplan; cells, placement and wiring are laid out afresh"

[[fault]]
# S1: the write buffer behind the held event overflows in the storm
patch = "tests/cases/faults/g160_s1_full_bank_holds_window.patch"
fails = "bench:run/test=storm"

[[fault]]
# S2: events are extended with the wrong upper bits across the wrap
patch = "tests/cases/faults/g160_s2_timebase_not_aligned.patch"
fails = "bench:run/test=epoch"

[[fault]]
# S3: a window starts in the 13.5 us stall while its bank is undrained
patch = "tests/cases/faults/g160_s3_window_starts_undrained.patch"
fails = "bench:run/test=directed"

[[fault]]
# S4: a burst cut by a lane reset is committed with the lane's next burst
patch = "tests/cases/faults/g160_s4_flush_keeps_cut_burst.patch"
fails = "bench:run/test=resets"

[[fault]]
# S5: the bad first burst across the epoch change leaves its events in the wrong epoch
patch = "tests/cases/faults/g160_s5_rollback_keeps_time_high.patch"
fails = "bench:run/test=crc"

[[fault]]
# M2: the first grant after a core reset is an event grant, not an idle grant
patch = "tests/cases/faults/g160_m2_no_idle_after_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
# M3: a request kept through a pause is answered ahead of the die's next one
patch = "tests/cases/faults/g160_m3_request_kept_through_pause.patch"
fails = "bench:run/test=workload"

[[fault]]
# W5: the release 1.1 change taken back, so a request that crosses an event grant is kept
patch = "tests/cases/faults/g160_w5_crossing_request_kept.patch"
fails = "bench:run/test=crossing"

[[fault]]
# V4: the wait ends at the 900th tick again, so a grant can reach the die after its own limit
patch = "tests/cases/faults/g160_v4_wait_ends_at_900.patch"
fails = "bench:run/test=crossing"

[[fault]]
# V5: the idle is no longer held after a wait's end, so a grant can follow the die's limit
patch = "tests/cases/faults/g160_v5_idle_not_held.patch"
fails = "bench:run/test=crossing"

[[fault]]
# G160: the slot guards of 137.5 MHz, so a burst granted at the guard runs into the row slot
patch = "tests/cases/faults/g160_guards_137mhz.patch"
fails = "bench:run/test=storm"

[[fault]]
# K1: a pause grant whose acknowledge was lost on the link is never sent again
patch = "tests/cases/faults/g160_k1_pause_not_repeated.patch"
fails = "bench:run/test=crc"

[[fault]]
# K2: a lane with nothing outstanding gets no idle, so a request lost on the link is never sent again
patch = "tests/cases/faults/g160_k2_no_recovery_idle.patch"
fails = "bench:run/test=crc"

[[fault]]
# K4: the grant pins read 0000 after a core reset, so the die counts on across it
patch = "tests/cases/faults/g160_k4_core_reset_shows_0000.patch"
fails = "bench:run/test=resets"

[[fault]]
# K4: the hold timer does not start at the first grant after a core reset
patch = "tests/cases/faults/g160_k4_no_count_after_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
# K2: no idle hold after a count that started early, so the die requests before its limit
patch = "tests/cases/faults/g160_k2_end_hold_missing.patch"
fails = "bench:run/test=crc"

[[fault]]
# K6: the core reset clears the lane flush copy, so a lane held in reset across the core's release gets a row grant
patch = "tests/cases/faults/g160_k6_flush_copy_cleared.patch"
fails = "bench:run/test=resets"

[[fault]]
# N1: no idle hold after a count that ends outside a pause, so a lost request after a resume leaves a false mark
patch = "tests/cases/faults/g160_n1_no_hold_after_count.patch"
fails = "bench:run/test=crc"

[[fault]]
# N11: a lane reset leaves the restart hold set, so a request lost on that lane is never recovered
patch = "tests/cases/faults/g160_n11_restart_hold_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
# N10: a request decoded in the hold after a count that ended with no request is taken, so its event grant can follow the die's limit
patch = "tests/cases/faults/g160_n10_request_taken_in_hold.patch"
fails = "bench:run/test=resets"

[[fault]]
# N10: the hold after a count does not grow with the restarts in a pause, so after three restarts a request before the die's limit is taken
patch = "tests/cases/faults/g160_n10_hold_not_grown.patch"
fails = "bench:run/test=stall"

[[fault]]
# N10: the hold after a count stops growing at 51 ticks, so after 26 restarts a request before the die's limit is taken
patch = "tests/cases/faults/g160_n10_hold_stops_at_51.patch"
fails = "bench:run/test=stall"

[[fault]]
# N10: the quiet time stops at 63 ticks, so the early count after a hold of 306 ticks ends after the die's limit
name = "g160_n10_quiet_stops_at_63"
patch = "tests/cases/faults/g160_n10_quiet_stops_at_63.patch"
command = "make --no-print-directory grade-hold-probe-again"
says = "FAIL hold-probe"
