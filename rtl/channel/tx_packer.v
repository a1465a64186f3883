// Ingest packer: frame alignment, 20-to-64-bit packing, write buffer and staging SRAM.
module tx_packer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [19:0] desk_data,
  input  wire        desk_valid,
  input  wire        desk_align,
  input  wire [31:0] media_time,

  input  wire        tx_enable,
  input  wire [21:0] frame_words,

  input  wire        read_want,          // prefetch has room for one more word
  input  wire        read_hold,          // prefetch must be read now to stay ahead of the sender
  output wire        read_issue,
  output wire        read_valid,
  output wire [63:0] read_data,

  output wire        head_valid,
  output wire        head_complete,
  output wire [31:0] head_timestamp,
  output wire [15:0] head_seq,
  output wire        head_marker,
  output wire [7:0]  head_length,
  output wire [7:0]  head_frame,
  input  wire        head_pop,

  output reg  [5:0]  wbuf_count,
  output reg  [5:0]  high_water,
  input  wire        high_water_clear,
  output reg         dropped_event,
  output reg         format_error_event
);

  // FRAME START WINDOW
  // A word starts a frame only when the five words after it complete the EAV
  // and line number of line 1. The oldest unpacked word stays in the window
  // only while the words after it still match that pattern, so a frame's last
  // word is packed as it arrives unless the frame ends in part of such an EAV.
  reg [19:0] window_data  [0:5];
  reg [31:0] window_time  [0:5];
  reg [5:0]  window_valid;               // arrived since the last align
  reg [5:1]  window_cut;                 // last word before an align
  reg [2:0]  window_held;                // words not yet packed
  reg [5:0]  window_ones;                // 20'hFFFFF
  reg [4:0]  window_zero;
  reg [2:0]  window_eav;                 // XYZ with H set
  reg [1:0]  window_line_low;            // LN0 carries line 1
  reg        window_line_high;           // LN1 carries line 1

  wire abort = desk_valid & desk_align;

  wire incoming_ones      = &desk_data;
  wire incoming_zero      = ~|desk_data;
  wire incoming_eav       = desk_data[19] & desk_data[16];
  wire incoming_line_low  = (desk_data[18:12] == 7'd1);
  wire incoming_line_high = (desk_data[16:13] == 4'd0);

  integer k;

  // Pattern match so far, for the word at each position
  wire [5:0] matching;

  assign matching[0] = window_ones[0];
  assign matching[1] = window_ones[1] & window_zero[0];
  assign matching[2] = window_ones[2] & window_zero[1] & window_zero[0];
  assign matching[3] = window_ones[3] & window_zero[2] & window_zero[1] & window_eav[0];
  assign matching[4] = window_ones[4] & window_zero[3] & window_zero[2] & window_eav[1] &
                       window_line_low[0];
  assign matching[5] = window_ones[5] & window_zero[4] & window_zero[3] & window_eav[2] &
                       window_line_low[1] & window_line_high;

  // A word from before the last align can no longer start a frame. The word
  // at position 5 has its whole pattern, so it always leaves.
  wire [7:0] waiting = {2'b00, window_valid & matching & 6'b011111};
  wire [7:0] cut_now = {2'b00, window_cut, abort};
  wire [2:0] oldest  = window_held - 3'd1;
  wire       leaving = (window_held != 3'd0) & ~waiting[oldest];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid     <= 6'd0;
      window_cut       <= 5'd0;
      window_held      <= 3'd0;
      window_ones      <= 6'd0;
      window_zero      <= 5'd0;
      window_eav       <= 3'd0;
      window_line_low  <= 2'd0;
      window_line_high <= 1'b0;
    end else begin
      window_held <= window_held + {2'd0, desk_valid} - {2'd0, leaving};

      if (desk_valid) begin
        window_valid     <= abort ? 6'd1 : {window_valid[4:0], 1'b1};
        window_cut       <= cut_now[4:0];
        window_ones      <= {window_ones[4:0], incoming_ones};
        window_zero      <= {window_zero[3:0], incoming_zero};
        window_eav       <= {window_eav[1:0], incoming_eav};
        window_line_low  <= {window_line_low[0], incoming_line_low};
        window_line_high <= incoming_line_high;
      end
    end
  end

  // The window's words and times move only with a valid word.
  wire window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (desk_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always @(posedge window_clk) begin
    window_data[0] <= desk_data;
    window_time[0] <= media_time;
    for (k = 1; k < 6; k = k + 1) begin
      window_data[k] <= window_data[k-1];
      window_time[k] <= window_time[k-1];
    end
  end

  // The oldest word leaves the window into flops, with its frame start and
  // cut flags. An align with no word held closes the frame on its own.
  reg        pack_valid;
  reg        pack_start;
  reg        pack_cut;                   // an align follows this word
  reg        pack_abort;
  reg [19:0] pack_word;
  reg [31:0] pack_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_start <= 1'b0;
      pack_cut   <= 1'b0;
      pack_abort <= 1'b0;
    end else begin
      pack_valid <= leaving;
      pack_start <= leaving & (oldest == 3'd5) & window_valid[5] & matching[5];
      pack_cut   <= leaving & cut_now[oldest];
      pack_abort <= abort & (window_held == 3'd0);
    end
  end

  wire pack_clk;

  clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (leaving),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always @(posedge pack_clk) begin
    pack_word <= window_data[oldest];
    pack_time <= window_time[oldest];
  end

  // PACKING
  // A 64-bit word that ends exactly with an SDI word is held in the
  // accumulator until the next word or close of the frame, because only then
  // is it known whether that word ends the frame and carries the marker.
  reg         packing;                   // inside an accepted frame
  reg         flush_pending;             // frame ended with bits left over
  reg         frame_done;                // frame ended at its length
  reg         held_full;                 // accumulator holds a whole word
  reg  [63:0] accumulator;
  reg  [3:0]  fill;                      // bits held, in units of four
  reg  [21:0] frame_left;
  reg  [31:0] last_time;

  reg         emit_valid;
  reg  [63:0] emit_word;
  reg  [31:0] emit_time;
  reg         emit_close;                // frame ends after this word

  wire        start_word  = pack_valid & pack_start;
  wire        begin_frame = start_word & tx_enable;
  wire        early_close = packing & (start_word | pack_abort);
  wire        close_old   = flush_pending | early_close;
  wire        insert      = begin_frame | (packing & pack_valid & ~pack_start);
  wire        long_frame  = frame_done & pack_valid & ~pack_start;

  // Lengths below two words are taken as two, so a frame's first word never
  // closes it in the same cycle as the previous frame's last word.
  wire [21:0] begin_left  = (frame_words[21:1] == 21'd0) ? 22'd2 : frame_words;

  wire [63:0]  base_word = (begin_frame | held_full) ? 64'd0 : accumulator;
  wire [3:0]   base_fill = begin_frame ? 4'd0 : fill;
  wire [21:0]  base_left = begin_frame ? begin_left : frame_left;

  wire [127:0] placed    = {pack_word, 108'd0} >> {base_fill, 2'b00};
  wire [63:0]  merged    = base_word | placed[127:64];
  wire         complete  = (base_fill >= 4'd11);
  wire         exact     = (base_fill == 4'd11);
  wire         leftover  = (base_fill >= 4'd12);
  wire         counted   = (base_left == 22'd1);
  wire         last      = counted | pack_cut;
  wire [3:0]   fill_next = base_fill + 4'd5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing            <= 1'b0;
      flush_pending      <= 1'b0;
      frame_done         <= 1'b0;
      held_full          <= 1'b0;
      fill               <= 4'd0;
      frame_left         <= 22'd0;
      emit_valid         <= 1'b0;
      emit_close         <= 1'b0;
      format_error_event <= 1'b0;
    end else begin
      format_error_event <= early_close | long_frame | (insert & pack_cut & ~counted);

      // A close always finds bits held, so it always emits a word.
      if (close_old) begin
        emit_valid <= 1'b1;
        emit_close <= 1'b1;
      end else if (held_full) begin
        emit_valid <= insert;
        emit_close <= 1'b0;
      end else begin
        emit_valid <= insert & ((complete & ~exact) | last);
        emit_close <= insert & last & ~leftover;
      end

      if (insert) begin
        packing       <= ~last;
        flush_pending <= last & (leftover | held_full);
        frame_left    <= base_left - 22'd1;
        fill          <= (last & ~leftover & ~held_full) ? 4'd0 : fill_next;
        held_full     <= exact & ~last;
      end else begin
        flush_pending <= 1'b0;
        if (early_close)
          packing <= 1'b0;
        if (close_old) begin
          fill      <= 4'd0;
          held_full <= 1'b0;
        end
      end

      if (insert & counted & ~pack_cut)
        frame_done <= 1'b1;
      else if (pack_valid | pack_abort)
        frame_done <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (insert) begin
      accumulator <= (complete & ~exact) ? placed[63:0] : merged;
      last_time   <= pack_time;
    end

    if (close_old | held_full) begin
      emit_word <= accumulator;
      emit_time <= last_time;
    end else begin
      emit_word <= merged;
      emit_time <= pack_time;
    end
  end

  // DATAGRAM BOOKKEEPING
  reg  [7:0]  datagram_words;
  reg         dropping;
  reg  [15:0] datagram_seq;
  reg  [31:0] datagram_time;
  reg  [15:0] next_seq;
  reg  [7:0]  frame_count;
  reg  [9:0]  stored_words;              // pushed and not yet read from the SRAM
  reg  [9:0]  push_total;

  reg  [2:0]  queue_tail;
  reg  [2:0]  queue_done;
  reg  [2:0]  queue_head;

  wire        first_word  = (datagram_words == 8'd0);
  wire        queue_full  = (queue_tail == {~queue_head[2], queue_head[1:0]});
  wire        room        = (stored_words <= 10'd340) & ~queue_full;
  wire        keep        = first_word ? room : ~dropping;
  wire        push        = emit_valid & keep;
  wire        boundary    = (datagram_words == 8'd171);
  wire        word_close  = emit_valid & (emit_close | boundary);
  wire        entry_write = word_close & keep;
  wire        frame_end   = emit_valid & emit_close;

  wire [31:0] entry_time   = first_word ? emit_time : datagram_time;
  wire [15:0] entry_seq    = first_word ? next_seq : datagram_seq;
  wire [7:0]  entry_length = datagram_words + 8'd1;
  wire [9:0]  entry_end    = push_total + {9'd0, push};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datagram_words <= 8'd0;
      dropping       <= 1'b0;
      datagram_seq   <= 16'd0;
      datagram_time  <= 32'd0;
      next_seq       <= 16'd0;
      frame_count    <= 8'd0;
      push_total     <= 10'd0;
      dropped_event  <= 1'b0;
    end else begin
      dropped_event <= emit_valid & first_word & ~room;

      if (emit_valid & first_word) begin
        dropping      <= ~room;
        datagram_seq  <= next_seq;
        datagram_time <= emit_time;
        next_seq      <= next_seq + 16'd1;
      end

      if (word_close)
        datagram_words <= 8'd0;
      else if (emit_valid)
        datagram_words <= datagram_words + 8'd1;

      if (frame_end)
        frame_count <= frame_count + 8'd1;

      if (push)
        push_total <= push_total + 10'd1;
    end
  end

  // DATAGRAM QUEUE
  // Each entry holds the frame count, length, marker, sequence number and
  // timestamp for the framer, and the end pointer for the completion check.
  // An entry is clocked only when it is written.
  wire [259:0] queue_info_all;
  wire [39:0]  queue_end_all;
  wire [64:0]  entry_info = {frame_count, entry_length, emit_close, entry_seq, entry_time};

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_queue
      localparam [1:0] INDEX = q;

      wire       entry_clk;
      reg [64:0] info;
      reg [9:0]  end_pointer;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write & (queue_tail[1:0] == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        info        <= entry_info;
        end_pointer <= entry_end;
      end

      assign queue_info_all[65*q+64:65*q] = info;
      assign queue_end_all[10*q+9:10*q]   = end_pointer;
    end
  endgenerate

  wire [64:0] head_info = queue_info_all[65*queue_head[1:0] +: 65];
  wire [9:0]  done_end  = queue_end_all[10*queue_done[1:0] +: 10];

  // A datagram is complete once the SRAM write count has reached its end.
  reg  [9:0] sram_write_pointer;
  wire [9:0] done_distance = sram_write_pointer - done_end;
  wire       done_advance  = (queue_done != queue_tail) & (done_distance < 10'd512);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= 3'd0;
      queue_done <= 3'd0;
      queue_head <= 3'd0;
    end else begin
      if (entry_write)
        queue_tail <= queue_tail + 3'd1;
      if (done_advance)
        queue_done <= queue_done + 3'd1;
      if (head_pop)
        queue_head <= queue_head + 3'd1;
    end
  end

  assign head_valid     = (queue_head != queue_tail);
  assign head_complete  = (queue_head != queue_done);
  assign head_timestamp = head_info[31:0];
  assign head_seq       = head_info[47:32];
  assign head_marker    = head_info[48];
  assign head_length    = head_info[56:49];
  assign head_frame     = head_info[64:57];

  // WRITE BUFFER
  // Each entry has its own clock gate, opened only for the push into it.
  reg  [4:0]    wbuf_write_pointer;
  reg  [4:0]    wbuf_read_pointer;
  wire [2047:0] wbuf_all;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_wbuf
      wire      entry_clk;
      reg [63:0] entry_word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (wbuf_write_pointer == i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= emit_word;
      end

      assign wbuf_all[64*i+63:64*i] = entry_word;
    end
  endgenerate

  // SRAM PORT
  // Writes go first unless the prefetch would run dry. A nearly full write
  // buffer writes even then, because losing a word would corrupt every
  // datagram that follows, while a bubble only delays one.
  reg  [9:0] sram_read_pointer;
  reg  [2:0] read_pipe;

  wire wbuf_waiting = (wbuf_count != 6'd0);
  wire wbuf_urgent  = (wbuf_count >= 6'd31);
  wire sram_waiting = (sram_write_pointer != sram_read_pointer);
  wire do_write     = wbuf_waiting & (~read_hold | wbuf_urgent);

  assign read_issue = read_want & sram_waiting & ~do_write;
  assign read_valid = read_pipe[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_write_pointer <= 5'd0;
      wbuf_read_pointer  <= 5'd0;
      wbuf_count         <= 6'd0;
      high_water         <= 6'd0;
      sram_write_pointer <= 10'd0;
      sram_read_pointer  <= 10'd0;
      stored_words       <= 10'd0;
      read_pipe          <= 3'd0;
    end else begin
      if (push)
        wbuf_write_pointer <= wbuf_write_pointer + 5'd1;
      if (do_write) begin
        wbuf_read_pointer  <= wbuf_read_pointer + 5'd1;
        sram_write_pointer <= sram_write_pointer + 10'd1;
      end
      if (read_issue)
        sram_read_pointer <= sram_read_pointer + 10'd1;

      wbuf_count   <= wbuf_count + {5'd0, push} - {5'd0, do_write};
      stored_words <= stored_words + {9'd0, push} - {9'd0, read_issue};
      read_pipe    <= {read_pipe[1:0], read_issue};

      if (high_water_clear | (wbuf_count > high_water))
        high_water <= wbuf_count;
    end
  end

  sram_512x64 u_staging (
    .clk   (clk),
    .rst_n (rst_n),
    .access(do_write | read_issue),
    .write (do_write),
    .addr  (do_write ? sram_write_pointer[8:0] : sram_read_pointer[8:0]),
    .wdata (wbuf_all[64*wbuf_read_pointer +: 64]),
    .rdata (read_data)
  );

endmodule
