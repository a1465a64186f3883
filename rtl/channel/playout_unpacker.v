// Playout unpacker: 64-bit payload words to 20-bit SDI words, with fill and frame restarts.
module playout_unpacker (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        restart,
  input  wire [21:0] frame_words,
  input  wire        tx_running,
  input  wire        blank_enable,       // send blanking while nothing is played
  input  wire [31:0] head_target,

  input  wire        entry_valid,
  input  wire [63:0] entry_data,
  input  wire        entry_is_fill,
  input  wire        entry_first,
  input  wire        entry_last,
  input  wire        entry_marker,
  input  wire        entry_audible,
  input  wire [2:0]  entry_slot,
  output wire        entry_pop,
  output wire        cut_request,        // frame ended inside the loaded datagram
  output reg  [2:0]  cut_slot,
  output wire        fill_busy,

  input  wire        fifo_full,
  output wire        fifo_write,
  output wire [19:0] fifo_data,

  output reg         sample_valid,
  output reg  [31:0] sample_target
);

  localparam [19:0] BLANKING = 20'h10200;

  // STATE
  // The bit buffer holds bit_count valid bits, left aligned at bit 82.
  reg [82:0] bits;
  reg [6:0]  bit_count;
  reg        have_word;                // bit_count is 20 or more
  reg        bits_audible;
  reg [2:0]  bits_slot;
  reg        datagram_open;            // words of the loaded datagram still queued
  reg        marker_tail;              // the marker datagram's last word is loaded
  reg        discarding;
  reg        sample_pending;
  reg [21:0] frame_remaining;
  reg        frame_last;
  reg        frame_loaded;
  reg [9:0]  fill_remaining;
  reg        fill_active;
  reg        fill_last;
  reg        fill_marker;
  reg [4:0]  fill_phase;
  reg        skip_active;
  reg [22:0] skip_remaining;
  reg        skip_marker;

  // STEP DECISION
  wire can_write    = ~tx_running | ~fifo_full;
  wire busy         = fill_active | skip_active | discarding;
  wire fill_step    = fill_active & can_write;
  wire word_step    = ~busy & have_word & (~bits_audible | can_write);
  wire idle_slot    = ~busy & ~have_word;
  wire marker_end   = idle_slot & marker_tail;
  wire take_entry   = idle_slot & ~marker_tail & entry_valid;
  wire load_word    = take_entry & ~entry_is_fill;
  wire start_fill   = take_entry & entry_is_fill & entry_audible;
  wire start_skip   = take_entry & entry_is_fill & ~entry_audible;
  wire own_entry    = ~entry_is_fill & (entry_slot == cut_slot);
  wire discard_word = discarding & entry_valid & own_entry;
  wire discard_done = discarding & entry_valid & ~own_entry;
  wire frame_end    = (fill_step | word_step) & frame_last;

  assign entry_pop   = load_word | start_fill | start_skip | discard_word;
  assign cut_request = discarding;
  assign fill_busy   = fill_active;

  // FIFO WRITE
  // Words left over from a slot that a tx reset cut are sent as blanking,
  // because playout only rejoins at the next slot that falls due.
  wire audible_word = word_step & bits_audible & ~blank_enable;
  wire played_write = (fill_step | audible_word) & tx_running;
  wire blank_write  = blank_enable & tx_running & ~fifo_full & ~played_write;

  assign fifo_write = played_write | blank_write;
  assign fifo_data  = audible_word ? bits[82:63] : BLANKING;

  // A lost datagram spans 550 words, or 551 when 12 or more bits of the word
  // in progress came before it, and moves the bit phase on by 8.
  wire [4:0]  start_phase = bit_count[4:0];
  wire        long_fill   = (start_phase >= 5'd12);
  wire [9:0]  fill_words  = long_fill ? 10'd551 : 10'd550;
  wire [4:0]  phase_after = long_fill ? start_phase - 5'd12 : start_phase + 5'd8;
  wire [82:0] loaded_bits = bits | ({entry_data, 19'd0} >> start_phase);

  // The word that a lost or skipped slot leaves unfinished gets the blanking
  // word's high bits in place of the lost ones, because zeros there would
  // make its luma a reserved value.
  wire [19:0] fill_prefix = BLANKING & ~(20'hFFFFF >> fill_phase);

  // A skipped slot ends the frame when the frame has no more words than it.
  wire skip_ends = skip_marker | skip_remaining[22] | (skip_remaining == 23'd0);

  // CLOCK GATE
  wire unpack_active = restart | busy | have_word | marker_tail | entry_valid |
                       sample_pending | sample_valid | ~frame_loaded;
  wire unpack_clk;

  clock_gate u_unpack_gate (
    .clk       (clk),
    .enable    (unpack_active),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  // BIT BUFFER
  always @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits          <= 83'd0;
      bit_count     <= 7'd0;
      have_word     <= 1'b0;
      bits_audible  <= 1'b0;
      bits_slot     <= 3'd0;
      datagram_open <= 1'b0;
      marker_tail   <= 1'b0;
      discarding    <= 1'b0;
      cut_slot      <= 3'd0;
    end else if (restart) begin
      bits          <= 83'd0;
      bit_count     <= 7'd0;
      have_word     <= 1'b0;
      datagram_open <= 1'b0;
      marker_tail   <= 1'b0;
      discarding    <= 1'b0;
    end else if (skip_active) begin
      bits      <= skip_ends ? 83'd0 : {fill_prefix, 63'd0};
      bit_count <= skip_ends ? 7'd0 : {2'd0, fill_phase};
    end else if (frame_end) begin
      bits          <= 83'd0;
      bit_count     <= 7'd0;
      have_word     <= 1'b0;
      marker_tail   <= 1'b0;
      discarding    <= word_step & datagram_open;
      cut_slot      <= bits_slot;
      datagram_open <= 1'b0;
    end else if (word_step) begin
      bits      <= {bits[62:0], 20'd0};
      bit_count <= bit_count - 7'd20;
      have_word <= (bit_count >= 7'd40);
    end else if (fill_step & fill_last) begin
      bits      <= fill_marker ? 83'd0 : {fill_prefix, 63'd0};
      bit_count <= fill_marker ? 7'd0 : {2'd0, fill_phase};
    end else if (marker_end) begin
      bits        <= 83'd0;
      bit_count   <= 7'd0;
      marker_tail <= 1'b0;
    end else if (load_word) begin
      bits          <= loaded_bits;
      bit_count     <= {2'b10, start_phase};
      have_word     <= 1'b1;
      bits_audible  <= entry_audible;
      bits_slot     <= entry_slot;
      datagram_open <= ~entry_last;
      marker_tail   <= entry_last & entry_marker;
    end else if (start_fill | start_skip) begin
      bits      <= 83'd0;
      bit_count <= 7'd0;
    end else if ((discard_word & entry_last) | discard_done) begin
      discarding <= 1'b0;
    end
  end

  // FILL AND SKIP
  // A lost slot in paced playout sends its fill words one by one. A slot
  // released silently only moves the bit phase and the frame count.
  always @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_remaining <= 10'd0;
      fill_active    <= 1'b0;
      fill_last      <= 1'b0;
      fill_marker    <= 1'b0;
      fill_phase     <= 5'd0;
      skip_active    <= 1'b0;
      skip_remaining <= 23'd0;
      skip_marker    <= 1'b0;
    end else if (restart) begin
      fill_active <= 1'b0;
      fill_last   <= 1'b0;
      skip_active <= 1'b0;
    end else begin
      skip_active <= start_skip;
      if (start_skip) begin
        skip_remaining <= {1'b0, frame_remaining} - {13'd0, fill_words};
        skip_marker    <= entry_marker;
        fill_phase     <= phase_after;
      end
      if (start_fill) begin
        fill_remaining <= fill_words;
        fill_active    <= 1'b1;
        fill_last      <= 1'b0;
        fill_marker    <= entry_marker;
        fill_phase     <= phase_after;
      end else if (fill_step) begin
        fill_remaining <= fill_remaining - 10'd1;
        fill_last      <= (fill_remaining == 10'd2);
        if (fill_last | frame_last) begin
          fill_active <= 1'b0;
          fill_last   <= 1'b0;
        end
      end
    end
  end

  // FRAME COUNT
  // Every word of the frame counts, played, silent or skipped, so the frame
  // ends at the same word whether the tx side was up or not.
  wire frame_restart = restart | frame_end | marker_end | (fill_step & fill_last & fill_marker) |
                       (skip_active & skip_ends) | ~frame_loaded;

  always @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_remaining <= 22'd0;
      frame_last      <= 1'b0;
      frame_loaded    <= 1'b0;
    end else if (frame_restart) begin
      frame_remaining <= frame_words;
      frame_last      <= (frame_words == 22'd1);
      frame_loaded    <= 1'b1;
    end else if (skip_active) begin
      frame_remaining <= skip_remaining[21:0];
      frame_last      <= (skip_remaining[21:0] == 22'd1);
    end else if (fill_step | word_step) begin
      frame_remaining <= frame_remaining - 22'd1;
      frame_last      <= (frame_remaining == 22'd2);
    end
  end

  // DPLL SAMPLE
  // The sample is taken as the first played word holding bits of the
  // datagram's first payload word enters the FIFO.
  always @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
      sample_valid   <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      if (restart) begin
        sample_pending <= 1'b0;
      end else if (load_word & entry_first) begin
        sample_pending <= entry_audible;
      end else if (blank_enable) begin
        sample_pending <= 1'b0;
      end else if (sample_pending & played_write) begin
        sample_pending <= 1'b0;
        sample_valid   <= 1'b1;
      end
    end
  end

  always @(posedge unpack_clk) begin
    if (load_word & entry_first)
      sample_target <= head_target;
  end

endmodule
