// Gateway top: four channel partitions and the shared logic in the north strip.
module sdi_gateway #(
  parameter DESKEW_DEPTH = 16
) (
  // clocks and resets
  input  wire         core_clk,
  input  wire         scan_clk,
  input  wire         fs_clk,
  input  wire         ring_clk,
  input  wire         rx_wclk0,
  input  wire         rx_wclk1,
  input  wire         rx_wclk2,
  input  wire         rx_wclk3,
  input  wire         tx_wclk0,
  input  wire         tx_wclk1,
  input  wire         tx_wclk2,
  input  wire         tx_wclk3,
  input  wire         rst_core_n,
  input  wire         rst_rx0_n,
  input  wire         rst_rx1_n,
  input  wire         rst_rx2_n,
  input  wire         rst_rx3_n,
  input  wire         rst_tx0_n,
  input  wire         rst_tx1_n,
  input  wire         rst_tx2_n,
  input  wire         rst_tx3_n,
  input  wire         rst_fs_n,
  input  wire         rst_ring_n,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [37:0]  scan_in,
  output wire [37:0]  scan_out,

  // south
  input  wire [19:0]  sdi_rx0_data,
  input  wire         sdi_rx0_valid,
  output wire [19:0]  sdi_tx0_data,
  input  wire [19:0]  sdi_rx1_data,
  input  wire         sdi_rx1_valid,
  output wire [19:0]  sdi_tx1_data,
  input  wire [19:0]  sdi_rx2_data,
  input  wire         sdi_rx2_valid,
  output wire [19:0]  sdi_tx2_data,
  input  wire [19:0]  sdi_rx3_data,
  input  wire         sdi_rx3_valid,
  output wire [19:0]  sdi_tx3_data,

  // north
  output wire [63:0]  pkt_tx_data,
  output wire         pkt_tx_valid,
  output wire         pkt_tx_first,
  output wire         pkt_tx_last,
  output wire [1:0]   pkt_tx_channel,
  input  wire         pkt_tx_ready,
  input  wire [63:0]  pkt_rxa_data,
  input  wire         pkt_rxa_valid,
  input  wire         pkt_rxa_first,
  input  wire         pkt_rxa_last,
  output wire         pkt_rxa_ready,
  input  wire [63:0]  pkt_rxb_data,
  input  wire         pkt_rxb_valid,
  input  wire         pkt_rxb_first,
  input  wire         pkt_rxb_last,
  output wire         pkt_rxb_ready,
  output wire [23:0]  freq0_word,
  output wire         freq0_valid,
  output wire [23:0]  freq1_word,
  output wire         freq1_valid,
  output wire [23:0]  freq2_word,
  output wire         freq2_valid,
  output wire [23:0]  freq3_word,
  output wire         freq3_valid,

  // west and east
  input  wire [135:0] fs_in,
  output wire [135:0] fs_out,
  input  wire [15:0]  ring_in_data,
  input  wire         ring_in_valid,
  input  wire         ring_in_first,
  output wire [15:0]  ring_out_data,
  output wire         ring_out_valid,
  output wire         ring_out_first
);

  // CLOCK ROOTS
  // In test mode every root carries scan_clk. The partitions take it through
  // the core_clk trunk, so it reaches them balanced with the top's registers.
  wire core_clk_root;
  wire fs_clk_root;
  wire ring_clk_root;

  clock_mux u_core_clk_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk_root)
  );

  clock_mux u_fs_clk_mux (
    .func_clk (fs_clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (fs_clk_root)
  );

  clock_mux u_ring_clk_mux (
    .func_clk (ring_clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (ring_clk_root)
  );

  // RESETS
  wire       core_rst_n;
  wire       fs_rst_n;
  wire       ring_rst_n;
  wire [3:0] rx_running;

  reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_fs_reset_sync (
    .clk       (fs_clk_root),
    .rst_in_n  (rst_fs_n),
    .test_mode (test_mode),
    .rst_out_n (fs_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk_root),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // The deskew flushes a link while its rx side is in reset, so each
  // rx reset pin is also brought into core_clk as a level.
  cdc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (0)
  ) u_rx_reset_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_n),
    .d     ({rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n}),
    .q     (rx_running)
  );

  // TEST
  // Scan chains are inserted after synthesis, which connects the top's own
  // six chains.
  assign scan_out[5:0] = 6'd0;

  // PARTITION PINS
  wire [19:0]  channel0_link_data;
  wire         channel0_link_valid;
  wire [19:0]  channel0_desk_data;
  wire         channel0_desk_valid;
  wire         channel0_desk_align;
  wire         channel0_tx_request;
  wire         channel0_tx_grant;
  wire         channel0_tx_ready;
  wire [63:0]  channel0_tx_data;
  wire         channel0_tx_valid;
  wire         channel0_tx_first;
  wire         channel0_tx_last;
  wire [63:0]  channel0_rxa_data;
  wire         channel0_rxa_valid;
  wire         channel0_rxa_first;
  wire         channel0_rxa_last;
  wire         channel0_rxa_ready;
  wire [63:0]  channel0_rxb_data;
  wire         channel0_rxb_valid;
  wire         channel0_rxb_first;
  wire         channel0_rxb_last;
  wire         channel0_rxb_ready;
  wire [23:0]  channel0_freq_word;
  wire         channel0_freq_valid;
  wire [31:0]  channel0_media_time;
  wire         channel0_reg_valid;
  wire         channel0_reg_write;
  wire [7:0]   channel0_reg_addr;
  wire [31:0]  channel0_reg_wdata;
  wire         channel0_reg_ack;
  wire [31:0]  channel0_reg_rdata;

  wire [19:0]  channel1_link_data;
  wire         channel1_link_valid;
  wire [19:0]  channel1_desk_data;
  wire         channel1_desk_valid;
  wire         channel1_desk_align;
  wire         channel1_tx_request;
  wire         channel1_tx_grant;
  wire         channel1_tx_ready;
  wire [63:0]  channel1_tx_data;
  wire         channel1_tx_valid;
  wire         channel1_tx_first;
  wire         channel1_tx_last;
  wire [63:0]  channel1_rxa_data;
  wire         channel1_rxa_valid;
  wire         channel1_rxa_first;
  wire         channel1_rxa_last;
  wire         channel1_rxa_ready;
  wire [63:0]  channel1_rxb_data;
  wire         channel1_rxb_valid;
  wire         channel1_rxb_first;
  wire         channel1_rxb_last;
  wire         channel1_rxb_ready;
  wire [23:0]  channel1_freq_word;
  wire         channel1_freq_valid;
  wire [31:0]  channel1_media_time;
  wire         channel1_reg_valid;
  wire         channel1_reg_write;
  wire [7:0]   channel1_reg_addr;
  wire [31:0]  channel1_reg_wdata;
  wire         channel1_reg_ack;
  wire [31:0]  channel1_reg_rdata;

  wire [19:0]  channel2_link_data;
  wire         channel2_link_valid;
  wire [19:0]  channel2_desk_data;
  wire         channel2_desk_valid;
  wire         channel2_desk_align;
  wire         channel2_tx_request;
  wire         channel2_tx_grant;
  wire         channel2_tx_ready;
  wire [63:0]  channel2_tx_data;
  wire         channel2_tx_valid;
  wire         channel2_tx_first;
  wire         channel2_tx_last;
  wire [63:0]  channel2_rxa_data;
  wire         channel2_rxa_valid;
  wire         channel2_rxa_first;
  wire         channel2_rxa_last;
  wire         channel2_rxa_ready;
  wire [63:0]  channel2_rxb_data;
  wire         channel2_rxb_valid;
  wire         channel2_rxb_first;
  wire         channel2_rxb_last;
  wire         channel2_rxb_ready;
  wire [23:0]  channel2_freq_word;
  wire         channel2_freq_valid;
  wire [31:0]  channel2_media_time;
  wire         channel2_reg_valid;
  wire         channel2_reg_write;
  wire [7:0]   channel2_reg_addr;
  wire [31:0]  channel2_reg_wdata;
  wire         channel2_reg_ack;
  wire [31:0]  channel2_reg_rdata;

  wire [19:0]  channel3_link_data;
  wire         channel3_link_valid;
  wire [19:0]  channel3_desk_data;
  wire         channel3_desk_valid;
  wire         channel3_desk_align;
  wire         channel3_tx_request;
  wire         channel3_tx_grant;
  wire         channel3_tx_ready;
  wire [63:0]  channel3_tx_data;
  wire         channel3_tx_valid;
  wire         channel3_tx_first;
  wire         channel3_tx_last;
  wire [63:0]  channel3_rxa_data;
  wire         channel3_rxa_valid;
  wire         channel3_rxa_first;
  wire         channel3_rxa_last;
  wire         channel3_rxa_ready;
  wire [63:0]  channel3_rxb_data;
  wire         channel3_rxb_valid;
  wire         channel3_rxb_first;
  wire         channel3_rxb_last;
  wire         channel3_rxb_ready;
  wire [23:0]  channel3_freq_word;
  wire         channel3_freq_valid;
  wire [31:0]  channel3_media_time;
  wire         channel3_reg_valid;
  wire         channel3_reg_write;
  wire [7:0]   channel3_reg_addr;
  wire [31:0]  channel3_reg_wdata;
  wire         channel3_reg_ack;
  wire [31:0]  channel3_reg_rdata;

  // UNIT SIDE OF THE PORT REGISTERS
  wire [79:0]  link_data;
  wire [3:0]   link_valid;
  wire [79:0]  desk_data;
  wire [3:0]   desk_valid;
  wire [3:0]   desk_align;
  wire [3:0]   tx_request;
  wire [3:0]   tx_grant;
  wire         tx_ready;
  wire [255:0] tx_data;
  wire [3:0]   tx_valid;
  wire [3:0]   tx_first;
  wire [3:0]   tx_last;
  wire [63:0]  rxa_bus_data;
  wire         rxa_bus_first;
  wire         rxa_bus_last;
  wire [3:0]   rxa_bus_valid;
  wire [3:0]   rxa_ready;
  wire [63:0]  rxb_bus_data;
  wire         rxb_bus_first;
  wire         rxb_bus_last;
  wire [3:0]   rxb_bus_valid;
  wire [3:0]   rxb_ready;
  wire [31:0]  media_time;
  wire [3:0]   reg_valid;
  wire         reg_write;
  wire [7:0]   reg_address;
  wire [31:0]  reg_wdata;
  wire [3:0]   reg_ack;
  wire [127:0] reg_rdata;
  wire [95:0]  freq_word;
  wire [3:0]   freq_valid;

  assign freq0_word = freq_word[23:0];
  assign freq1_word = freq_word[47:24];
  assign freq2_word = freq_word[71:48];
  assign freq3_word = freq_word[95:72];
  assign freq0_valid = freq_valid[0];
  assign freq1_valid = freq_valid[1];
  assign freq2_valid = freq_valid[2];
  assign freq3_valid = freq_valid[3];

  // REGISTER RING AND BANK
  wire         access_valid;
  wire         access_write;
  wire [3:0]   access_target;
  wire [9:0]   access_index;
  wire [31:0]  access_wdata;
  wire         access_done;
  wire [31:0]  access_rdata;
  wire         access_refused;
  wire [1:0]   link_mode;
  wire [31:0]  media_rate;
  wire         media_load;
  wire [31:0]  media_load_value;
  wire [3:0]   deskew_aligned;
  wire         deskew_flush_event;
  wire [127:0] match_a_ip;
  wire [67:0]  match_a_port;
  wire [127:0] match_b_ip;
  wire [67:0]  match_b_port;
  wire         unmatched_a_event;
  wire         unmatched_b_event;
  wire         dropped_reset_a_event;
  wire         dropped_reset_b_event;
  wire         grant_event;

  ring_node #(
    .NODE_ADDRESS (6'd1)
  ) u_ring_node (
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_target  (access_target),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_refused (access_refused)
  );

  top_regs u_top_regs (
    .clk                   (core_clk_root),
    .rst_n                 (core_rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_target         (access_target),
    .access_index          (access_index),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .access_refused        (access_refused),
    .link_mode             (link_mode),
    .media_rate            (media_rate),
    .media_load            (media_load),
    .media_load_value      (media_load_value),
    .media_time            (media_time),
    .deskew_aligned        (deskew_aligned),
    .deskew_flush_event    (deskew_flush_event),
    .match_a_ip            (match_a_ip),
    .match_a_port          (match_a_port),
    .match_b_ip            (match_b_ip),
    .match_b_port          (match_b_port),
    .unmatched_a_event     (unmatched_a_event),
    .unmatched_b_event     (unmatched_b_event),
    .dropped_reset_a_event (dropped_reset_a_event),
    .dropped_reset_b_event (dropped_reset_b_event),
    .grant_event           (grant_event),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  // MEDIA TIME
  media_time u_media_time (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .rate       (media_rate),
    .load       (media_load),
    .load_value (media_load_value),
    .time_count (media_time)
  );

  // DESKEW
  wire [3:0] rx_reset;

  assign rx_reset = ~rx_running;

  link_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_link_deskew (
    .clk         (core_clk_root),
    .rst_n       (core_rst_n),
    .link_mode   (link_mode),
    .rx_reset    (rx_reset),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .desk_data   (desk_data),
    .desk_valid  (desk_valid),
    .desk_align  (desk_align),
    .aligned     (deskew_aligned),
    .flush_event (deskew_flush_event)
  );

  // TX ARBITER
  tx_arbiter u_tx_arbiter (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .tx_request     (tx_request),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_grant       (tx_grant),
    .tx_ready       (tx_ready),
    .pkt_tx_data    (pkt_tx_data),
    .pkt_tx_valid   (pkt_tx_valid),
    .pkt_tx_first   (pkt_tx_first),
    .pkt_tx_last    (pkt_tx_last),
    .pkt_tx_channel (pkt_tx_channel),
    .pkt_tx_ready   (pkt_tx_ready),
    .grant_event    (grant_event)
  );

  // RX CLASSIFIERS
  rx_classifier u_rx_classifier_a (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n),
    .pkt_data            (pkt_rxa_data),
    .pkt_valid           (pkt_rxa_valid),
    .pkt_first           (pkt_rxa_first),
    .pkt_last            (pkt_rxa_last),
    .pkt_ready           (pkt_rxa_ready),
    .match_ip            (match_a_ip),
    .match_port          (match_a_port),
    .channel_ready       (rxa_ready),
    .bus_data            (rxa_bus_data),
    .bus_first           (rxa_bus_first),
    .bus_last            (rxa_bus_last),
    .bus_valid           (rxa_bus_valid),
    .unmatched_event     (unmatched_a_event),
    .dropped_reset_event (dropped_reset_a_event)
  );

  rx_classifier u_rx_classifier_b (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n),
    .pkt_data            (pkt_rxb_data),
    .pkt_valid           (pkt_rxb_valid),
    .pkt_first           (pkt_rxb_first),
    .pkt_last            (pkt_rxb_last),
    .pkt_ready           (pkt_rxb_ready),
    .match_ip            (match_b_ip),
    .match_port          (match_b_port),
    .channel_ready       (rxb_ready),
    .bus_data            (rxb_bus_data),
    .bus_first           (rxb_bus_first),
    .bus_last            (rxb_bus_last),
    .bus_valid           (rxb_bus_valid),
    .unmatched_event     (unmatched_b_event),
    .dropped_reset_event (dropped_reset_b_event)
  );

  // FRAME-STORE PASS-THROUGH
  fs_pass u_fs_pass (
    .fs_clk   (fs_clk_root),
    .fs_rst_n (fs_rst_n),
    .fs_in    (fs_in),
    .fs_out   (fs_out)
  );

  // CHANNEL 0
  channel_port u_port0 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .top_desk_data  (desk_data[19:0]),
    .top_desk_valid (desk_valid[0]),
    .top_desk_align (desk_align[0]),
    .top_tx_grant   (tx_grant[0]),
    .top_tx_ready   (tx_ready),
    .top_rxa_data   (rxa_bus_data),
    .top_rxa_valid  (rxa_bus_valid[0]),
    .top_rxa_first  (rxa_bus_first),
    .top_rxa_last   (rxa_bus_last),
    .top_rxb_data   (rxb_bus_data),
    .top_rxb_valid  (rxb_bus_valid[0]),
    .top_rxb_first  (rxb_bus_first),
    .top_rxb_last   (rxb_bus_last),
    .top_media_time (media_time),
    .top_reg_valid  (reg_valid[0]),
    .top_reg_write  (reg_write),
    .top_reg_addr   (reg_address),
    .top_reg_wdata  (reg_wdata),
    .desk_data      (channel0_desk_data),
    .desk_valid     (channel0_desk_valid),
    .desk_align     (channel0_desk_align),
    .tx_grant       (channel0_tx_grant),
    .tx_ready       (channel0_tx_ready),
    .rxa_data       (channel0_rxa_data),
    .rxa_valid      (channel0_rxa_valid),
    .rxa_first      (channel0_rxa_first),
    .rxa_last       (channel0_rxa_last),
    .rxb_data       (channel0_rxb_data),
    .rxb_valid      (channel0_rxb_valid),
    .rxb_first      (channel0_rxb_first),
    .rxb_last       (channel0_rxb_last),
    .media_time     (channel0_media_time),
    .reg_valid      (channel0_reg_valid),
    .reg_write      (channel0_reg_write),
    .reg_addr       (channel0_reg_addr),
    .reg_wdata      (channel0_reg_wdata),
    .link_data      (channel0_link_data),
    .link_valid     (channel0_link_valid),
    .tx_request     (channel0_tx_request),
    .tx_data        (channel0_tx_data),
    .tx_valid       (channel0_tx_valid),
    .tx_first       (channel0_tx_first),
    .tx_last        (channel0_tx_last),
    .rxa_ready      (channel0_rxa_ready),
    .rxb_ready      (channel0_rxb_ready),
    .freq_word      (channel0_freq_word),
    .freq_valid     (channel0_freq_valid),
    .reg_ack        (channel0_reg_ack),
    .reg_rdata      (channel0_reg_rdata),
    .top_link_data  (link_data[19:0]),
    .top_link_valid (link_valid[0]),
    .top_tx_request (tx_request[0]),
    .top_tx_data    (tx_data[63:0]),
    .top_tx_valid   (tx_valid[0]),
    .top_tx_first   (tx_first[0]),
    .top_tx_last    (tx_last[0]),
    .top_rxa_ready  (rxa_ready[0]),
    .top_rxb_ready  (rxb_ready[0]),
    .top_freq_word  (freq_word[23:0]),
    .top_freq_valid (freq_valid[0]),
    .top_reg_ack    (reg_ack[0]),
    .top_reg_rdata  (reg_rdata[31:0])
  );

  sdi_channel u_channel0 (
    .core_clk     (core_clk_root),
    .rx_wclk      (rx_wclk0),
    .tx_wclk      (tx_wclk0),
    .rst_core_n   (core_rst_n),
    .rst_rx_n     (rst_rx0_n),
    .rst_tx_n     (rst_tx0_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:6]),
    .scan_out     (scan_out[13:6]),
    .sdi_rx_data  (sdi_rx0_data),
    .sdi_rx_valid (sdi_rx0_valid),
    .sdi_tx_data  (sdi_tx0_data),
    .link_data    (channel0_link_data),
    .link_valid   (channel0_link_valid),
    .desk_data    (channel0_desk_data),
    .desk_valid   (channel0_desk_valid),
    .desk_align   (channel0_desk_align),
    .tx_request   (channel0_tx_request),
    .tx_grant     (channel0_tx_grant),
    .tx_ready     (channel0_tx_ready),
    .tx_data      (channel0_tx_data),
    .tx_valid     (channel0_tx_valid),
    .tx_first     (channel0_tx_first),
    .tx_last      (channel0_tx_last),
    .rxa_data     (channel0_rxa_data),
    .rxa_valid    (channel0_rxa_valid),
    .rxa_first    (channel0_rxa_first),
    .rxa_last     (channel0_rxa_last),
    .rxa_ready    (channel0_rxa_ready),
    .rxb_data     (channel0_rxb_data),
    .rxb_valid    (channel0_rxb_valid),
    .rxb_first    (channel0_rxb_first),
    .rxb_last     (channel0_rxb_last),
    .rxb_ready    (channel0_rxb_ready),
    .freq_word    (channel0_freq_word),
    .freq_valid   (channel0_freq_valid),
    .media_time   (channel0_media_time),
    .reg_valid    (channel0_reg_valid),
    .reg_write    (channel0_reg_write),
    .reg_addr     (channel0_reg_addr),
    .reg_wdata    (channel0_reg_wdata),
    .reg_ack      (channel0_reg_ack),
    .reg_rdata    (channel0_reg_rdata)
  );

  // CHANNEL 1
  channel_port u_port1 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .top_desk_data  (desk_data[39:20]),
    .top_desk_valid (desk_valid[1]),
    .top_desk_align (desk_align[1]),
    .top_tx_grant   (tx_grant[1]),
    .top_tx_ready   (tx_ready),
    .top_rxa_data   (rxa_bus_data),
    .top_rxa_valid  (rxa_bus_valid[1]),
    .top_rxa_first  (rxa_bus_first),
    .top_rxa_last   (rxa_bus_last),
    .top_rxb_data   (rxb_bus_data),
    .top_rxb_valid  (rxb_bus_valid[1]),
    .top_rxb_first  (rxb_bus_first),
    .top_rxb_last   (rxb_bus_last),
    .top_media_time (media_time),
    .top_reg_valid  (reg_valid[1]),
    .top_reg_write  (reg_write),
    .top_reg_addr   (reg_address),
    .top_reg_wdata  (reg_wdata),
    .desk_data      (channel1_desk_data),
    .desk_valid     (channel1_desk_valid),
    .desk_align     (channel1_desk_align),
    .tx_grant       (channel1_tx_grant),
    .tx_ready       (channel1_tx_ready),
    .rxa_data       (channel1_rxa_data),
    .rxa_valid      (channel1_rxa_valid),
    .rxa_first      (channel1_rxa_first),
    .rxa_last       (channel1_rxa_last),
    .rxb_data       (channel1_rxb_data),
    .rxb_valid      (channel1_rxb_valid),
    .rxb_first      (channel1_rxb_first),
    .rxb_last       (channel1_rxb_last),
    .media_time     (channel1_media_time),
    .reg_valid      (channel1_reg_valid),
    .reg_write      (channel1_reg_write),
    .reg_addr       (channel1_reg_addr),
    .reg_wdata      (channel1_reg_wdata),
    .link_data      (channel1_link_data),
    .link_valid     (channel1_link_valid),
    .tx_request     (channel1_tx_request),
    .tx_data        (channel1_tx_data),
    .tx_valid       (channel1_tx_valid),
    .tx_first       (channel1_tx_first),
    .tx_last        (channel1_tx_last),
    .rxa_ready      (channel1_rxa_ready),
    .rxb_ready      (channel1_rxb_ready),
    .freq_word      (channel1_freq_word),
    .freq_valid     (channel1_freq_valid),
    .reg_ack        (channel1_reg_ack),
    .reg_rdata      (channel1_reg_rdata),
    .top_link_data  (link_data[39:20]),
    .top_link_valid (link_valid[1]),
    .top_tx_request (tx_request[1]),
    .top_tx_data    (tx_data[127:64]),
    .top_tx_valid   (tx_valid[1]),
    .top_tx_first   (tx_first[1]),
    .top_tx_last    (tx_last[1]),
    .top_rxa_ready  (rxa_ready[1]),
    .top_rxb_ready  (rxb_ready[1]),
    .top_freq_word  (freq_word[47:24]),
    .top_freq_valid (freq_valid[1]),
    .top_reg_ack    (reg_ack[1]),
    .top_reg_rdata  (reg_rdata[63:32])
  );

  sdi_channel u_channel1 (
    .core_clk     (core_clk_root),
    .rx_wclk      (rx_wclk1),
    .tx_wclk      (tx_wclk1),
    .rst_core_n   (core_rst_n),
    .rst_rx_n     (rst_rx1_n),
    .rst_tx_n     (rst_tx1_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[21:14]),
    .scan_out     (scan_out[21:14]),
    .sdi_rx_data  (sdi_rx1_data),
    .sdi_rx_valid (sdi_rx1_valid),
    .sdi_tx_data  (sdi_tx1_data),
    .link_data    (channel1_link_data),
    .link_valid   (channel1_link_valid),
    .desk_data    (channel1_desk_data),
    .desk_valid   (channel1_desk_valid),
    .desk_align   (channel1_desk_align),
    .tx_request   (channel1_tx_request),
    .tx_grant     (channel1_tx_grant),
    .tx_ready     (channel1_tx_ready),
    .tx_data      (channel1_tx_data),
    .tx_valid     (channel1_tx_valid),
    .tx_first     (channel1_tx_first),
    .tx_last      (channel1_tx_last),
    .rxa_data     (channel1_rxa_data),
    .rxa_valid    (channel1_rxa_valid),
    .rxa_first    (channel1_rxa_first),
    .rxa_last     (channel1_rxa_last),
    .rxa_ready    (channel1_rxa_ready),
    .rxb_data     (channel1_rxb_data),
    .rxb_valid    (channel1_rxb_valid),
    .rxb_first    (channel1_rxb_first),
    .rxb_last     (channel1_rxb_last),
    .rxb_ready    (channel1_rxb_ready),
    .freq_word    (channel1_freq_word),
    .freq_valid   (channel1_freq_valid),
    .media_time   (channel1_media_time),
    .reg_valid    (channel1_reg_valid),
    .reg_write    (channel1_reg_write),
    .reg_addr     (channel1_reg_addr),
    .reg_wdata    (channel1_reg_wdata),
    .reg_ack      (channel1_reg_ack),
    .reg_rdata    (channel1_reg_rdata)
  );

  // CHANNEL 2
  channel_port u_port2 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .top_desk_data  (desk_data[59:40]),
    .top_desk_valid (desk_valid[2]),
    .top_desk_align (desk_align[2]),
    .top_tx_grant   (tx_grant[2]),
    .top_tx_ready   (tx_ready),
    .top_rxa_data   (rxa_bus_data),
    .top_rxa_valid  (rxa_bus_valid[2]),
    .top_rxa_first  (rxa_bus_first),
    .top_rxa_last   (rxa_bus_last),
    .top_rxb_data   (rxb_bus_data),
    .top_rxb_valid  (rxb_bus_valid[2]),
    .top_rxb_first  (rxb_bus_first),
    .top_rxb_last   (rxb_bus_last),
    .top_media_time (media_time),
    .top_reg_valid  (reg_valid[2]),
    .top_reg_write  (reg_write),
    .top_reg_addr   (reg_address),
    .top_reg_wdata  (reg_wdata),
    .desk_data      (channel2_desk_data),
    .desk_valid     (channel2_desk_valid),
    .desk_align     (channel2_desk_align),
    .tx_grant       (channel2_tx_grant),
    .tx_ready       (channel2_tx_ready),
    .rxa_data       (channel2_rxa_data),
    .rxa_valid      (channel2_rxa_valid),
    .rxa_first      (channel2_rxa_first),
    .rxa_last       (channel2_rxa_last),
    .rxb_data       (channel2_rxb_data),
    .rxb_valid      (channel2_rxb_valid),
    .rxb_first      (channel2_rxb_first),
    .rxb_last       (channel2_rxb_last),
    .media_time     (channel2_media_time),
    .reg_valid      (channel2_reg_valid),
    .reg_write      (channel2_reg_write),
    .reg_addr       (channel2_reg_addr),
    .reg_wdata      (channel2_reg_wdata),
    .link_data      (channel2_link_data),
    .link_valid     (channel2_link_valid),
    .tx_request     (channel2_tx_request),
    .tx_data        (channel2_tx_data),
    .tx_valid       (channel2_tx_valid),
    .tx_first       (channel2_tx_first),
    .tx_last        (channel2_tx_last),
    .rxa_ready      (channel2_rxa_ready),
    .rxb_ready      (channel2_rxb_ready),
    .freq_word      (channel2_freq_word),
    .freq_valid     (channel2_freq_valid),
    .reg_ack        (channel2_reg_ack),
    .reg_rdata      (channel2_reg_rdata),
    .top_link_data  (link_data[59:40]),
    .top_link_valid (link_valid[2]),
    .top_tx_request (tx_request[2]),
    .top_tx_data    (tx_data[191:128]),
    .top_tx_valid   (tx_valid[2]),
    .top_tx_first   (tx_first[2]),
    .top_tx_last    (tx_last[2]),
    .top_rxa_ready  (rxa_ready[2]),
    .top_rxb_ready  (rxb_ready[2]),
    .top_freq_word  (freq_word[71:48]),
    .top_freq_valid (freq_valid[2]),
    .top_reg_ack    (reg_ack[2]),
    .top_reg_rdata  (reg_rdata[95:64])
  );

  sdi_channel u_channel2 (
    .core_clk     (core_clk_root),
    .rx_wclk      (rx_wclk2),
    .tx_wclk      (tx_wclk2),
    .rst_core_n   (core_rst_n),
    .rst_rx_n     (rst_rx2_n),
    .rst_tx_n     (rst_tx2_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[29:22]),
    .scan_out     (scan_out[29:22]),
    .sdi_rx_data  (sdi_rx2_data),
    .sdi_rx_valid (sdi_rx2_valid),
    .sdi_tx_data  (sdi_tx2_data),
    .link_data    (channel2_link_data),
    .link_valid   (channel2_link_valid),
    .desk_data    (channel2_desk_data),
    .desk_valid   (channel2_desk_valid),
    .desk_align   (channel2_desk_align),
    .tx_request   (channel2_tx_request),
    .tx_grant     (channel2_tx_grant),
    .tx_ready     (channel2_tx_ready),
    .tx_data      (channel2_tx_data),
    .tx_valid     (channel2_tx_valid),
    .tx_first     (channel2_tx_first),
    .tx_last      (channel2_tx_last),
    .rxa_data     (channel2_rxa_data),
    .rxa_valid    (channel2_rxa_valid),
    .rxa_first    (channel2_rxa_first),
    .rxa_last     (channel2_rxa_last),
    .rxa_ready    (channel2_rxa_ready),
    .rxb_data     (channel2_rxb_data),
    .rxb_valid    (channel2_rxb_valid),
    .rxb_first    (channel2_rxb_first),
    .rxb_last     (channel2_rxb_last),
    .rxb_ready    (channel2_rxb_ready),
    .freq_word    (channel2_freq_word),
    .freq_valid   (channel2_freq_valid),
    .media_time   (channel2_media_time),
    .reg_valid    (channel2_reg_valid),
    .reg_write    (channel2_reg_write),
    .reg_addr     (channel2_reg_addr),
    .reg_wdata    (channel2_reg_wdata),
    .reg_ack      (channel2_reg_ack),
    .reg_rdata    (channel2_reg_rdata)
  );

  // CHANNEL 3
  channel_port u_port3 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_n),
    .top_desk_data  (desk_data[79:60]),
    .top_desk_valid (desk_valid[3]),
    .top_desk_align (desk_align[3]),
    .top_tx_grant   (tx_grant[3]),
    .top_tx_ready   (tx_ready),
    .top_rxa_data   (rxa_bus_data),
    .top_rxa_valid  (rxa_bus_valid[3]),
    .top_rxa_first  (rxa_bus_first),
    .top_rxa_last   (rxa_bus_last),
    .top_rxb_data   (rxb_bus_data),
    .top_rxb_valid  (rxb_bus_valid[3]),
    .top_rxb_first  (rxb_bus_first),
    .top_rxb_last   (rxb_bus_last),
    .top_media_time (media_time),
    .top_reg_valid  (reg_valid[3]),
    .top_reg_write  (reg_write),
    .top_reg_addr   (reg_address),
    .top_reg_wdata  (reg_wdata),
    .desk_data      (channel3_desk_data),
    .desk_valid     (channel3_desk_valid),
    .desk_align     (channel3_desk_align),
    .tx_grant       (channel3_tx_grant),
    .tx_ready       (channel3_tx_ready),
    .rxa_data       (channel3_rxa_data),
    .rxa_valid      (channel3_rxa_valid),
    .rxa_first      (channel3_rxa_first),
    .rxa_last       (channel3_rxa_last),
    .rxb_data       (channel3_rxb_data),
    .rxb_valid      (channel3_rxb_valid),
    .rxb_first      (channel3_rxb_first),
    .rxb_last       (channel3_rxb_last),
    .media_time     (channel3_media_time),
    .reg_valid      (channel3_reg_valid),
    .reg_write      (channel3_reg_write),
    .reg_addr       (channel3_reg_addr),
    .reg_wdata      (channel3_reg_wdata),
    .link_data      (channel3_link_data),
    .link_valid     (channel3_link_valid),
    .tx_request     (channel3_tx_request),
    .tx_data        (channel3_tx_data),
    .tx_valid       (channel3_tx_valid),
    .tx_first       (channel3_tx_first),
    .tx_last        (channel3_tx_last),
    .rxa_ready      (channel3_rxa_ready),
    .rxb_ready      (channel3_rxb_ready),
    .freq_word      (channel3_freq_word),
    .freq_valid     (channel3_freq_valid),
    .reg_ack        (channel3_reg_ack),
    .reg_rdata      (channel3_reg_rdata),
    .top_link_data  (link_data[79:60]),
    .top_link_valid (link_valid[3]),
    .top_tx_request (tx_request[3]),
    .top_tx_data    (tx_data[255:192]),
    .top_tx_valid   (tx_valid[3]),
    .top_tx_first   (tx_first[3]),
    .top_tx_last    (tx_last[3]),
    .top_rxa_ready  (rxa_ready[3]),
    .top_rxb_ready  (rxb_ready[3]),
    .top_freq_word  (freq_word[95:72]),
    .top_freq_valid (freq_valid[3]),
    .top_reg_ack    (reg_ack[3]),
    .top_reg_rdata  (reg_rdata[127:96])
  );

  sdi_channel u_channel3 (
    .core_clk     (core_clk_root),
    .rx_wclk      (rx_wclk3),
    .tx_wclk      (tx_wclk3),
    .rst_core_n   (core_rst_n),
    .rst_rx_n     (rst_rx3_n),
    .rst_tx_n     (rst_tx3_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[37:30]),
    .scan_out     (scan_out[37:30]),
    .sdi_rx_data  (sdi_rx3_data),
    .sdi_rx_valid (sdi_rx3_valid),
    .sdi_tx_data  (sdi_tx3_data),
    .link_data    (channel3_link_data),
    .link_valid   (channel3_link_valid),
    .desk_data    (channel3_desk_data),
    .desk_valid   (channel3_desk_valid),
    .desk_align   (channel3_desk_align),
    .tx_request   (channel3_tx_request),
    .tx_grant     (channel3_tx_grant),
    .tx_ready     (channel3_tx_ready),
    .tx_data      (channel3_tx_data),
    .tx_valid     (channel3_tx_valid),
    .tx_first     (channel3_tx_first),
    .tx_last      (channel3_tx_last),
    .rxa_data     (channel3_rxa_data),
    .rxa_valid    (channel3_rxa_valid),
    .rxa_first    (channel3_rxa_first),
    .rxa_last     (channel3_rxa_last),
    .rxa_ready    (channel3_rxa_ready),
    .rxb_data     (channel3_rxb_data),
    .rxb_valid    (channel3_rxb_valid),
    .rxb_first    (channel3_rxb_first),
    .rxb_last     (channel3_rxb_last),
    .rxb_ready    (channel3_rxb_ready),
    .freq_word    (channel3_freq_word),
    .freq_valid   (channel3_freq_valid),
    .media_time   (channel3_media_time),
    .reg_valid    (channel3_reg_valid),
    .reg_write    (channel3_reg_write),
    .reg_addr     (channel3_reg_addr),
    .reg_wdata    (channel3_reg_wdata),
    .reg_ack      (channel3_reg_ack),
    .reg_rdata    (channel3_reg_rdata)
  );

endmodule
