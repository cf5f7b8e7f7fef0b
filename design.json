{
 "top": "graupel_seq",
 "files": [
  "rtl/graupel_pkg.sv",
  "rtl/event_store_pkg.sv",
  "rtl/bank_control.sv",
  "rtl/bank_writer.sv",
  "rtl/burst_decoder.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_inverter.sv",
  "rtl/config_apply.sv",
  "rtl/config_chain.sv",
  "rtl/config_ring.sv",
  "rtl/event_aligner.sv",
  "rtl/event_merge.sv",
  "rtl/event_store.sv",
  "rtl/gated_fifo.sv",
  "rtl/lane_capture.sv",
  "rtl/lane_fifo_read.sv",
  "rtl/lane_fifo_write.sv",
  "rtl/lane_grant.sv",
  "rtl/lane_receiver.sv",
  "rtl/output_packer.sv",
  "rtl/reset_sync.sv",
  "rtl/row_buffer_control.sv",
  "rtl/row_lane_stage.sv",
  "rtl/row_reader.sv",
  "rtl/row_tracker.sv",
  "rtl/row_write_arbiter.sv",
  "rtl/slot_lane.sv",
  "rtl/slot_scheduler.sv",
  "rtl/slot_timer.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/status_counters.sv",
  "rtl/sync_2ff.sv",
  "rtl/timebase.sv",
  "rtl/window_sequencer.sv",
  "rtl/graupel_seq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.2727,
   "target_ns": 7.2727
  },
  {
   "port": "lane0_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "lane1_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "lane2_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "lane3_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "graupel_tb",
  "files": [
   "tb/graupel_model.sv",
   "tb/graupel_bench.sv",
   "tb/graupel_die.sv",
   "tb/graupel_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=storm",
   "+test=crc",
   "+test=stall",
   "+test=epoch",
   "+test=resets",
   "+test=reconfig",
   "+test=directed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=powerup"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/graupel_model.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}