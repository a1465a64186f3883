// Channel configuration and status registers on the reg_* bus.
module chan_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  output wire        tx_enable,
  output wire        rx_enable,
  output wire        dpll_enable,
  output wire [21:0] frame_words,
  output wire [31:0] source_ip,
  output wire [31:0] destination_ip,
  output wire [15:0] source_port,
  output wire [15:0] destination_port,
  output wire [7:0]  ip_ttl,
  output wire [7:0]  ip_tos,
  output wire [31:0] rtp_ssrc,
  output wire [6:0]  payload_type,
  output wire [7:0]  hbrmt_byte0,
  output wire [7:0]  hbrmt_byte2,
  output wire [7:0]  hbrmt_byte3,
  output wire [31:0] hbrmt_format,
  output wire [31:0] playout_delay,
  output wire [4:0]  gain_proportional,
  output wire [4:0]  gain_integral,
  output wire [15:0] flush_quiet,

  input  wire        tx_datagram_event,
  input  wire        tx_dropped_event,
  input  wire        tx_format_error_event,
  input  wire        rx_datagram_a_event,
  input  wire        rx_datagram_b_event,
  input  wire        rx_duplicate_event,
  input  wire        rx_out_of_window_event,
  input  wire        rx_short_event,
  input  wire        playout_fill_event,
  input  wire        playout_underflow_event,
  input  wire        acquisition_event,

  input  wire [5:0]  high_water,
  output wire        high_water_clear,
  input  wire [23:0] freq_word,
  input  wire        acquired,
  input  wire        tx_side_reset,
  input  wire        rx_side_reset,
  input  wire        tx_request,
  input  wire [31:0] played_words
);

  // ADDRESS MAP
  localparam [7:0] ADDR_ID                = 8'h00;
  localparam [7:0] ADDR_CTRL              = 8'h01;
  localparam [7:0] ADDR_FRAME_WORDS       = 8'h02;
  localparam [7:0] ADDR_SRC_IP            = 8'h03;
  localparam [7:0] ADDR_DST_IP            = 8'h04;
  localparam [7:0] ADDR_UDP_PORTS         = 8'h05;
  localparam [7:0] ADDR_IP_CTL            = 8'h06;
  localparam [7:0] ADDR_RTP_SSRC          = 8'h07;
  localparam [7:0] ADDR_RTP_CTL           = 8'h08;
  localparam [7:0] ADDR_HBRMT_CTL         = 8'h09;
  localparam [7:0] ADDR_HBRMT_FMT         = 8'h0A;
  localparam [7:0] ADDR_PLAYOUT_DELAY     = 8'h0B;
  localparam [7:0] ADDR_DPLL_GAIN         = 8'h0C;
  localparam [7:0] ADDR_FLUSH_QUIET       = 8'h0D;
  localparam [7:0] ADDR_TX_DATAGRAMS      = 8'h10;
  localparam [7:0] ADDR_TX_DROPPED        = 8'h11;
  localparam [7:0] ADDR_TX_FORMAT_ERRORS  = 8'h12;
  localparam [7:0] ADDR_WBUF_HIGH_WATER   = 8'h13;
  localparam [7:0] ADDR_RX_DATAGRAMS_A    = 8'h14;
  localparam [7:0] ADDR_RX_DATAGRAMS_B    = 8'h15;
  localparam [7:0] ADDR_RX_DUPLICATES     = 8'h16;
  localparam [7:0] ADDR_RX_OUT_OF_WINDOW  = 8'h17;
  localparam [7:0] ADDR_RX_SHORT          = 8'h18;
  localparam [7:0] ADDR_PLAYOUT_FILL      = 8'h19;
  localparam [7:0] ADDR_PLAYOUT_UNDERFLOW = 8'h1A;
  localparam [7:0] ADDR_ACQUISITIONS      = 8'h1B;
  localparam [7:0] ADDR_FREQ_WORD         = 8'h1C;
  localparam [7:0] ADDR_STATUS            = 8'h1D;
  localparam [7:0] ADDR_PLAYED_WORDS      = 8'h1E;

  wire write = reg_valid & reg_write;

  // CONFIGURATION
  wire write_ctrl          = write & (reg_addr == ADDR_CTRL);
  wire write_frame_words   = write & (reg_addr == ADDR_FRAME_WORDS);
  wire write_src_ip        = write & (reg_addr == ADDR_SRC_IP);
  wire write_dst_ip        = write & (reg_addr == ADDR_DST_IP);
  wire write_udp_ports     = write & (reg_addr == ADDR_UDP_PORTS);
  wire write_ip_ctl        = write & (reg_addr == ADDR_IP_CTL);
  wire write_rtp_ssrc      = write & (reg_addr == ADDR_RTP_SSRC);
  wire write_rtp_ctl       = write & (reg_addr == ADDR_RTP_CTL);
  wire write_hbrmt_ctl     = write & (reg_addr == ADDR_HBRMT_CTL);
  wire write_hbrmt_fmt     = write & (reg_addr == ADDR_HBRMT_FMT);
  wire write_playout_delay = write & (reg_addr == ADDR_PLAYOUT_DELAY);
  wire write_dpll_gain     = write & (reg_addr == ADDR_DPLL_GAIN);
  wire write_flush_quiet   = write & (reg_addr == ADDR_FLUSH_QUIET);

  config_register #(.WIDTH(3)) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_ctrl),
    .wdata   (reg_wdata[2:0]),
    .value   ({dpll_enable, rx_enable, tx_enable})
  );

  config_register #(.WIDTH(22), .RESET_VALUE(22'd2475000)) u_frame_words (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_frame_words),
    .wdata   (reg_wdata[21:0]),
    .value   (frame_words)
  );

  config_register #(.WIDTH(32)) u_src_ip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_src_ip),
    .wdata   (reg_wdata),
    .value   (source_ip)
  );

  config_register #(.WIDTH(32)) u_dst_ip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_dst_ip),
    .wdata   (reg_wdata),
    .value   (destination_ip)
  );

  config_register #(.WIDTH(32)) u_udp_ports (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_udp_ports),
    .wdata   (reg_wdata),
    .value   ({source_port, destination_port})
  );

  config_register #(.WIDTH(16), .RESET_VALUE(16'h0040)) u_ip_ctl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_ip_ctl),
    .wdata   (reg_wdata[15:0]),
    .value   ({ip_tos, ip_ttl})
  );

  config_register #(.WIDTH(32)) u_rtp_ssrc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_rtp_ssrc),
    .wdata   (reg_wdata),
    .value   (rtp_ssrc)
  );

  config_register #(.WIDTH(7), .RESET_VALUE(7'd98)) u_rtp_ctl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_rtp_ctl),
    .wdata   (reg_wdata[6:0]),
    .value   (payload_type)
  );

  config_register #(.WIDTH(24)) u_hbrmt_ctl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_hbrmt_ctl),
    .wdata   (reg_wdata[23:0]),
    .value   ({hbrmt_byte3, hbrmt_byte2, hbrmt_byte0})
  );

  config_register #(.WIDTH(32)) u_hbrmt_fmt (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_hbrmt_fmt),
    .wdata   (reg_wdata),
    .value   (hbrmt_format)
  );

  config_register #(.WIDTH(32)) u_playout_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_playout_delay),
    .wdata   (reg_wdata),
    .value   (playout_delay)
  );

  config_register #(.WIDTH(10), .RESET_VALUE({5'd3, 5'd14})) u_dpll_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_dpll_gain),
    .wdata   ({reg_wdata[12:8], reg_wdata[4:0]}),
    .value   ({gain_integral, gain_proportional})
  );

  config_register #(.WIDTH(16), .RESET_VALUE(16'd6820)) u_flush_quiet (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_flush_quiet),
    .wdata   (reg_wdata[15:0]),
    .value   (flush_quiet)
  );

  // COUNTERS
  // Counter n sits at 0x10 + n below the high-water mark at 0x13 and at
  // 0x11 + n above it.
  wire [10:0]  events = {acquisition_event, playout_underflow_event, playout_fill_event,
                         rx_short_event, rx_out_of_window_event, rx_duplicate_event,
                         rx_datagram_b_event, rx_datagram_a_event,
                         tx_format_error_event, tx_dropped_event, tx_datagram_event};
  wire [351:0] counts;

  genvar n;
  generate
    for (n = 0; n < 11; n = n + 1) begin : g_counter
      localparam [7:0] ADDR = (n < 3) ? 8'h10 + n : 8'h11 + n;

      event_counter u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (write & (reg_addr == ADDR)),
        .event_pulse (events[n]),
        .count       (counts[32*n+31:32*n])
      );
    end
  endgenerate

  assign high_water_clear = write & (reg_addr == ADDR_WBUF_HIGH_WATER);

  // READ PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_valid;
      if (reg_valid) begin
        case (reg_addr)
          ADDR_ID:                reg_rdata <= 32'h53444943;
          ADDR_CTRL:              reg_rdata <= {29'd0, dpll_enable, rx_enable, tx_enable};
          ADDR_FRAME_WORDS:       reg_rdata <= {10'd0, frame_words};
          ADDR_SRC_IP:            reg_rdata <= source_ip;
          ADDR_DST_IP:            reg_rdata <= destination_ip;
          ADDR_UDP_PORTS:         reg_rdata <= {source_port, destination_port};
          ADDR_IP_CTL:            reg_rdata <= {16'd0, ip_tos, ip_ttl};
          ADDR_RTP_SSRC:          reg_rdata <= rtp_ssrc;
          ADDR_RTP_CTL:           reg_rdata <= {25'd0, payload_type};
          ADDR_HBRMT_CTL:         reg_rdata <= {8'd0, hbrmt_byte3, hbrmt_byte2, hbrmt_byte0};
          ADDR_HBRMT_FMT:         reg_rdata <= hbrmt_format;
          ADDR_PLAYOUT_DELAY:     reg_rdata <= playout_delay;
          ADDR_DPLL_GAIN:         reg_rdata <= {19'd0, gain_integral, 3'd0, gain_proportional};
          ADDR_FLUSH_QUIET:       reg_rdata <= {16'd0, flush_quiet};
          ADDR_TX_DATAGRAMS:      reg_rdata <= counts[31:0];
          ADDR_TX_DROPPED:        reg_rdata <= counts[63:32];
          ADDR_TX_FORMAT_ERRORS:  reg_rdata <= counts[95:64];
          ADDR_WBUF_HIGH_WATER:   reg_rdata <= {26'd0, high_water};
          ADDR_RX_DATAGRAMS_A:    reg_rdata <= counts[127:96];
          ADDR_RX_DATAGRAMS_B:    reg_rdata <= counts[159:128];
          ADDR_RX_DUPLICATES:     reg_rdata <= counts[191:160];
          ADDR_RX_OUT_OF_WINDOW:  reg_rdata <= counts[223:192];
          ADDR_RX_SHORT:          reg_rdata <= counts[255:224];
          ADDR_PLAYOUT_FILL:      reg_rdata <= counts[287:256];
          ADDR_PLAYOUT_UNDERFLOW: reg_rdata <= counts[319:288];
          ADDR_ACQUISITIONS:      reg_rdata <= counts[351:320];
          ADDR_FREQ_WORD:         reg_rdata <= {8'd0, freq_word};
          ADDR_STATUS:            reg_rdata <= {28'd0, tx_request, rx_side_reset, tx_side_reset, acquired};
          ADDR_PLAYED_WORDS:      reg_rdata <= played_words;
          default:                reg_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
