package sdi_bench_pkg;

  // RING
  localparam logic [5:0] NODE_ADDRESS = 6'd1;
  localparam int RING_LATENCY = 4;
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BUSY = 8'd1;
  localparam logic [7:0] STATUS_RESET = 8'd2;

  // TOP REGISTERS (word index)
  localparam int TOP_ID = 'h000;
  localparam int TOP_LINK_MODE = 'h001;
  localparam int TOP_MEDIA_RATE = 'h002;
  localparam int TOP_MEDIA_TIME = 'h003;
  localparam int TOP_DESKEW_STATUS = 'h004;
  localparam int TOP_DESKEW_FLUSHES = 'h005;
  localparam int TOP_MATCH_A_IP = 'h008;
  localparam int TOP_MATCH_A_PORT = 'h009;
  localparam int TOP_MATCH_B_IP = 'h010;
  localparam int TOP_MATCH_B_PORT = 'h011;
  localparam int TOP_RX_UNMATCHED_A = 'h018;
  localparam int TOP_RX_UNMATCHED_B = 'h019;
  localparam int TOP_RX_DROPPED_RESET_A = 'h01A;
  localparam int TOP_RX_DROPPED_RESET_B = 'h01B;
  localparam int TOP_TX_GRANTS = 'h01C;
  localparam logic [31:0] TOP_ID_VALUE = 32'h53444754;
  localparam logic [31:0] MEDIA_RATE_RESET = 32'd1008383626;

  // CHANNEL REGISTERS (word index)
  localparam int CH_ID = 'h00;
  localparam int CH_CTRL = 'h01;
  localparam int CH_FRAME_WORDS = 'h02;
  localparam int CH_SRC_IP = 'h03;
  localparam int CH_DST_IP = 'h04;
  localparam int CH_UDP_PORTS = 'h05;
  localparam int CH_IP_CTL = 'h06;
  localparam int CH_RTP_SSRC = 'h07;
  localparam int CH_RTP_CTL = 'h08;
  localparam int CH_HBRMT_CTL = 'h09;
  localparam int CH_HBRMT_FMT = 'h0A;
  localparam int CH_PLAYOUT_DELAY = 'h0B;
  localparam int CH_DPLL_GAIN = 'h0C;
  localparam int CH_FLUSH_QUIET = 'h0D;
  localparam int CH_TX_DATAGRAMS = 'h10;
  localparam int CH_TX_DROPPED = 'h11;
  localparam int CH_TX_FORMAT_ERRORS = 'h12;
  localparam int CH_WBUF_HIGH_WATER = 'h13;
  localparam int CH_RX_DATAGRAMS_A = 'h14;
  localparam int CH_RX_DATAGRAMS_B = 'h15;
  localparam int CH_RX_DUPLICATES = 'h16;
  localparam int CH_RX_OUT_OF_WINDOW = 'h17;
  localparam int CH_RX_SHORT = 'h18;
  localparam int CH_PLAYOUT_FILL = 'h19;
  localparam int CH_PLAYOUT_UNDERFLOW = 'h1A;
  localparam int CH_ACQUISITIONS = 'h1B;
  localparam int CH_FREQ_WORD = 'h1C;
  localparam int CH_STATUS = 'h1D;
  localparam int CH_PLAYED_WORDS = 'h1E;
  localparam logic [31:0] CH_ID_VALUE = 32'h53444943;

  localparam int CTRL_TX = 1;
  localparam int CTRL_RX = 2;
  localparam int CTRL_DPLL = 4;

  // DESKEW
  // The depth the block is built with, in words; the skew runs use it.
  localparam int DESKEW_DEPTH = 16;

endpackage
