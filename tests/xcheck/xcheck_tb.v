// Gateway held in reset with idle inputs, then released and watched for unknown control outputs.
`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 8.695;
  localparam real WORD_RX_PERIOD = 13.468;
  localparam real WORD_TX_PERIOD = 13.466;
  localparam real FS_PERIOD = 7.518;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;

  reg core_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg fs_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [3:0] rx_wclk = 4'd0;
  reg [3:0] tx_wclk = 4'd0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  always #(FS_PERIOD / 2) fs_clk = ~fs_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Word clocks start at different phases, as they would from four deserializers.
  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : word_clocks
      initial begin
        #(1.7 * link);
        forever #(WORD_RX_PERIOD / 2) rx_wclk[link] = ~rx_wclk[link];
      end
      initial begin
        #(2.3 * link + 0.9);
        forever #(WORD_TX_PERIOD / 2) tx_wclk[link] = ~tx_wclk[link];
      end
    end
  endgenerate

  // RESETS
  // Every reset is asserted together and held for the specification's minimum
  // length, so each is released at a different time.
  localparam real CORE_RESET = 120.0;
  localparam real WORD_RESET = 41.0;
  localparam real FS_RESET = 23.0;
  localparam real RING_RESET = 120.0;
  localparam real RUN = 5000.0;

  reg       rst_core_n = 1'b1;
  reg [3:0] rst_rx_n = 4'hF;
  reg [3:0] rst_tx_n = 4'hF;
  reg       rst_fs_n = 1'b1;
  reg       rst_ring_n = 1'b1;
  reg       report = 1'b0;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_rx_n = 4'h0;
    rst_tx_n = 4'h0;
    rst_fs_n = 1'b0;
    rst_ring_n = 1'b0;
  end
  initial #(1 + CORE_RESET) rst_core_n = 1'b1;
  initial #(1 + WORD_RESET) rst_rx_n = 4'hF;
  initial #(1 + WORD_RESET) rst_tx_n = 4'hF;
  initial #(1 + FS_RESET) rst_fs_n = 1'b1;
  initial #(1 + RING_RESET) rst_ring_n = 1'b1;

  // OUTPUTS
  wire [37:0]  scan_out;
  wire [19:0]  sdi_tx_data [0:3];
  wire [63:0]  pkt_tx_data;
  wire         pkt_tx_valid;
  wire         pkt_tx_first;
  wire         pkt_tx_last;
  wire [1:0]   pkt_tx_channel;
  wire         pkt_rxa_ready;
  wire         pkt_rxb_ready;
  wire [23:0]  freq_word [0:3];
  wire [3:0]   freq_valid;
  wire [135:0] fs_out;
  wire [15:0]  ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_first;

  // DUT
  // Inputs idle: every valid low, pkt_tx_ready high, data 0, functional mode.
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
    .test_mode      (1'b0),
    .scan_in        (38'd0),
    .scan_out       (scan_out),
    .sdi_rx0_data   (20'd0),
    .sdi_rx0_valid  (1'b0),
    .sdi_tx0_data   (sdi_tx_data[0]),
    .sdi_rx1_data   (20'd0),
    .sdi_rx1_valid  (1'b0),
    .sdi_tx1_data   (sdi_tx_data[1]),
    .sdi_rx2_data   (20'd0),
    .sdi_rx2_valid  (1'b0),
    .sdi_tx2_data   (sdi_tx_data[2]),
    .sdi_rx3_data   (20'd0),
    .sdi_rx3_valid  (1'b0),
    .sdi_tx3_data   (sdi_tx_data[3]),
    .pkt_tx_data    (pkt_tx_data),
    .pkt_tx_valid   (pkt_tx_valid),
    .pkt_tx_first   (pkt_tx_first),
    .pkt_tx_last    (pkt_tx_last),
    .pkt_tx_channel (pkt_tx_channel),
    .pkt_tx_ready   (1'b1),
    .pkt_rxa_data   (64'd0),
    .pkt_rxa_valid  (1'b0),
    .pkt_rxa_first  (1'b0),
    .pkt_rxa_last   (1'b0),
    .pkt_rxa_ready  (pkt_rxa_ready),
    .pkt_rxb_data   (64'd0),
    .pkt_rxb_valid  (1'b0),
    .pkt_rxb_first  (1'b0),
    .pkt_rxb_last   (1'b0),
    .pkt_rxb_ready  (pkt_rxb_ready),
    .freq0_word     (freq_word[0]),
    .freq0_valid    (freq_valid[0]),
    .freq1_word     (freq_word[1]),
    .freq1_valid    (freq_valid[1]),
    .freq2_word     (freq_word[2]),
    .freq2_valid    (freq_valid[2]),
    .freq3_word     (freq_word[3]),
    .freq3_valid    (freq_valid[3]),
    .fs_in          (136'd0),
    .fs_out         (fs_out),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first)
  );

  // CHECKED PORTS
  // Each port is watched from four cycles of its own clock after the last of
  // the resets that hold its logic ends: the synchronizer releases at the
  // second or third edge, and the output register takes one more.
  localparam START = 4;
  wire [14:0] failed;

  xcheck_port #(.NAME("pkt_tx_valid"), .CLOCK("core_clk"), .START(START))
    u_pkt_tx_valid (core_clk, rst_core_n, pkt_tx_valid, report, failed[0]);
  xcheck_port #(.NAME("pkt_tx_first"), .CLOCK("core_clk"), .START(START))
    u_pkt_tx_first (core_clk, rst_core_n, pkt_tx_first, report, failed[1]);
  xcheck_port #(.NAME("pkt_tx_last"), .CLOCK("core_clk"), .START(START))
    u_pkt_tx_last (core_clk, rst_core_n, pkt_tx_last, report, failed[2]);
  xcheck_port #(.NAME("pkt_rxa_ready"), .CLOCK("core_clk"), .START(START))
    u_pkt_rxa_ready (core_clk, rst_core_n, pkt_rxa_ready, report, failed[3]);
  xcheck_port #(.NAME("pkt_rxb_ready"), .CLOCK("core_clk"), .START(START))
    u_pkt_rxb_ready (core_clk, rst_core_n, pkt_rxb_ready, report, failed[4]);
  xcheck_port #(.NAME("freq0_valid"), .CLOCK("core_clk"), .START(START))
    u_freq0_valid (core_clk, rst_core_n, freq_valid[0], report, failed[5]);
  xcheck_port #(.NAME("freq1_valid"), .CLOCK("core_clk"), .START(START))
    u_freq1_valid (core_clk, rst_core_n, freq_valid[1], report, failed[6]);
  xcheck_port #(.NAME("freq2_valid"), .CLOCK("core_clk"), .START(START))
    u_freq2_valid (core_clk, rst_core_n, freq_valid[2], report, failed[7]);
  xcheck_port #(.NAME("freq3_valid"), .CLOCK("core_clk"), .START(START))
    u_freq3_valid (core_clk, rst_core_n, freq_valid[3], report, failed[8]);
  xcheck_port #(.NAME("ring_out_valid"), .CLOCK("ring_clk"), .START(START))
    u_ring_out_valid (ring_clk, rst_ring_n, ring_out_valid, report, failed[9]);
  xcheck_port #(.NAME("ring_out_first"), .CLOCK("ring_clk"), .START(START))
    u_ring_out_first (ring_clk, rst_ring_n, ring_out_first, report, failed[10]);

  // The playout FIFO's word clock side also waits for rst_core_n.
  xcheck_port #(.NAME("sdi_tx0_data"), .CLOCK("tx_wclk0"), .WIDTH(20), .START(START))
    u_sdi_tx0_data (tx_wclk[0], rst_tx_n[0] & rst_core_n, sdi_tx_data[0], report, failed[11]);
  xcheck_port #(.NAME("sdi_tx1_data"), .CLOCK("tx_wclk1"), .WIDTH(20), .START(START))
    u_sdi_tx1_data (tx_wclk[1], rst_tx_n[1] & rst_core_n, sdi_tx_data[1], report, failed[12]);
  xcheck_port #(.NAME("sdi_tx2_data"), .CLOCK("tx_wclk2"), .WIDTH(20), .START(START))
    u_sdi_tx2_data (tx_wclk[2], rst_tx_n[2] & rst_core_n, sdi_tx_data[2], report, failed[13]);
  xcheck_port #(.NAME("sdi_tx3_data"), .CLOCK("tx_wclk3"), .WIDTH(20), .START(START))
    u_sdi_tx3_data (tx_wclk[3], rst_tx_n[3] & rst_core_n, sdi_tx_data[3], report, failed[14]);

  // RUN
  initial begin
    #(1 + CORE_RESET + RUN);
    report = 1'b1;
    #1;
    $display("15 ports, run %0.0f ns past the last release", RUN);
    if (|failed)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
