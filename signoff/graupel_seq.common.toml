# graupel_seq: modes, macros, scan and crossings of every configuration

# Each configuration sets core_period in its [vars]; the constraints read it
# as CORE_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "$core_period" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# The kit's extra rules run on one core. On the release 1.0 layout they ran
# past the check's 180-minute limit twice, so they stay out; a release over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.u_fifo_write.write_gray", "g_lane[*].u_lane_receiver.u_fifo_read.read_gray"]
reason = "Gray-coded pointers of the lane FIFOs, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot_scheduler.g_lane[*].u_slot_lane.grant_toggle"]
reason = "grant toggle from the core, one transition per grant, at least 8 core cycles apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.u_chain.shadow_toggle", "u_config_ring.u_chain.status_seen", "u_config_ring.u_chain.refresh_seen", "u_config_ring.u_apply.status_toggle", "u_config_ring.u_apply.refresh_request"]
reason = "handshake toggles of the ring to core transfers, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_receiver.u_fifo_write.g_entry[*].entry_word"]
to = ["g_lane[*].u_burst_decoder.word_data", "g_lane[*].u_burst_decoder.word_header"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_slot_scheduler.g_lane[*].u_slot_lane.grant_code"]
to = ["g_lane[*].u_lane_receiver.u_grant.lane_grant"]
reason = "grant code held stable from before its toggle until the next grant, loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.u_chain.shadow"]
to = ["u_config_ring.u_apply.config_word"]
reason = "shadow register loaded on the synchronized toggle at most five core cycles (36.4 ns at 137.5 MHz) after the ring edge that inverts it, and changed by the next update no sooner than one ring period (40 ns, ring_clk at 25 MHz at most) later"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.u_apply.status_hold"]
to = ["u_config_ring.u_chain.status_copy"]
reason = "status snapshot held by the core until the ring acknowledges, loaded on the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "core reset port, released through a two-flop synchronizer in the core and in each lane domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane*_rst_n"]
reason = "lane reset ports, released through a synchronizer in the lane domain and, as the lane flush, in the core, whose logic takes the flush through a second two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
reason = "ring reset port, released through a synchronizer in the ring domain and in the core"
