// Receive stream input: port registers, RTP header parse and payload skid buffer.
module rx_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rx_enable,

  input  wire [63:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_first,
  input  wire        rx_last,
  output reg         rx_ready,

  output reg         header_valid,
  output reg  [15:0] header_seq,
  output reg  [31:0] header_timestamp,
  output reg         header_marker,
  output reg         end_valid,
  output reg         end_complete,

  input  wire        write_enable,
  input  wire [2:0]  write_slot,
  input  wire [1:0]  write_bank,       // bank this path owns in the next cycle
  output reg         jb_write,
  output reg  [2:0]  jb_slot,
  output reg  [7:0]  jb_index,
  output reg  [63:0] jb_data,

  output reg         datagram_event
);

  // PORT REGISTERS
  reg [63:0] port_data;
  reg        port_valid;
  reg        port_first;
  reg        port_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
      rx_ready   <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      port_first <= rx_first;
      port_last  <= rx_last;
      rx_ready   <= 1'b1;
    end
  end

  always @(posedge clk) begin
    port_data <= rx_data;
  end

  // WORD INDEX
  reg [63:0] word_data;
  reg        word_valid;
  reg        word_first;
  reg        word_last;
  reg [7:0]  word_index;

  wire [7:0] next_index = (word_index == 8'd255) ? 8'd255 : word_index + 8'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
      word_index <= 8'd0;
    end else begin
      word_valid <= port_valid;
      word_first <= port_first;
      word_last  <= port_last;
      if (port_valid) begin
        if (port_first)
          word_index <= 8'd0;
        else
          word_index <= next_index;
      end
    end
  end

  always @(posedge clk) begin
    word_data <= port_data;
  end

  // DATAGRAM STATE
  reg active;                            // accepted datagram in progress
  reg header_sent;

  wire start_word   = word_valid & word_first;
  wire accept_start = start_word & rx_enable;
  wire take_word    = word_valid & (word_first ? rx_enable : active);
  wire seq_word     = take_word & (word_index == 8'd3);
  wire time_word    = take_word & (word_index == 8'd4);
  wire payload_word = take_word & (word_index >= 8'd6) & (word_index <= 8'd177);
  wire final_word   = take_word & word_last;

  // A first word without a last before it ends the previous datagram short.
  wire cut_end      = start_word & active & header_sent;
  wire own_end      = final_word & ~word_first & (header_sent | time_word);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      header_sent    <= 1'b0;
      datagram_event <= 1'b0;
    end else begin
      datagram_event <= accept_start;
      if (start_word) begin
        active      <= rx_enable & ~word_last;
        header_sent <= 1'b0;
      end else if (word_valid & active) begin
        if (word_last)
          active <= 1'b0;
        if (time_word)
          header_sent <= 1'b1;
      end
    end
  end

  // DATAGRAM PARITY
  // Entries carry the parity of their datagram, so the skid buffer can tell
  // the previous datagram's tail from the words of the one being checked. A
  // cut end mark is pushed before the parity turns, so it counts as previous.
  reg datagram_parity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      datagram_parity <= 1'b0;
    else if (accept_start)
      datagram_parity <= ~datagram_parity;
  end

  // HEADER
  // The header waits until the previous datagram's entries, its end mark
  // included, have left, so the duplicate check sees every end before the
  // next header of the path.
  reg  header_pending;
  reg  header_valid_delayed;
  wire previous_present;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending       <= 1'b0;
      header_valid         <= 1'b0;
      header_valid_delayed <= 1'b0;
    end else begin
      header_valid_delayed <= header_valid;
      header_valid         <= (header_pending | time_word) & ~previous_present;
      if (time_word & previous_present)
        header_pending <= 1'b1;
      else if (~previous_present)
        header_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (seq_word) begin
      header_seq    <= word_data[15:0];
      header_marker <= word_data[23];
    end
    if (time_word)
      header_timestamp <= word_data[63:32];
  end

  // The duplicate check answers two cycles after header_valid, so nothing of
  // the datagram leaves the skid buffer before then.
  wire decision_ready = ~header_pending & ~header_valid & ~header_valid_delayed;

  // SKID BUFFER
  // Entries are payload words or bare end marks. Every entry leaves within
  // three cycles of its push: a word waits at most three cycles for its bank,
  // the previous datagram's entries are gone by the next word 4, and the
  // decision is in when word 6 is stored. With one push a cycle, four entries
  // never overflow.
  reg [63:0] entry_data     [0:3];
  reg [7:0]  entry_index    [0:3];
  reg [3:0]  entry_valid;
  reg [3:0]  entry_parity;
  reg [3:0]  entry_is_word;
  reg [3:0]  entry_is_end;
  reg [3:0]  entry_complete;
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [2:0]  entry_count;

  assign previous_present = |(entry_valid & (entry_parity ^ {4{datagram_parity}}));

  wire [63:0] head_data     = entry_data[read_pointer];
  wire [7:0]  head_index    = entry_index[read_pointer];
  wire        head_is_word  = entry_is_word[read_pointer];
  wire        head_is_end   = entry_is_end[read_pointer];
  wire        head_complete = entry_complete[read_pointer];
  wire        head_previous = entry_parity[read_pointer] ^ datagram_parity;
  wire        not_empty     = (entry_count != 3'd0);
  wire        head_in_phase = ~head_is_word | (head_index[1:0] == write_bank);
  wire        pop           = not_empty & (head_previous | decision_ready) & head_in_phase;
  wire        room          = (entry_count != 3'd4) | pop;

  wire [1:0]  tail_pointer  = write_pointer - 2'd1;
  wire        tail_pops     = pop & (read_pointer == tail_pointer);
  wire        tail_current  = entry_valid[tail_pointer] & ~(entry_parity[tail_pointer] ^ datagram_parity);

  // A cut end is marked on the cut datagram's last word while that word
  // waits. As an entry of its own it would take one more pop cycle, delay the
  // next header by one cycle, and add one entry for every cut datagram of a
  // back-to-back chain.
  wire        mark_tail     = cut_end & tail_current & ~tail_pops;
  wire        push          = payload_word | own_end | (cut_end & ~mark_tail);
  wire [7:0]  payload_index = word_index - 8'd6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= 2'd0;
      write_pointer  <= 2'd0;
      entry_count    <= 3'd0;
      entry_valid    <= 4'd0;
      entry_parity   <= 4'd0;
      entry_is_word  <= 4'd0;
      entry_is_end   <= 4'd0;
      entry_complete <= 4'd0;
    end else begin
      if (pop) begin
        read_pointer              <= read_pointer + 2'd1;
        entry_valid[read_pointer] <= 1'b0;
      end
      if (push & room) begin
        write_pointer                 <= write_pointer + 2'd1;
        entry_valid[write_pointer]    <= 1'b1;
        entry_parity[write_pointer]   <= datagram_parity;
        entry_is_word[write_pointer]  <= payload_word;
        entry_is_end[write_pointer]   <= final_word | cut_end;
        entry_complete[write_pointer] <= final_word & ~cut_end & (word_index == 8'd177);
      end
      if (mark_tail)
        entry_is_end[tail_pointer] <= 1'b1;
      if ((push & room) & ~pop)
        entry_count <= entry_count + 3'd1;
      else if (~(push & room) & pop)
        entry_count <= entry_count - 3'd1;
    end
  end

  // The data write does not wait for room, to keep the pop logic off the
  // wide enables. A push always finds room, as sized above.
  always @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer]  <= word_data;
      entry_index[write_pointer] <= payload_index;
    end
  end

  // JITTER BUFFER REQUEST
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jb_write     <= 1'b0;
      end_valid    <= 1'b0;
      end_complete <= 1'b0;
    end else begin
      jb_write     <= pop & head_is_word & write_enable;
      end_valid    <= pop & head_is_end;
      end_complete <= pop & head_is_end & head_complete;
    end
  end

  always @(posedge clk) begin
    jb_slot  <= write_slot;
    jb_index <= head_index;
    jb_data  <= head_data;
  end

endmodule
