{
 "top": "sdi_channel",
 "files": [
  "rtl/common/cdc_sync.v",
  "rtl/common/clock_gate.v",
  "rtl/common/clock_mux.v",
  "rtl/common/reset_sync.v",
  "rtl/common/sram_512x64.v",
  "rtl/channel/chan_regs.v",
  "rtl/channel/config_register.v",
  "rtl/channel/dpll.v",
  "rtl/channel/dup_check.v",
  "rtl/channel/event_counter.v",
  "rtl/channel/jitter_buffer.v",
  "rtl/channel/played_counter.v",
  "rtl/channel/playout.v",
  "rtl/channel/playout_fifo.v",
  "rtl/channel/playout_unpacker.v",
  "rtl/channel/rx_input.v",
  "rtl/channel/sdi_channel.v",
  "rtl/channel/sdi_rx_front.v",
  "rtl/channel/sdi_tx_back.v",
  "rtl/channel/tx_framer.v",
  "rtl/channel/tx_packer.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "rx_wclk",
   "period_ns": 13.468,
   "target_ns": 13.468
  },
  {
   "port": "tx_wclk",
   "period_ns": 13.466,
   "target_ns": 13.466
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_rx_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_tx_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sdi_gateway_tb",
  "files": [
   "rtl/top/channel_port.v",
   "rtl/top/deskew_fifo.v",
   "rtl/top/fs_pass.v",
   "rtl/top/fs_pass_stage.v",
   "rtl/top/link_deskew.v",
   "rtl/top/link_group_and.v",
   "rtl/top/media_time.v",
   "rtl/top/ring_node.v",
   "rtl/top/rx_classifier.v",
   "rtl/top/sdi_gateway.v",
   "rtl/top/status_counter.v",
   "rtl/top/top_regs.v",
   "rtl/top/tx_arbiter.v",
   "model/sdi_model_pkg.sv",
   "tb/sdi_bench_pkg.sv",
   "tb/sdi_gateway_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=framing",
   "+test=tx_stall",
   "+test=rx_copies",
   "+test=rx_loss",
   "+test=dpll",
   "+test=deskew",
   "+test=registers",
   "+test=resets",
   "+test=reset_sweep +seed=2",
   "+test=rx_overflow",
   "+test=rx_cut_ends"
  ],
  "instance": "dut.u_channel0"
 },
 "spec": "doc/spec.rst",
 "model": "model/sdi_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sdi_channel/config.mk",
  "sdc": [
   "constraints/sdi_channel.flow.sdc"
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