// Skid buffer properties of rx_input, bound into the module.
module rx_input_properties (
  input wire       clk,
  input wire       rst_n,
  input wire [1:0] write_bank,
  input wire       rx_valid,
  input wire       rx_first,
  input wire       rx_last,
  input wire       accept_start,
  input wire       datagram_parity,
  input wire       time_word,
  input wire       previous_present,
  input wire       header_pending,
  input wire       decision_ready,
  input wire       cut_end,
  input wire       mark_tail,
  input wire       push,
  input wire       pop,
  input wire       room,
  input wire [2:0] entry_count,
  input wire [3:0] entry_valid,
  input wire [3:0] entry_parity,
  input wire [3:0] entry_is_word,
  input wire [1:0] read_pointer,
  input wire [1:0] write_pointer
);

  // RESET AND BANK ROTATION
  // The jitter buffer steps write_bank once a cycle out of reset. The bank
  // after a reset is left free, which covers both paths.
  reg       started = 1'b0;
  reg       running = 1'b0;
  reg [1:0] bank_before;

  always @(posedge clk) begin
    started     <= 1'b1;
    running     <= rst_n;
    bank_before <= write_bank;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started && running && rst_n)
      assume (write_bank == bank_before + 2'd1);
  end

  // CLASSIFIER RULES
  // The classifier drops a datagram that closes or is cut before its word 2,
  // so every datagram on the port has at least words 0 to 2.
  reg       open = 1'b0;
  reg [1:0] open_words = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      open_words <= 2'd0;
    end else if (rx_valid) begin
      open       <= ~rx_last;
      open_words <= rx_first ? 2'd1 : (open_words == 2'd3 ? 2'd3 : open_words + 2'd1);
    end
  end

  always @(*) begin
    if (started && rst_n && rx_valid && rx_first)
      assume (!open || open_words == 2'd3);
    if (started && rst_n && rx_valid && rx_last)
      assume (!rx_first && open && open_words >= 2'd2);
  end

  // ENTRY AGES
  // Cycles since each entry was written. Every entry must leave by age 3,
  // and a queue of four ages that all differ then always has room.
  reg [2:0] age [0:3];
  integer   slot;

  initial
    for (slot = 0; slot < 4; slot = slot + 1)
      age[slot] = 3'd0;

  always @(posedge clk)
    for (slot = 0; slot < 4; slot = slot + 1)
      if (push && room && write_pointer == slot[1:0])
        age[slot] <= 3'd0;
      else if (age[slot] != 3'd7)
        age[slot] <= age[slot] + 3'd1;

  // QUEUE ORDER
  // Position 0 is the head.
  wire [1:0] position_slot [0:3];
  wire [3:0] position_valid;
  wire [3:0] position_previous;
  wire [3:0] position_current_word;
  wire [2:0] position_age [0:3];

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : order
      assign position_slot[position]         = read_pointer + position;
      assign position_valid[position]        = entry_valid[position_slot[position]];
      assign position_previous[position]     = position_valid[position] & (entry_parity[position_slot[position]] ^ datagram_parity);
      assign position_current_word[position] = position_valid[position] & ~position_previous[position] & entry_is_word[position_slot[position]];
      assign position_age[position]          = age[position_slot[position]];
    end
  endgenerate

  // BUFFER SHAPE
  wire [2:0] valid_count = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} + {2'd0, entry_valid[3]};

  always @(*) begin
    if (started && rst_n) begin
      assert (entry_count <= 3'd4);
      assert (valid_count == entry_count);
      assert (write_pointer == read_pointer + entry_count[1:0]);
      assert (position_valid[0] == (entry_count >= 3'd1));
      assert (position_valid[1] == (entry_count >= 3'd2));
      assert (position_valid[2] == (entry_count >= 3'd3));
      assert (position_valid[3] == (entry_count >= 3'd4));
    end
  end

  // NO WORD WHILE FULL
  // The port has no back pressure, so a push must always find room.
  always @(*) begin
    if (started && rst_n)
      assert (!push || room);
  end

  // LATENCY
  always @(*) begin
    if (started && rst_n) begin
      assert (!position_valid[0] || position_age[0] <= 3'd3);
      assert (!position_valid[1] || position_age[1] < position_age[0]);
      assert (!position_valid[2] || position_age[2] < position_age[1]);
      assert (!position_valid[3] || position_age[3] < position_age[2]);
    end
  end

  // HEADER ORDER
  // The previous datagram's entries are gone by the next word 4, so the
  // header never waits, and they come before the current datagram's. Words
  // of the current datagram are written only after its decision.
  always @(*) begin
    if (started && rst_n) begin
      assert (!(time_word && previous_present));
      assert (!header_pending);
      assert (!(position_valid[1] && !position_previous[0] && position_previous[1]));
      assert (!(position_valid[2] && !position_previous[1] && position_previous[2]));
      assert (!(position_valid[3] && !position_previous[2] && position_previous[3]));
      assert (!(|position_current_word) || decision_ready);
    end
  end

  // A new datagram never meets entries of the one before the previous, whose
  // parity it would share.
  reg accepted_before = 1'b0;

  always @(posedge clk)
    accepted_before <= rst_n & accept_start;

  always @(*) begin
    if (started && rst_n && accepted_before)
      assert (!(|(entry_valid & ~(entry_parity ^ {4{datagram_parity}}))));
  end

  // REACHED CASES
  always @(*) begin
    if (started && rst_n) begin
      cover (push && pop && entry_count == 3'd4);
      cover (mark_tail && entry_count == 3'd4);
      cover (cut_end && !mark_tail);
      cover (accepted_before && entry_count == 3'd3);
    end
  end

endmodule

bind rx_input rx_input_properties properties (.*);
