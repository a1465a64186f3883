// TX arbiter: round-robin datagram grants, chained TX mux and the pkt_tx FIFO.
module tx_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   tx_request,
  input  wire [255:0] tx_data,
  input  wire [3:0]   tx_valid,
  input  wire [3:0]   tx_first,
  input  wire [3:0]   tx_last,
  output reg  [3:0]   tx_grant,
  output wire         tx_ready,
  output reg  [63:0]  pkt_tx_data,
  output reg          pkt_tx_valid,
  output reg          pkt_tx_first,
  output reg          pkt_tx_last,
  output reg  [1:0]   pkt_tx_channel,
  input  wire         pkt_tx_ready,
  output wire         grant_event
);

  // CHAINED MUX
  // Only the granted channel sends, so each stage takes the channel that has a
  // word and the stream crosses the strip once. Channels 0 and 1 join west of
  // the middle, 2 and 3 east of it, and every channel sees the same latency.
  reg  [67:0] west_word;
  reg         west_valid;
  reg  [67:0] east_word;
  reg         east_valid;
  reg  [67:0] merge_word;
  reg         merge_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      west_valid <= tx_valid[0] | tx_valid[1];
      east_valid <= tx_valid[2] | tx_valid[3];
      merge_valid <= west_valid | east_valid;
    end
  end

  always @(posedge clk) begin
    if (tx_valid[1])
      west_word <= {2'd1, tx_first[1], tx_last[1], tx_data[127:64]};
    else
      west_word <= {2'd0, tx_first[0], tx_last[0], tx_data[63:0]};

    if (tx_valid[2])
      east_word <= {2'd2, tx_first[2], tx_last[2], tx_data[191:128]};
    else
      east_word <= {2'd3, tx_first[3], tx_last[3], tx_data[255:192]};

    if (west_valid)
      merge_word <= west_word;
    else
      merge_word <= east_word;
  end

  // GRANTS
  // A new grant may go out in the cycle that the last word of the previous
  // datagram reaches the merge stage.
  reg        busy;
  reg  [1:0] last_granted;
  reg  [3:0] grant_next;
  wire       datagram_done;
  wire       may_grant;

  assign datagram_done = merge_valid & merge_word[64];
  assign may_grant = ~busy | datagram_done;

  always @(*) begin
    grant_next = 4'd0;
    case (last_granted)
      2'd0: begin
        if (tx_request[1])
          grant_next = 4'b0010;
        else if (tx_request[2])
          grant_next = 4'b0100;
        else if (tx_request[3])
          grant_next = 4'b1000;
        else if (tx_request[0])
          grant_next = 4'b0001;
      end
      2'd1: begin
        if (tx_request[2])
          grant_next = 4'b0100;
        else if (tx_request[3])
          grant_next = 4'b1000;
        else if (tx_request[0])
          grant_next = 4'b0001;
        else if (tx_request[1])
          grant_next = 4'b0010;
      end
      2'd2: begin
        if (tx_request[3])
          grant_next = 4'b1000;
        else if (tx_request[0])
          grant_next = 4'b0001;
        else if (tx_request[1])
          grant_next = 4'b0010;
        else if (tx_request[2])
          grant_next = 4'b0100;
      end
      default: begin
        if (tx_request[0])
          grant_next = 4'b0001;
        else if (tx_request[1])
          grant_next = 4'b0010;
        else if (tx_request[2])
          grant_next = 4'b0100;
        else if (tx_request[3])
          grant_next = 4'b1000;
      end
    endcase
  end

  wire grant_now;

  assign grant_now = may_grant & (|tx_request);
  assign grant_event = grant_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last_granted <= 2'd3;
      tx_grant <= 4'd0;
    end else begin
      tx_grant <= grant_now ? grant_next : 4'd0;
      if (grant_now) begin
        busy <= 1'b1;
        last_granted <= {grant_next[3] | grant_next[2], grant_next[3] | grant_next[1]};
      end else if (datagram_done) begin
        busy <= 1'b0;
      end
    end
  end

  // CREDITS
  // One credit per word of the output FIFO. A ready cycle spends a credit, a
  // word leaving on pkt_tx returns it, and so does a ready cycle that brought
  // no word: tx_ready high in cycle c lets a word reach the merge stage in
  // cycle c + 6 at the latest (port register, two cycles in the channel, port
  // register, chain stage, merge stage). Eight credits cover that loop at full
  // rate.
  reg  [3:0] credits;
  reg  [5:0] ready_history;
  wire       pop;
  wire       unused_slot;

  assign tx_ready = (credits != 4'd0);
  assign pop = pkt_tx_valid & pkt_tx_ready;
  assign unused_slot = ready_history[5] & ~merge_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
      ready_history <= 6'd0;
    end else begin
      credits <= credits - {3'd0, tx_ready} + {3'd0, pop} + {3'd0, unused_slot};
      ready_history <= {ready_history[4:0], tx_ready};
    end
  end

  // OUTPUT FIFO
  // The head register drives pkt_tx and seven entries sit behind it. The
  // credits keep the total at eight words, so no word arrives while the
  // storage is full. Each arriving word is written at the write pointer, and
  // the pointer moves only if the word did not go straight to the head, which
  // keeps pkt_tx_ready off the entry enables.
  reg  [67:0] storage [0:6];
  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [2:0]  count;
  reg         stored_any;
  wire        head_free;
  wire        bypass;
  wire        write_advance;
  wire        take;
  wire [67:0] storage_head;

  assign head_free = ~pkt_tx_valid | pop;
  assign bypass = merge_valid & head_free & ~stored_any;
  assign write_advance = merge_valid & ~bypass;
  assign take = head_free & stored_any;
  assign storage_head = storage[read_pointer];

  always @(posedge clk) begin
    if (merge_valid)
      storage[write_pointer] <= merge_word;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      stored_any <= 1'b0;
    end else begin
      if (write_advance) begin
        if (write_pointer == 3'd6)
          write_pointer <= 3'd0;
        else
          write_pointer <= write_pointer + 3'd1;
      end

      if (take) begin
        if (read_pointer == 3'd6)
          read_pointer <= 3'd0;
        else
          read_pointer <= read_pointer + 3'd1;
      end

      if (write_advance & ~take) begin
        count <= count + 3'd1;
        stored_any <= 1'b1;
      end else if (take & ~write_advance) begin
        count <= count - 3'd1;
        stored_any <= (count != 3'd1);
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_tx_valid <= 1'b0;
      pkt_tx_first <= 1'b0;
      pkt_tx_last <= 1'b0;
      pkt_tx_channel <= 2'd0;
    end else if (take) begin
      pkt_tx_valid <= 1'b1;
      {pkt_tx_channel, pkt_tx_first, pkt_tx_last} <= storage_head[67:64];
    end else if (bypass) begin
      pkt_tx_valid <= 1'b1;
      {pkt_tx_channel, pkt_tx_first, pkt_tx_last} <= merge_word[67:64];
    end else if (head_free) begin
      pkt_tx_valid <= 1'b0;
      pkt_tx_first <= 1'b0;
      pkt_tx_last <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take)
      pkt_tx_data <= storage_head[63:0];
    else if (bypass)
      pkt_tx_data <= merge_word[63:0];
  end

endmodule
