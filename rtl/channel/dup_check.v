// Duplicate check: the eight-slot table, the window, acquisition and flush.
module dup_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rx_enable,
  input  wire [15:0]  flush_quiet,

  input  wire         a_header_valid,
  input  wire [15:0]  a_header_seq,
  input  wire [31:0]  a_header_timestamp,
  input  wire         a_header_marker,
  input  wire         a_end_valid,
  input  wire         a_end_complete,
  output wire         a_write_enable,
  output wire [2:0]   a_write_slot,

  input  wire         b_header_valid,
  input  wire [15:0]  b_header_seq,
  input  wire [31:0]  b_header_timestamp,
  input  wire         b_header_marker,
  input  wire         b_end_valid,
  input  wire         b_end_complete,
  output wire         b_write_enable,
  output wire [2:0]   b_write_slot,

  input  wire         slot_release,
  output wire [2:0]   head_slot,
  output wire [7:0]   slot_full,
  output wire [7:0]   slot_marker,
  output wire [255:0] slot_timestamp,
  output reg          acquired,
  output reg          acquire,

  output reg          duplicate_event,
  output reg          out_of_window_event,
  output reg          short_event
);

  localparam [1:0] EMPTY   = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL    = 2'd2;

  // SLOT TABLE
  reg [1:0]   slot_state [0:7];
  reg [15:0]  slot_seq   [0:7];
  reg [31:0]  slot_time  [0:7];
  reg [7:0]   slot_mark;
  reg [7:0]   writer_a;
  reg [7:0]   writer_b;
  reg [15:0]  next_seq;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_view
      assign slot_full[g]                = (slot_state[g] == FULL);
      assign slot_timestamp[32*g +: 32]  = slot_time[g];
    end
  endgenerate

  assign slot_marker = slot_mark;
  assign head_slot   = next_seq[2:0];

  // WINDOW OFFSETS
  // The 16-bit window arithmetic runs a cycle ahead of the check, on the
  // header fields that rx_input holds stable one cycle before header_valid.
  // The check then corrects for a release or an acquisition in between.
  reg  [15:0] a_offset;                 // a_header_seq - next_seq
  reg  [15:0] b_offset;
  reg  [15:0] a_cross;                  // a_header_seq - b_header_seq
  reg  [15:0] b_cross;
  reg         released_last;
  reg         a_acquired_last;
  reg         b_acquired_last;

  always @(posedge clk) begin
    a_offset <= a_header_seq - next_seq;
    b_offset <= b_header_seq - next_seq;
    a_cross  <= a_header_seq - b_header_seq;
    b_cross  <= b_header_seq - a_header_seq;
  end

  // offset after one release: in the window when 1 to 8 before it
  wire       a_plain_in    = (a_offset[15:3] == 13'd0);
  wire       a_shifted_in  = ((a_offset[15:3] == 13'd0) & (a_offset[2:0] != 3'd0)) | (a_offset == 16'd8);
  wire       a_cross_in    = (a_cross[15:3] == 13'd0);
  wire       b_plain_in    = (b_offset[15:3] == 13'd0);
  wire       b_shifted_in  = ((b_offset[15:3] == 13'd0) & (b_offset[2:0] != 3'd0)) | (b_offset == 16'd8);
  wire       b_cross_in    = (b_cross[15:3] == 13'd0);

  wire       a_in_window   = b_acquired_last ? a_cross_in : released_last ? a_shifted_in : a_plain_in;
  wire       b_in_window   = a_acquired_last ? b_cross_in : released_last ? b_shifted_in : b_plain_in;
  wire [2:0] a_position    = b_acquired_last ? a_cross[2:0] : a_offset[2:0] - {2'd0, released_last};
  wire [2:0] b_position    = a_acquired_last ? b_cross[2:0] : b_offset[2:0] - {2'd0, released_last};

  // PENDING DECISIONS
  // A decision is registered at the end of the check cycle and written to
  // the table at the end of the next one. Position is the offset from
  // next_seq and drops the decision once a release passes its sequence.
  reg         a_pending;
  reg         a_pending_claim;
  reg [2:0]   a_pending_position;
  reg         b_pending;
  reg         b_pending_claim;
  reg [2:0]   b_pending_position;
  reg [15:0]  a_copy_seq;
  reg [2:0]   a_copy_slot;
  reg [31:0]  a_copy_time;
  reg         a_copy_marker;
  reg [15:0]  b_copy_seq;
  reg [2:0]   b_copy_slot;
  reg [31:0]  b_copy_time;
  reg         b_copy_marker;

  // CHECK
  wire       release_now = slot_release & acquired;
  wire [2:0] a_slot      = a_header_seq[2:0];
  wire [2:0] b_slot      = b_header_seq[2:0];

  // The previous cycle's claims are the only bypass.
  wire a_sees_claim = (a_pending & a_pending_claim & (a_copy_slot == a_slot)) |
                      (b_pending & b_pending_claim & (b_copy_slot == a_slot));
  wire b_sees_claim = (a_pending & a_pending_claim & (a_copy_slot == b_slot)) |
                      (b_pending & b_pending_claim & (b_copy_slot == b_slot));

  wire [1:0] a_view       = a_sees_claim ? FILLING : slot_state[a_slot];
  wire [1:0] b_table_view = b_sees_claim ? FILLING : slot_state[b_slot];

  wire       a_check     = a_header_valid & acquired;
  wire       b_check     = b_header_valid & acquired;
  wire       a_accept    = a_check & a_in_window;
  wire       b_accept    = b_check & b_in_window;
  wire       a_outside   = a_check & ~a_in_window;
  wire       b_outside   = b_check & ~b_in_window;

  // Path A goes first when both headers meet one slot in the same cycle.
  wire       a_takes     = a_accept & (a_view != FULL);
  wire       a_claims    = a_accept & (a_view == EMPTY);
  wire       a_same_slot = a_accept & (a_slot == b_slot);
  wire [1:0] b_view      = (a_same_slot & a_takes) ? FILLING : b_table_view;
  wire       b_takes     = b_accept & (b_view != FULL);
  wire       b_claims    = b_accept & (b_view == EMPTY);

  // Acquisition: while unacquired the first header claims its slot and sets
  // next_seq. A B header in the same cycle is judged against A's new window:
  // it joins A's slot, claims its own, or is out of the window.
  wire       a_acquires  = a_header_valid & ~acquired;
  wire       b_acquires  = b_header_valid & ~acquired & ~a_header_valid;
  wire       b_beside    = b_header_valid & a_acquires;
  wire       b_beside_in = b_beside & b_cross_in;
  wire       b_beside_joins = b_beside_in & (b_cross[2:0] == 3'd0);

  // FLUSH
  wire [1:0] outside_count = {1'b0, a_outside} + {1'b0, b_outside};
  reg        run_six;                   // six or more out of window in a row
  reg        run_seven;
  reg        quiet_expired;
  wire       flush_now     = quiet_expired & ~a_accept & ~b_accept &
                             ((a_outside & b_outside & run_six) | ((a_outside ^ b_outside) & run_seven));

  reg        rx_enable_delayed;
  wire       enable_rise = rx_enable & ~rx_enable_delayed;
  wire       clear_all   = flush_now | enable_rise;

  reg [3:0]  outside_run;
  reg [15:0] quiet_count;
  reg        quiet_restart;             // a header in the window, a cycle late for timing
  wire [3:0] outside_run_next = (a_accept | b_accept | clear_all | ~acquired) ? 4'd0 :
                                (outside_run < 4'd8) ? outside_run + {2'd0, outside_count} : outside_run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outside_run       <= 4'd0;
      quiet_count       <= 16'd0;
      quiet_expired     <= 1'b0;
      run_six           <= 1'b0;
      run_seven         <= 1'b0;
      rx_enable_delayed <= 1'b0;
      quiet_restart     <= 1'b0;
    end else begin
      rx_enable_delayed <= rx_enable;
      quiet_restart     <= a_accept | b_accept | a_acquires | b_acquires | clear_all;
      if (quiet_restart)
        quiet_count <= 16'd0;
      else if (quiet_count != 16'hFFFF)
        quiet_count <= quiet_count + 16'd1;
      quiet_expired <= (quiet_count >= flush_quiet);

      outside_run <= outside_run_next;
      run_six     <= (outside_run_next >= 4'd6);
      run_seven   <= (outside_run_next >= 4'd7);
    end
  end

  // DECISION REGISTERS
  // Release at the end of the check cycle already drops a decision for the
  // sequence number that leaves the window.
  wire a_keep = a_takes | a_acquires;
  wire b_keep = b_takes | b_acquires | b_beside_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pending          <= 1'b0;
      a_pending_claim    <= 1'b0;
      a_pending_position <= 3'd0;
      b_pending          <= 1'b0;
      b_pending_claim    <= 1'b0;
      b_pending_position <= 3'd0;
    end else begin
      a_pending          <= a_keep & ~clear_all & ~(release_now & (a_position == 3'd0));
      a_pending_claim    <= a_claims | a_acquires;
      a_pending_position <= a_acquires ? 3'd0 : a_position - {2'd0, release_now};
      b_pending          <= b_keep & ~clear_all & ~(release_now & (b_position == 3'd0));
      b_pending_claim    <= b_claims | b_acquires | (b_beside_in & ~b_beside_joins);
      b_pending_position <= b_acquires ? 3'd0 : b_beside ? b_cross[2:0] : b_position - {2'd0, release_now};
    end
  end

  always @(posedge clk) begin
    if (a_header_valid) begin
      a_copy_seq    <= a_header_seq;
      a_copy_slot   <= a_slot;
      a_copy_time   <= a_header_timestamp;
      a_copy_marker <= a_header_marker;
    end
    if (b_header_valid) begin
      b_copy_seq    <= b_header_seq;
      b_copy_slot   <= b_slot;
      b_copy_time   <= b_header_timestamp;
      b_copy_marker <= b_header_marker;
    end
  end

  // WINDOW STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq        <= 16'd0;
      acquired        <= 1'b0;
      acquire         <= 1'b0;
      released_last   <= 1'b0;
      a_acquired_last <= 1'b0;
      b_acquired_last <= 1'b0;
    end else begin
      acquire         <= (a_acquires | b_acquires) & ~enable_rise;
      released_last   <= release_now & ~clear_all;
      a_acquired_last <= a_acquires & ~enable_rise;
      b_acquired_last <= b_acquires & ~enable_rise;
      if (clear_all) begin
        acquired <= 1'b0;
      end else if (a_acquires) begin
        acquired <= 1'b1;
        next_seq <= a_header_seq;
      end else if (b_acquires) begin
        acquired <= 1'b1;
        next_seq <= b_header_seq;
      end else if (release_now) begin
        next_seq <= next_seq + 16'd1;
      end
    end
  end

  // COPY OWNERSHIP
  // A path writes and ends only while its writer bit is set and the slot
  // still holds its sequence number. The match is set when the path's
  // decision is written and otherwise follows the table a cycle behind, which
  // is enough because a slot's sequence number only changes from empty.
  wire a_write_now;
  wire b_write_now;
  reg  a_copy_match;
  reg  b_copy_match;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_copy_match <= 1'b0;
      b_copy_match <= 1'b0;
    end else begin
      a_copy_match <= a_write_now | (~a_header_valid & (slot_seq[a_copy_slot] == a_copy_seq));
      b_copy_match <= b_write_now | (~b_header_valid & (slot_seq[b_copy_slot] == b_copy_seq));
    end
  end

  assign a_write_enable = writer_a[a_copy_slot] & a_copy_match;
  assign b_write_enable = writer_b[b_copy_slot] & b_copy_match;
  assign a_write_slot   = a_copy_slot;
  assign b_write_slot   = b_copy_slot;

  // TABLE UPDATE
  // Order within a cycle: ends of copies, then the release, then the
  // decisions checked a cycle earlier. A flush clears everything.
  wire a_end_hit = a_end_valid & a_write_enable;
  wire b_end_hit = b_end_valid & b_write_enable;

  assign a_write_now = a_pending & ~a_end_valid & ~clear_all & ~(release_now & (a_pending_position == 3'd0));
  assign b_write_now = b_pending & ~b_end_valid & ~clear_all & ~(release_now & (b_pending_position == 3'd0));

  reg [1:0] state_next [0:7];
  reg [7:0] writer_a_next;
  reg [7:0] writer_b_next;
  integer   s;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      state_next[s]    = slot_state[s];
      writer_a_next[s] = writer_a[s] & ~(a_end_hit & (a_copy_slot == s[2:0]));
      writer_b_next[s] = writer_b[s] & ~(b_end_hit & (b_copy_slot == s[2:0]));

      // ends
      if (slot_state[s] == FILLING) begin
        if ((a_end_hit & a_end_complete & (a_copy_slot == s[2:0])) |
            (b_end_hit & b_end_complete & (b_copy_slot == s[2:0])))
          state_next[s] = FULL;
        else if (~writer_a_next[s] & ~writer_b_next[s] & (writer_a[s] | writer_b[s]))
          state_next[s] = EMPTY;
      end

      // release
      if (release_now & (next_seq[2:0] == s[2:0])) begin
        state_next[s]    = EMPTY;
        writer_a_next[s] = 1'b0;
        writer_b_next[s] = 1'b0;
      end

      // decisions
      if (((a_write_now & (a_copy_slot == s[2:0])) | (b_write_now & (b_copy_slot == s[2:0]))) &
          (state_next[s] == EMPTY))
        state_next[s] = FILLING;
      writer_a_next[s] = writer_a_next[s] | (a_write_now & (a_copy_slot == s[2:0]));
      writer_b_next[s] = writer_b_next[s] | (b_write_now & (b_copy_slot == s[2:0]));

      if (clear_all) begin
        state_next[s]    = EMPTY;
        writer_a_next[s] = 1'b0;
        writer_b_next[s] = 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 8; s = s + 1)
        slot_state[s] <= EMPTY;
      writer_a <= 8'd0;
      writer_b <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1)
        slot_state[s] <= state_next[s];
      writer_a <= writer_a_next;
      writer_b <= writer_b_next;
    end
  end

  // SLOT FIELDS
  // Every pending decision loads its fields into its slot, claim or not. A
  // slot that is filling or full holds the same sequence number, timestamp
  // and marker, and a slot that ends up empty is never read, so the load
  // does not wait for the state logic. Path A wins when both load one slot.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 8; s = s + 1)
        slot_seq[s] <= 16'd0;
      slot_mark <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (a_pending & (a_copy_slot == s[2:0])) begin
          slot_seq[s]  <= a_copy_seq;
          slot_mark[s] <= a_copy_marker;
        end else if (b_pending & (b_copy_slot == s[2:0])) begin
          slot_seq[s]  <= b_copy_seq;
          slot_mark[s] <= b_copy_marker;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
      if (a_pending & (a_copy_slot == s[2:0]))
        slot_time[s] <= a_copy_time;
      else if (b_pending & (b_copy_slot == s[2:0]))
        slot_time[s] <= b_copy_time;
    end
  end

  // EVENTS
  // Both paths can raise one event in the same cycle, so each counter pulse
  // is spread over the following cycles by a small pending count.
  wire [1:0] duplicate_count = {1'b0, a_accept & (a_view != EMPTY)} + {1'b0, (b_accept & (b_view != EMPTY)) | b_beside_joins};
  wire [1:0] short_count     = {1'b0, a_end_valid & ~a_end_complete} + {1'b0, b_end_valid & ~b_end_complete};

  reg [2:0] duplicate_pending;
  reg [2:0] outside_pending;
  reg [2:0] short_pending;

  wire [2:0] duplicate_total = duplicate_pending + {1'b0, duplicate_count};
  wire [2:0] outside_total   = outside_pending + {1'b0, outside_count} + {2'd0, b_beside & ~b_cross_in};
  wire [2:0] short_total     = short_pending + {1'b0, short_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_pending   <= 3'd0;
      outside_pending     <= 3'd0;
      short_pending       <= 3'd0;
      duplicate_event     <= 1'b0;
      out_of_window_event <= 1'b0;
      short_event         <= 1'b0;
    end else begin
      duplicate_event     <= (duplicate_total != 3'd0);
      out_of_window_event <= (outside_total != 3'd0);
      short_event         <= (short_total != 3'd0);
      duplicate_pending   <= duplicate_total - {2'd0, duplicate_total != 3'd0};
      outside_pending     <= outside_total - {2'd0, outside_total != 3'd0};
      short_pending       <= short_total - {2'd0, short_total != 3'd0};
    end
  end

endmodule
