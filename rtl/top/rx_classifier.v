// RX classifier: steers each datagram of one path to the channel that matches it.
module rx_classifier (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  pkt_data,
  input  wire         pkt_valid,
  input  wire         pkt_first,
  input  wire         pkt_last,
  output reg          pkt_ready,
  input  wire [127:0] match_ip,
  input  wire [67:0]  match_port,    // per channel [16] enable, [15:0] port
  input  wire [3:0]   channel_ready,
  output reg  [63:0]  bus_data,
  output reg          bus_first,
  output reg          bus_last,
  output reg  [3:0]   bus_valid,
  output reg          unmatched_event,
  output reg          dropped_reset_event
);

  // INPUT REGISTER
  reg [63:0] in_data;
  reg        in_valid;
  reg        in_first;
  reg        in_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      pkt_ready <= 1'b1;
      in_valid <= pkt_valid & pkt_ready;
      in_first <= pkt_first;
      in_last <= pkt_last;
    end
  end

  always @(posedge clk) begin
    in_data <= pkt_data;
  end

  // MATCH
  // Every word is compared as if it were word 2 (destination IP in [63:32],
  // destination port in [15:0]). The lowest matching channel wins.
  wire [3:0] hit;
  wire [3:0] hit_first;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : gen_match
      assign hit[channel] = match_port[17*channel + 16]
                          & (in_data[63:32] == match_ip[32*channel +: 32])
                          & (in_data[15:0] == match_port[17*channel +: 16]);
    end
  endgenerate

  assign hit_first[0] = hit[0];
  assign hit_first[1] = hit[1] & ~hit[0];
  assign hit_first[2] = hit[2] & ~hit[1] & ~hit[0];
  assign hit_first[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];

  reg [63:0] word_data;
  reg        word_valid;
  reg        word_first;
  reg        word_last;
  reg [3:0]  word_hit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_hit <= 4'd0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_first;
      word_last <= in_last;
      word_hit <= hit_first;
    end
  end

  always @(posedge clk) begin
    word_data <= in_data;
  end

  // HOLD FIFO
  // Words wait here until their datagram is decided at word 2. The decision
  // is written back into the entry of word 0. The head stalls only while its
  // datagram has fewer than three words in, so at most three entries are used.
  reg [65:0] storage [0:3];
  reg [3:0]  decided;
  reg [15:0] destination;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [1:0]  start_pointer;
  reg [2:0]  count;
  reg        open;
  reg        undecided;
  reg [1:0]  word_index;

  wire accept;
  wire new_datagram;
  wire decide_match;
  wire decide_drop;
  wire pop;

  assign accept = word_valid & (word_first | open);
  assign new_datagram = word_valid & word_first;
  assign decide_match = accept & ~word_first & undecided & (word_index == 2'd2);
  assign decide_drop = undecided & (new_datagram | (accept & ~word_first & word_last & (word_index != 2'd2)));

  always @(posedge clk) begin
    if (accept)
      storage[write_pointer] <= {word_first, word_last, word_data};
  end

  wire [3:0] write_select;
  wire [3:0] start_select;
  integer entry;

  assign write_select = 4'b0001 << write_pointer;
  assign start_select = 4'b0001 << start_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 4'd0;
      destination <= 16'd0;
    end else begin
      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (accept & write_select[entry]) begin
          decided[entry] <= word_first & word_last;
          destination[4*entry +: 4] <= 4'd0;
        end else if ((decide_match | decide_drop) & start_select[entry]) begin
          decided[entry] <= 1'b1;
          destination[4*entry +: 4] <= decide_match ? word_hit : 4'd0;
        end
      end
    end
  end

  // A datagram shorter than three words, or one cut by the next first word,
  // is decided as unmatched.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      start_pointer <= 2'd0;
      count <= 3'd0;
      open <= 1'b0;
      undecided <= 1'b0;
      word_index <= 2'd0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 2'd1;

      if (pop)
        read_pointer <= read_pointer + 2'd1;

      if (accept & ~pop)
        count <= count + 3'd1;
      else if (pop & ~accept)
        count <= count - 3'd1;

      if (new_datagram) begin
        start_pointer <= write_pointer;
        open <= ~word_last;
        undecided <= ~word_last;
        word_index <= 2'd1;
      end else if (accept) begin
        open <= ~word_last;
        if (decide_match | decide_drop)
          undecided <= 1'b0;
        if (word_index != 2'd3)
          word_index <= word_index + 2'd1;
      end
    end
  end

  // STEERING
  // A datagram goes to its channel only while that channel's ready is high.
  // If the ready is low at the first word the datagram is dropped whole, and
  // if it falls later the rest of the datagram is dropped. Either counts once.
  wire [65:0] head;
  wire        head_valid;
  wire        head_first;
  wire [3:0]  head_destination;
  wire [3:0]  selected;
  reg  [3:0]  current;

  assign head = storage[read_pointer];
  assign head_valid = (count != 3'd0);
  assign head_first = head[65];
  assign head_destination = destination[4*read_pointer +: 4];
  assign pop = head_valid & (~head_first | decided[read_pointer]);
  assign selected = head_first ? head_destination : current;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 4'd0;
      bus_valid <= 4'd0;
      bus_first <= 1'b0;
      bus_last <= 1'b0;
      unmatched_event <= 1'b0;
      dropped_reset_event <= 1'b0;
    end else begin
      if (pop)
        current <= selected & channel_ready;
      bus_valid <= pop ? (selected & channel_ready) : 4'd0;
      bus_first <= head[65];
      bus_last <= head[64];
      unmatched_event <= pop & head_first & (head_destination == 4'd0);
      dropped_reset_event <= pop & (|(selected & ~channel_ready));
    end
  end

  always @(posedge clk) begin
    bus_data <= head[63:0];
  end

endmodule
