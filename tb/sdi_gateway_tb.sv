`timescale 1ns/1ps

module sdi_gateway_tb;
  import sdi_model_pkg::*;
  import sdi_bench_pkg::*;

  // RUN SETTINGS
  string test_name;
  int    seed = 0;
  int    errors = 0;
  int    checks = 0;
  real   core_period = 0.0;
  prng   random;

  // CLOCKS
  logic       core_clk = 0;
  logic       fs_clk = 0;
  logic       ring_clk = 0;
  logic       scan_clk = 0;
  logic [3:0] rx_wclk = 0;
  logic [3:0] tx_wclk = 0;
  bit         clocks_ready = 0;
  real        rx_period [4] = '{default: 0.0};
  real        rx_phase [4] = '{default: 0.0};
  real        tx_period [4] = '{default: 0.0};
  real        tx_nominal [4] = '{default: 0.0};
  real        fs_period = 0.0;
  real        ring_period = 0.0;

  // RESETS
  logic       rst_core_n = '1;
  logic [3:0] rst_rx_n = '1;
  logic [3:0] rst_tx_n = '1;
  logic       rst_fs_n = '1;
  logic       rst_ring_n = '1;
  logic       test_mode = 0;

  // PORTS
  logic [19:0]  sdi_rx_data [4] = '{default: 0};
  logic [3:0]   sdi_rx_valid = 0;
  wire  [19:0]  sdi_tx_data [4];
  wire  [63:0]  pkt_tx_data;
  wire          pkt_tx_valid;
  wire          pkt_tx_first;
  wire          pkt_tx_last;
  wire  [1:0]   pkt_tx_channel;
  logic         pkt_tx_ready = 0;
  logic [63:0]  rx_data [2] = '{default: 0};
  logic [1:0]   rx_valid = 0;
  logic [1:0]   rx_first = 0;
  logic [1:0]   rx_last = 0;
  wire  [1:0]   rx_ready;
  wire  [23:0]  freq_word [4];
  wire  [3:0]   freq_valid;
  logic [135:0] fs_in = 0;
  wire  [135:0] fs_out;
  logic [15:0]  ring_in_data = 0;
  logic         ring_in_valid = 0;
  logic         ring_in_first = 0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [37:0]  scan_out;

  sdi_gateway dut (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .fs_clk         (fs_clk),
    .ring_clk       (ring_clk),
    .rx_wclk0       (rx_wclk[0]),
    .rx_wclk1       (rx_wclk[1]),
    .rx_wclk2       (rx_wclk[2]),
    .rx_wclk3       (rx_wclk[3]),
    .tx_wclk0       (tx_wclk[0]),
    .tx_wclk1       (tx_wclk[1]),
    .tx_wclk2       (tx_wclk[2]),
    .tx_wclk3       (tx_wclk[3]),
    .rst_core_n     (rst_core_n),
    .rst_rx0_n      (rst_rx_n[0]),
    .rst_rx1_n      (rst_rx_n[1]),
    .rst_rx2_n      (rst_rx_n[2]),
    .rst_rx3_n      (rst_rx_n[3]),
    .rst_tx0_n      (rst_tx_n[0]),
    .rst_tx1_n      (rst_tx_n[1]),
    .rst_tx2_n      (rst_tx_n[2]),
    .rst_tx3_n      (rst_tx_n[3]),
    .rst_fs_n       (rst_fs_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (38'd0),
    .scan_out       (scan_out),
    .sdi_rx0_data   (sdi_rx_data[0]),
    .sdi_rx0_valid  (sdi_rx_valid[0]),
    .sdi_tx0_data   (sdi_tx_data[0]),
    .sdi_rx1_data   (sdi_rx_data[1]),
    .sdi_rx1_valid  (sdi_rx_valid[1]),
    .sdi_tx1_data   (sdi_tx_data[1]),
    .sdi_rx2_data   (sdi_rx_data[2]),
    .sdi_rx2_valid  (sdi_rx_valid[2]),
    .sdi_tx2_data   (sdi_tx_data[2]),
    .sdi_rx3_data   (sdi_rx_data[3]),
    .sdi_rx3_valid  (sdi_rx_valid[3]),
    .sdi_tx3_data   (sdi_tx_data[3]),
    .pkt_tx_data    (pkt_tx_data),
    .pkt_tx_valid   (pkt_tx_valid),
    .pkt_tx_first   (pkt_tx_first),
    .pkt_tx_last    (pkt_tx_last),
    .pkt_tx_channel (pkt_tx_channel),
    .pkt_tx_ready   (pkt_tx_ready),
    .pkt_rxa_data   (rx_data[0]),
    .pkt_rxa_valid  (rx_valid[0]),
    .pkt_rxa_first  (rx_first[0]),
    .pkt_rxa_last   (rx_last[0]),
    .pkt_rxa_ready  (rx_ready[0]),
    .pkt_rxb_data   (rx_data[1]),
    .pkt_rxb_valid  (rx_valid[1]),
    .pkt_rxb_first  (rx_first[1]),
    .pkt_rxb_last   (rx_last[1]),
    .pkt_rxb_ready  (rx_ready[1]),
    .freq0_word     (freq_word[0]),
    .freq0_valid    (freq_valid[0]),
    .freq1_word     (freq_word[1]),
    .freq1_valid    (freq_valid[1]),
    .freq2_word     (freq_word[2]),
    .freq2_valid    (freq_valid[2]),
    .freq3_word     (freq_word[3]),
    .freq3_valid    (freq_valid[3]),
    .fs_in          (fs_in),
    .fs_out         (fs_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first)
  );

  `include "tb_report.svh"
  `include "tb_clocks.svh"
  `include "tb_ring.svh"
  `include "tb_links.svh"
  `include "tb_packets.svh"
  `include "tb_playout.svh"
  `include "tb_fs.svh"
  `include "tb_setup.svh"
  `include "tb_packer_resets.svh"
  `include "tb_runs.svh"
  `include "tb_playout_timing.svh"

endmodule
