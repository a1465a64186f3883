// Channel partition: one SDI link's ingest and playout paths, placed four times.
module sdi_channel (
  input  wire        core_clk,
  input  wire        rx_wclk,
  input  wire        tx_wclk,
  input  wire        rst_core_n,
  input  wire        rst_rx_n,
  input  wire        rst_tx_n,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,

  input  wire [19:0] sdi_rx_data,
  input  wire        sdi_rx_valid,
  output wire [19:0] sdi_tx_data,

  output reg  [19:0] link_data,
  output reg         link_valid,
  input  wire [19:0] desk_data,
  input  wire        desk_valid,
  input  wire        desk_align,

  output reg         tx_request,
  input  wire        tx_grant,
  input  wire        tx_ready,
  output reg  [63:0] tx_data,
  output reg         tx_valid,
  output reg         tx_first,
  output reg         tx_last,

  input  wire [63:0] rxa_data,
  input  wire        rxa_valid,
  input  wire        rxa_first,
  input  wire        rxa_last,
  output wire        rxa_ready,
  input  wire [63:0] rxb_data,
  input  wire        rxb_valid,
  input  wire        rxb_first,
  input  wire        rxb_last,
  output wire        rxb_ready,

  output reg  [23:0] freq_word,
  output reg         freq_valid,

  input  wire [31:0] media_time,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata
);

  // CLOCK ROOTS
  // In test mode the word clock trees run from core_clk, which carries scan_clk.
  wire rx_clk;
  wire tx_clk;

  clock_mux u_rx_clock_mux (
    .func_clk (rx_wclk),
    .test_clk (core_clk),
    .select   (test_mode),
    .clk_out  (rx_clk)
  );

  clock_mux u_tx_clock_mux (
    .func_clk (tx_wclk),
    .test_clk (core_clk),
    .select   (test_mode),
    .clk_out  (tx_clk)
  );

  // RESETS
  // The rx_wclk domain holds only the ingest FIFO's write side, whose reset
  // synchronizer sits in sdi_rx_front with its core_clk twin.
  wire core_rst_n;
  wire tx_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The back end is held by either pin, as the playout FIFO's read side is,
  // so sdi_tx_data sends blanking from the fall of rst_core_n too.
  wire tx_pins_n = rst_tx_n & rst_core_n;

  reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_in_n  (tx_pins_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  // SCAN
  // Chains are stitched by the flow after synthesis.
  assign scan_out = 8'd0;

  // INPUT PORT REGISTERS
  reg [19:0] desk_data_pin;
  reg        desk_valid_pin;
  reg        desk_align_pin;
  reg        tx_grant_pin;
  reg        tx_ready_pin;
  reg [31:0] media_time_pin;
  reg        reg_valid_pin;
  reg        reg_write_pin;
  reg [7:0]  reg_addr_pin;
  reg [31:0] reg_wdata_pin;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desk_valid_pin <= 1'b0;
      desk_align_pin <= 1'b0;
      tx_grant_pin   <= 1'b0;
      tx_ready_pin   <= 1'b0;
      reg_valid_pin  <= 1'b0;
      reg_write_pin  <= 1'b0;
    end else begin
      desk_valid_pin <= desk_valid;
      desk_align_pin <= desk_align;
      tx_grant_pin   <= tx_grant;
      tx_ready_pin   <= tx_ready;
      reg_valid_pin  <= reg_valid;
      reg_write_pin  <= reg_write;
    end
  end

  always @(posedge core_clk) begin
    desk_data_pin  <= desk_data;
    media_time_pin <= media_time;
    reg_addr_pin   <= reg_addr;
    reg_wdata_pin  <= reg_wdata;
  end

  // REGISTERS
  wire        tx_enable;
  wire        rx_enable;
  wire        dpll_enable;
  wire [21:0] frame_words;
  wire [31:0] source_ip;
  wire [31:0] destination_ip;
  wire [15:0] source_port;
  wire [15:0] destination_port;
  wire [7:0]  ip_ttl;
  wire [7:0]  ip_tos;
  wire [31:0] rtp_ssrc;
  wire [6:0]  payload_type;
  wire [7:0]  hbrmt_byte0;
  wire [7:0]  hbrmt_byte2;
  wire [7:0]  hbrmt_byte3;
  wire [31:0] hbrmt_format;
  wire [31:0] playout_delay;
  wire [4:0]  gain_proportional;
  wire [4:0]  gain_integral;
  wire [15:0] flush_quiet;

  wire        regs_ack;
  wire [31:0] regs_rdata;

  wire        tx_datagram_event;
  wire        tx_dropped_event;
  wire        tx_format_error_event;
  wire        rx_datagram_a_event;
  wire        rx_datagram_b_event;
  wire        rx_duplicate_event;
  wire        rx_out_of_window_event;
  wire        rx_short_event;
  wire        playout_fill_event;
  wire        playout_underflow_event;
  wire        acquisition_event;

  wire [5:0]  wbuf_count;
  wire [5:0]  high_water;
  wire        high_water_clear;
  wire [23:0] dpll_freq_word;
  wire        dpll_freq_valid;
  wire        acquired;
  wire        tx_running;
  wire        rx_side_reset;
  wire [31:0] played_words;

  chan_regs u_chan_regs (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .reg_valid               (reg_valid_pin),
    .reg_write               (reg_write_pin),
    .reg_addr                (reg_addr_pin),
    .reg_wdata               (reg_wdata_pin),
    .reg_ack                 (regs_ack),
    .reg_rdata               (regs_rdata),
    .tx_enable               (tx_enable),
    .rx_enable               (rx_enable),
    .dpll_enable             (dpll_enable),
    .frame_words             (frame_words),
    .source_ip               (source_ip),
    .destination_ip          (destination_ip),
    .source_port             (source_port),
    .destination_port        (destination_port),
    .ip_ttl                  (ip_ttl),
    .ip_tos                  (ip_tos),
    .rtp_ssrc                (rtp_ssrc),
    .payload_type            (payload_type),
    .hbrmt_byte0             (hbrmt_byte0),
    .hbrmt_byte2             (hbrmt_byte2),
    .hbrmt_byte3             (hbrmt_byte3),
    .hbrmt_format            (hbrmt_format),
    .playout_delay           (playout_delay),
    .gain_proportional       (gain_proportional),
    .gain_integral           (gain_integral),
    .flush_quiet             (flush_quiet),
    .tx_datagram_event       (tx_datagram_event),
    .tx_dropped_event        (tx_dropped_event),
    .tx_format_error_event   (tx_format_error_event),
    .rx_datagram_a_event     (rx_datagram_a_event),
    .rx_datagram_b_event     (rx_datagram_b_event),
    .rx_duplicate_event      (rx_duplicate_event),
    .rx_out_of_window_event  (rx_out_of_window_event),
    .rx_short_event          (rx_short_event),
    .playout_fill_event      (playout_fill_event),
    .playout_underflow_event (playout_underflow_event),
    .acquisition_event       (acquisition_event),
    .high_water              (high_water),
    .high_water_clear        (high_water_clear),
    .freq_word               (dpll_freq_word),
    .acquired                (acquired),
    .tx_side_reset           (~tx_running),
    .rx_side_reset           (rx_side_reset),
    .tx_request              (tx_request),
    .played_words            (played_words)
  );

  // INGEST FRONT
  wire [19:0] front_data;
  wire        front_valid;

  sdi_rx_front u_sdi_rx_front (
    .rx_clk        (rx_clk),
    .core_clk      (core_clk),
    .rst_rx_n      (rst_rx_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sdi_rx_data   (sdi_rx_data),
    .sdi_rx_valid  (sdi_rx_valid),
    .link_data     (front_data),
    .link_valid    (front_valid),
    .rx_side_reset (rx_side_reset)
  );

  // PACKER
  wire        read_want;
  wire        read_hold;
  wire        read_issue;
  wire        read_valid;
  wire [63:0] read_data;
  wire        head_valid;
  wire        head_complete;
  wire [31:0] head_timestamp;
  wire [15:0] head_seq;
  wire        head_marker;
  wire [7:0]  head_length;
  wire [7:0]  head_frame;
  wire        head_pop;

  tx_packer u_tx_packer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .desk_data          (desk_data_pin),
    .desk_valid         (desk_valid_pin),
    .desk_align         (desk_align_pin),
    .media_time         (media_time_pin),
    .tx_enable          (tx_enable),
    .frame_words        (frame_words),
    .read_want          (read_want),
    .read_hold          (read_hold),
    .read_issue         (read_issue),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .head_valid         (head_valid),
    .head_complete      (head_complete),
    .head_timestamp     (head_timestamp),
    .head_seq           (head_seq),
    .head_marker        (head_marker),
    .head_length        (head_length),
    .head_frame         (head_frame),
    .head_pop           (head_pop),
    .wbuf_count         (wbuf_count),
    .high_water         (high_water),
    .high_water_clear   (high_water_clear),
    .dropped_event      (tx_dropped_event),
    .format_error_event (tx_format_error_event)
  );

  // FRAMER
  wire        request_next;
  wire [63:0] word_next;
  wire        valid_next;
  wire        first_next;
  wire        last_next;

  tx_framer u_tx_framer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ip_tos           (ip_tos),
    .ip_ttl           (ip_ttl),
    .source_ip        (source_ip),
    .destination_ip   (destination_ip),
    .source_port      (source_port),
    .destination_port (destination_port),
    .rtp_ssrc         (rtp_ssrc),
    .payload_type     (payload_type),
    .hbrmt_byte0      (hbrmt_byte0),
    .hbrmt_byte2      (hbrmt_byte2),
    .hbrmt_byte3      (hbrmt_byte3),
    .hbrmt_format     (hbrmt_format),
    .head_valid       (head_valid),
    .head_complete    (head_complete),
    .head_timestamp   (head_timestamp),
    .head_seq         (head_seq),
    .head_marker      (head_marker),
    .head_length      (head_length),
    .head_frame       (head_frame),
    .head_pop         (head_pop),
    .read_want        (read_want),
    .read_hold        (read_hold),
    .read_issue       (read_issue),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .wbuf_count       (wbuf_count),
    .grant            (tx_grant_pin),
    .ready            (tx_ready_pin),
    .request_next     (request_next),
    .word_next        (word_next),
    .valid_next       (valid_next),
    .first_next       (first_next),
    .last_next        (last_next),
    .datagram_event   (tx_datagram_event)
  );

  // RECEIVE INPUTS
  wire        a_header_valid;
  wire [15:0] a_header_seq;
  wire [31:0] a_header_timestamp;
  wire        a_header_marker;
  wire        a_end_valid;
  wire        a_end_complete;
  wire        a_write_enable;
  wire [2:0]  a_write_slot;
  wire [1:0]  a_bank;
  wire        a_jb_write;
  wire [2:0]  a_jb_slot;
  wire [7:0]  a_jb_index;
  wire [63:0] a_jb_data;

  wire        b_header_valid;
  wire [15:0] b_header_seq;
  wire [31:0] b_header_timestamp;
  wire        b_header_marker;
  wire        b_end_valid;
  wire        b_end_complete;
  wire        b_write_enable;
  wire [2:0]  b_write_slot;
  wire [1:0]  b_bank;
  wire        b_jb_write;
  wire [2:0]  b_jb_slot;
  wire [7:0]  b_jb_index;
  wire [63:0] b_jb_data;

  rx_input u_rx_input_a (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rx_enable        (rx_enable),
    .rx_data          (rxa_data),
    .rx_valid         (rxa_valid),
    .rx_first         (rxa_first),
    .rx_last          (rxa_last),
    .rx_ready         (rxa_ready),
    .header_valid     (a_header_valid),
    .header_seq       (a_header_seq),
    .header_timestamp (a_header_timestamp),
    .header_marker    (a_header_marker),
    .end_valid        (a_end_valid),
    .end_complete     (a_end_complete),
    .write_enable     (a_write_enable),
    .write_slot       (a_write_slot),
    .write_bank       (a_bank),
    .jb_write         (a_jb_write),
    .jb_slot          (a_jb_slot),
    .jb_index         (a_jb_index),
    .jb_data          (a_jb_data),
    .datagram_event   (rx_datagram_a_event)
  );

  rx_input u_rx_input_b (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rx_enable        (rx_enable),
    .rx_data          (rxb_data),
    .rx_valid         (rxb_valid),
    .rx_first         (rxb_first),
    .rx_last          (rxb_last),
    .rx_ready         (rxb_ready),
    .header_valid     (b_header_valid),
    .header_seq       (b_header_seq),
    .header_timestamp (b_header_timestamp),
    .header_marker    (b_header_marker),
    .end_valid        (b_end_valid),
    .end_complete     (b_end_complete),
    .write_enable     (b_write_enable),
    .write_slot       (b_write_slot),
    .write_bank       (b_bank),
    .jb_write         (b_jb_write),
    .jb_slot          (b_jb_slot),
    .jb_index         (b_jb_index),
    .jb_data          (b_jb_data),
    .datagram_event   (rx_datagram_b_event)
  );

  // DUPLICATE CHECK
  wire [2:0]   head_slot;
  wire [7:0]   slot_full;
  wire [7:0]   slot_marker;
  wire [255:0] slot_timestamp;
  wire         slot_release;
  wire         acquire;

  dup_check u_dup_check (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .rx_enable           (rx_enable),
    .flush_quiet         (flush_quiet),
    .a_header_valid      (a_header_valid),
    .a_header_seq        (a_header_seq),
    .a_header_timestamp  (a_header_timestamp),
    .a_header_marker     (a_header_marker),
    .a_end_valid         (a_end_valid),
    .a_end_complete      (a_end_complete),
    .a_write_enable      (a_write_enable),
    .a_write_slot        (a_write_slot),
    .b_header_valid      (b_header_valid),
    .b_header_seq        (b_header_seq),
    .b_header_timestamp  (b_header_timestamp),
    .b_header_marker     (b_header_marker),
    .b_end_valid         (b_end_valid),
    .b_end_complete      (b_end_complete),
    .b_write_enable      (b_write_enable),
    .b_write_slot        (b_write_slot),
    .head_slot           (head_slot),
    .slot_full           (slot_full),
    .slot_marker         (slot_marker),
    .slot_timestamp      (slot_timestamp),
    .slot_release        (slot_release),
    .acquired            (acquired),
    .acquire             (acquire),
    .duplicate_event     (rx_duplicate_event),
    .out_of_window_event (rx_out_of_window_event),
    .short_event         (rx_short_event)
  );

  assign acquisition_event = acquire;

  // JITTER BUFFER
  wire        jb_read;
  wire [2:0]  jb_read_slot;
  wire [7:0]  jb_read_index;
  wire        jb_read_valid;
  wire [63:0] jb_read_data;
  wire [1:0]  jb_read_bank;

  jitter_buffer u_jitter_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .a_write    (a_jb_write),
    .a_slot     (a_jb_slot),
    .a_index    (a_jb_index),
    .a_data     (a_jb_data),
    .b_write    (b_jb_write),
    .b_slot     (b_jb_slot),
    .b_index    (b_jb_index),
    .b_data     (b_jb_data),
    .read       (jb_read),
    .read_slot  (jb_read_slot),
    .read_index (jb_read_index),
    .read_valid (jb_read_valid),
    .read_data  (jb_read_data),
    .a_bank     (a_bank),
    .b_bank     (b_bank),
    .read_bank  (jb_read_bank)
  );

  // PLAYOUT
  wire        fifo_write;
  wire [19:0] fifo_data;
  wire        fifo_full;
  wire        sample_valid;
  wire [31:0] sample_target;

  playout u_playout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .media_time     (media_time_pin),
    .playout_delay  (playout_delay),
    .frame_words    (frame_words),
    .acquired       (acquired),
    .acquire        (acquire),
    .head_slot      (head_slot),
    .slot_full      (slot_full),
    .slot_marker    (slot_marker),
    .slot_timestamp (slot_timestamp),
    .slot_release   (slot_release),
    .read           (jb_read),
    .read_slot      (jb_read_slot),
    .read_index     (jb_read_index),
    .read_bank      (jb_read_bank),
    .read_valid     (jb_read_valid),
    .read_data      (jb_read_data),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_full      (fifo_full),
    .tx_running     (tx_running),
    .sample_valid   (sample_valid),
    .sample_target  (sample_target),
    .fill_event     (playout_fill_event)
  );

  // PLAYOUT FIFO AND BACK END
  wire        tx_fifo_read;
  wire [19:0] tx_fifo_data;
  wire        tx_fifo_empty;
  wire        tx_played;
  wire        tx_underflow;

  playout_fifo u_playout_fifo (
    .core_clk       (core_clk),
    .tx_wclk        (tx_clk),
    .rst_core_pin_n (rst_core_n),
    .rst_tx_pin_n   (rst_tx_n),
    .test_mode      (test_mode),
    .write          (fifo_write),
    .write_data     (fifo_data),
    .full           (fifo_full),
    .tx_running     (tx_running),
    .read           (tx_fifo_read),
    .read_data      (tx_fifo_data),
    .empty          (tx_fifo_empty)
  );

  sdi_tx_back u_sdi_tx_back (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .fifo_empty  (tx_fifo_empty),
    .fifo_data   (tx_fifo_data),
    .fifo_read   (tx_fifo_read),
    .sdi_tx_data (sdi_tx_data),
    .played      (tx_played),
    .underflow   (tx_underflow)
  );

  played_counter u_played_counter (
    .core_clk        (core_clk),
    .tx_wclk         (tx_clk),
    .rst_core_pin_n  (rst_core_n),
    .rst_tx_pin_n    (rst_tx_n),
    .test_mode       (test_mode),
    .played          (tx_played),
    .underflow       (tx_underflow),
    .played_words    (played_words),
    .underflow_event (playout_underflow_event)
  );

  // DPLL
  dpll u_dpll (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dpll_enable       (dpll_enable),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .media_time        (media_time_pin),
    .sample_valid      (sample_valid),
    .sample_target     (sample_target),
    .tx_running        (tx_running),
    .freq_word         (dpll_freq_word),
    .freq_valid        (dpll_freq_valid)
  );

  // OUTPUT PORT REGISTERS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_valid <= 1'b0;
      tx_request <= 1'b0;
      tx_valid   <= 1'b0;
      tx_first   <= 1'b0;
      tx_last    <= 1'b0;
      tx_data    <= 64'd0;
      freq_valid <= 1'b0;
      freq_word  <= 24'd0;
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
    end else begin
      link_valid <= front_valid;
      tx_request <= request_next;
      tx_valid   <= valid_next;
      tx_first   <= first_next;
      tx_last    <= last_next;
      tx_data    <= valid_next ? word_next : 64'd0;
      freq_valid <= dpll_freq_valid;
      freq_word  <= dpll_freq_word;
      reg_ack    <= regs_ack;
      reg_rdata  <= regs_rdata;
    end
  end

  always @(posedge core_clk) begin
    link_data <= front_data;
  end

endmodule
