// Datagram framer: read prefetch, header build with IPv4 checksum, and the TX stream.
module tx_framer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [7:0]  ip_tos,
  input  wire [7:0]  ip_ttl,
  input  wire [31:0] source_ip,
  input  wire [31:0] destination_ip,
  input  wire [15:0] source_port,
  input  wire [15:0] destination_port,
  input  wire [31:0] rtp_ssrc,
  input  wire [6:0]  payload_type,
  input  wire [7:0]  hbrmt_byte0,
  input  wire [7:0]  hbrmt_byte2,
  input  wire [7:0]  hbrmt_byte3,
  input  wire [31:0] hbrmt_format,

  input  wire        head_valid,
  input  wire        head_complete,
  input  wire [31:0] head_timestamp,
  input  wire [15:0] head_seq,
  input  wire        head_marker,
  input  wire [7:0]  head_length,
  input  wire [7:0]  head_frame,
  output wire        head_pop,

  output wire        read_want,
  output wire        read_hold,
  input  wire        read_issue,
  input  wire        read_valid,
  input  wire [63:0] read_data,
  input  wire [5:0]  wbuf_count,

  input  wire        grant,              // tx_grant from its pin register
  input  wire        ready,              // tx_ready from its pin register
  output wire        request_next,       // to the tx_request pin register
  output wire [63:0] word_next,          // to the tx_* pin registers
  output wire        valid_next,
  output wire        first_next,
  output wire        last_next,

  output reg         datagram_event
);

  // PREFETCH
  // Twelve entries rather than eight, because four of them only cover the
  // SRAM read latency while the write buffer fills during a burst. The level
  // counts stored words and reads still in the SRAM pipeline.
  localparam [3:0] PREFETCH_DEPTH = 4'd12;
  localparam [3:0] PREFETCH_LAST  = 4'd11;
  localparam [3:0] LEVEL_FLOOR    = 4'd5;

  reg  [3:0]  prefetch_write;
  reg  [3:0]  prefetch_read;
  reg  [3:0]  prefetch_count;
  reg         prefetch_nonempty;
  reg  [3:0]  level;
  wire        pop;
  wire [767:0] prefetch_all;

  // Each entry has its own clock gate, opened only for the push into it.
  genvar slot;
  generate
    for (slot = 0; slot < 12; slot = slot + 1) begin : g_prefetch
      localparam [3:0] INDEX = slot;

      wire       entry_clk;
      reg [63:0] entry_word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (read_valid & (prefetch_write == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= read_data;
      end

      assign prefetch_all[64*slot+63:64*slot] = entry_word;
    end
  endgenerate

  wire [63:0] prefetch_head       = prefetch_all[64*prefetch_read +: 64];
  wire [3:0]  prefetch_count_next = prefetch_count + {3'd0, read_valid} - {3'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write    <= 4'd0;
      prefetch_read     <= 4'd0;
      prefetch_count    <= 4'd0;
      prefetch_nonempty <= 1'b0;
      level             <= 4'd0;
    end else begin
      if (read_valid)
        prefetch_write <= (prefetch_write == PREFETCH_LAST) ? 4'd0 : prefetch_write + 4'd1;
      if (pop)
        prefetch_read <= (prefetch_read == PREFETCH_LAST) ? 4'd0 : prefetch_read + 4'd1;
      prefetch_count    <= prefetch_count_next;
      prefetch_nonempty <= (prefetch_count_next != 4'd0);
      level             <= level + {3'd0, read_issue} - {3'd0, pop};
    end
  end

  assign read_want = (level < PREFETCH_DEPTH);

  // HEADER STATE
  reg        header_loaded;
  reg        header_ready;
  reg [2:0]  checksum_step;
  reg [15:0] identification;
  reg [7:0]  datagram_length;
  reg        sending;

  wire load           = head_valid & ~header_loaded & ~sending;
  wire checksum_write = header_loaded & ~header_ready & (checksum_step == 3'd5);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_loaded <= 1'b0;
      header_ready  <= 1'b0;
      checksum_step <= 3'd0;
    end else begin
      if (load) begin
        header_loaded <= 1'b1;
        checksum_step <= 3'd0;
      end else if (head_pop) begin
        header_loaded <= 1'b0;
        header_ready  <= 1'b0;
      end else if (header_loaded & ~header_ready) begin
        checksum_step <= checksum_step + 3'd1;
        if (checksum_step == 3'd5)
          header_ready <= 1'b1;
      end
    end
  end

  // HEADER FIELDS
  // Register fields are copied at load, so a register write never splits a
  // header from its checksum. Fixed fields are not stored.
  reg [7:0]  field_tos;
  reg [15:0] field_identification;
  reg [7:0]  field_ttl;
  reg [31:0] field_source_ip;
  reg [31:0] field_destination_ip;
  reg [31:0] field_ports;
  reg        field_marker;
  reg [6:0]  field_payload_type;
  reg [15:0] field_seq;
  reg [31:0] field_timestamp;
  reg [31:0] field_ssrc;
  reg [7:0]  field_hbrmt_byte0;
  reg [7:0]  field_frame;
  reg [15:0] field_hbrmt_bytes23;
  reg [31:0] field_hbrmt_format;
  reg [15:0] field_checksum;
  reg [15:0] checksum;

  wire header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (load | checksum_write),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    if (load) begin
      field_tos            <= ip_tos;
      field_identification <= identification;
      field_ttl            <= ip_ttl;
      field_source_ip      <= source_ip;
      field_destination_ip <= destination_ip;
      field_ports          <= {source_port, destination_port};
      field_marker         <= head_marker;
      field_payload_type   <= payload_type;
      field_seq            <= head_seq;
      field_timestamp      <= head_timestamp;
      field_ssrc           <= rtp_ssrc;
      field_hbrmt_byte0    <= hbrmt_byte0;
      field_frame          <= head_frame;
      field_hbrmt_bytes23  <= {hbrmt_byte2, hbrmt_byte3};
      field_hbrmt_format   <= hbrmt_format;
      datagram_length      <= head_length;
    end else begin
      field_checksum <= checksum;
    end
  end

  wire [63:0] header_word0 = {8'h45, field_tos, 16'h0590, field_identification, 16'h4000};
  wire [63:0] header_word1 = {field_ttl, 8'd17, field_checksum, field_source_ip};
  wire [63:0] header_word2 = {field_destination_ip, field_ports};
  wire [63:0] header_word3 = {16'h057C, 16'h0000, 8'h80, field_marker, field_payload_type, field_seq};
  wire [63:0] header_word4 = {field_timestamp, field_ssrc};
  wire [63:0] header_word5 = {field_hbrmt_byte0, field_frame, field_hbrmt_bytes23, field_hbrmt_format};

  // CHECKSUM PIPELINE
  // Ones-complement sum of the ten header halfwords with the fixed ones
  // (version, length, flags, protocol) folded into 16'h8AA1.
  reg [16:0] sum_source;
  reg [16:0] sum_destination;
  reg [16:0] sum_variable;
  reg [17:0] sum_addresses;
  reg [17:0] sum_fields;
  reg [18:0] sum_total;
  reg [16:0] sum_folded;

  wire [15:0] sum_once = sum_folded[15:0] + {15'd0, sum_folded[16]};

  always @(posedge clk) begin
    sum_source      <= {1'b0, field_source_ip[31:16]} + {1'b0, field_source_ip[15:0]};
    sum_destination <= {1'b0, field_destination_ip[31:16]} + {1'b0, field_destination_ip[15:0]};
    sum_variable    <= {1'b0, field_identification} + {1'b0, field_ttl, field_tos};
    sum_addresses   <= {1'b0, sum_source} + {1'b0, sum_destination};
    sum_fields      <= {1'b0, sum_variable} + 18'h08AA1;
    sum_total       <= {1'b0, sum_addresses} + {1'b0, sum_fields};
    sum_folded      <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
    checksum        <= ~sum_once;
  end

  // SENDING
  reg  [7:0] word_index;
  reg        header_phase;
  reg        stored_word;                // the next payload word comes from the prefetch
  reg  [7:0] stored_left;                // payload words still to take from the prefetch
  reg  [7:0] unread;                     // payload words still to read from the SRAM
  reg        final_word;
  reg        requesting;

  wire prefetch_ok = (prefetch_count == PREFETCH_DEPTH) | ({4'd0, prefetch_count} >= datagram_length);
  wire accept      = grant & requesting;
  wire active      = sending | accept;
  wire available   = ~stored_word | prefetch_nonempty;
  wire send        = active & ready & available;

  assign head_pop  = send & final_word;
  assign pop       = send & stored_word;
  assign read_hold = (unread != 8'd0) & (level < LEVEL_FLOOR);

  reg [63:0] header_word;

  always @(*) begin
    case (word_index[2:0])
      3'd0:    header_word = header_word0;
      3'd1:    header_word = header_word1;
      3'd2:    header_word = header_word2;
      3'd3:    header_word = header_word3;
      3'd4:    header_word = header_word4;
      default: header_word = header_word5;
    endcase
  end

  assign request_next = requesting & ~accept & (wbuf_count <= 6'd2);
  assign valid_next   = send;
  assign first_next   = send & (word_index == 8'd0);
  assign last_next    = send & final_word;
  assign word_next    = header_phase ? header_word : (stored_word ? prefetch_head : 64'd0);

  wire [7:0] unread_start = (datagram_length > {4'd0, level}) ? datagram_length - {4'd0, level} : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting     <= 1'b0;
      sending        <= 1'b0;
      word_index     <= 8'd0;
      header_phase   <= 1'b1;
      stored_word    <= 1'b0;
      stored_left    <= 8'd0;
      unread         <= 8'd0;
      final_word     <= 1'b0;
      identification <= 16'd0;
      datagram_event <= 1'b0;
    end else begin
      requesting     <= header_ready & head_complete & prefetch_ok & ~active;
      datagram_event <= head_pop;

      if (accept) begin
        sending     <= 1'b1;
        stored_left <= datagram_length;
        unread      <= unread_start;
      end else begin
        if (pop)
          stored_left <= stored_left - 8'd1;
        if (read_issue & (unread != 8'd0))
          unread <= unread - 8'd1;
      end

      if (send) begin
        word_index   <= final_word ? 8'd0 : word_index + 8'd1;
        header_phase <= final_word | (word_index < 8'd5);
        final_word   <= (word_index == 8'd176);
        if (header_phase & (word_index == 8'd5))
          stored_word <= 1'b1;
        else if (stored_word & (stored_left == 8'd1))
          stored_word <= 1'b0;
        if (final_word) begin
          sending        <= 1'b0;
          identification <= identification + 16'd1;
        end
      end
    end
  end

endmodule
