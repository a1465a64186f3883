// Playout control: slot release on time or by FIFO space, jitter buffer reads, word queue.
module playout (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [31:0]  media_time,
  input  wire [31:0]  playout_delay,
  input  wire [21:0]  frame_words,

  input  wire         acquired,
  input  wire         acquire,
  input  wire [2:0]   head_slot,         // next playout sequence number mod 8
  input  wire [7:0]   slot_full,
  input  wire [7:0]   slot_marker,
  input  wire [255:0] slot_timestamp,
  output reg          slot_release,

  output reg          read,
  output reg  [2:0]   read_slot,
  output reg  [7:0]   read_index,
  input  wire [1:0]   read_bank,         // bank the reader owns in the next cycle
  input  wire         read_valid,
  input  wire [63:0]  read_data,

  output wire         fifo_write,
  output wire [19:0]  fifo_data,
  input  wire         fifo_full,
  input  wire         tx_running,

  output wire         sample_valid,
  output wire [31:0]  sample_target,
  output reg          fill_event
);

  localparam [7:0]         LAST_INDEX = 8'd171;
  localparam signed [31:0] LEAD       = 32'sd8;    // ticks, see BLANKING

  // RESTART
  reg acquired_delayed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acquired_delayed <= 1'b0;
    else
      acquired_delayed <= acquired;
  end

  wire restart = acquire | (acquired_delayed & ~acquired);

  // DUE CHECK
  // Finds the first full slot from the head on and asks whether media_time
  // has reached its timestamp plus the playout delay, and whether it is
  // still more than LEAD ticks before that and before the time that the
  // last played datagram's phase error gives (see BLANKING). A missing head
  // is due when a later slot is, since timestamps rise with the sequence
  // number.
  wire [15:0] full_twice   = {slot_full, slot_full};
  wire [7:0]  rotated_full = full_twice[{1'b0, head_slot} +: 8];
  reg  [2:0]  first_offset;

  always @(*) begin
    casez (rotated_full)
      8'b???????1: first_offset = 3'd0;
      8'b??????10: first_offset = 3'd1;
      8'b?????100: first_offset = 3'd2;
      8'b????1000: first_offset = 3'd3;
      8'b???10000: first_offset = 3'd4;
      8'b??100000: first_offset = 3'd5;
      8'b?1000000: first_offset = 3'd6;
      default:     first_offset = 3'd7;
    endcase
  end

  reg [2:0]  candidate_slot;
  reg        candidate_found;
  reg [31:0] candidate_time;
  reg        candidate_time_found;
  reg [31:0] due_time;
  reg [31:0] hold_time;                // due_time plus the reference error
  reg        due_time_found;
  reg        early;                    // media_time is still before due_time
  reg        ahead;                    // and more than LEAD ticks before hold_time
  reg        due_found;
  reg [31:0] error_reference;          // last sampled phase error, at most 0

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_found      <= 1'b0;
      candidate_time_found <= 1'b0;
      due_time_found       <= 1'b0;
      due_found            <= 1'b0;
    end else begin
      candidate_found      <= (slot_full != 8'd0);
      candidate_time_found <= candidate_found;
      due_time_found       <= candidate_time_found;
      due_found            <= due_time_found;
    end
  end

  wire [31:0] due_difference  = media_time - due_time;
  wire [31:0] hold_difference = media_time - hold_time;

  always @(posedge clk) begin
    candidate_slot <= head_slot + first_offset;
    candidate_time <= slot_timestamp[{candidate_slot, 5'd0} +: 32];
    due_time       <= candidate_time + playout_delay;
    hold_time      <= candidate_time + playout_delay + error_reference;
    early          <= ($signed(due_difference) < 32'sd0);
    ahead          <= ($signed(hold_difference) < -LEAD);
  end

  wire head_due   = due_found & ~early;
  wire head_ahead = due_found & ahead;

  // SETTLE
  // After a release or restart the slot table shows the new head within
  // three cycles, and the due check within six.
  reg [2:0] settle;

  wire settled      = (settle == 3'd0);
  wire head_settled = (settle <= 3'd4);

  // HEAD SLOT
  wire head_full   = slot_full[head_slot];
  wire head_marker = slot_marker[head_slot];

  // MODE
  // A slot counts as lost only once the unpacker has taken everything before
  // it, so a late datagram still has until then to complete.
  // Without paced, slots are released when due and their words counted
  // silently: during the blanking that follows acquisition, while the tx
  // side is in reset, and for a missing slot where playout would start.
  // Paced playout starts at the first full slot that falls due once a marker
  // datagram has passed and the tx side is up.
  // Paced slots follow FIFO space. A sender may leave a time gap without a
  // sequence gap, so a slot whose time jumps ahead of the last played one
  // waits at the queue's head (see BLANKING).
  reg  paced;
  reg  aligned;
  reg  silent;
  reg  reading;
  reg  [7:0] read_next_index;
  reg  [2:0] outstanding;                // queued entries and reads in flight
  wire       cut_request;
  wire       fill_busy;
  wire [2:0] cut_slot;
  reg  [3:0] read_tags_valid;
  reg        blank_hold;
  reg        read_started;               // the read slot's first word is loaded
  wire       first_loaded;

  wire reads_in_flight = read | (read_tags_valid != 4'd0);
  wire room            = (outstanding != 3'd4);
  wire in_phase        = (read_next_index[1:0] == read_bank);

  wire timed_release   = acquired & ~restart & ~paced & settled & head_due & room &
                         ~reads_in_flight & ~(aligned & tx_running & head_full);
  wire go_paced        = acquired & ~restart & ~paced & settled & head_due & head_full &
                         aligned & tx_running;
  wire paced_decide    = acquired & ~restart & paced & ~reading & head_settled & ~silent;
  wire start_read      = paced_decide & head_full;
  wire paced_fill      = paced_decide & ~head_full & (outstanding == 3'd0) & ~fill_busy;
  wire leave_paced     = paced & ~reading & silent;
  wire cut_read        = reading & cut_request & (cut_slot == read_slot) & ~restart;

  // A tx reset cuts only the slot being played. The read of a slot whose
  // first word is not loaded yet (it waits for its time, or behind a fill
  // or the last words of the slot before) is dropped with its words, and the
  // slot stays full for the rejoin or a silent release.
  wire abort_read      = reading & ~tx_running & ~read_started & ~first_loaded & ~restart;
  wire issue           = reading & room & in_phase & ~restart & ~cut_read & ~abort_read;
  wire last_issue      = issue & (read_next_index == LAST_INDEX);
  wire end_read        = last_issue | cut_read;
  wire token_push      = timed_release | paced_fill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paced      <= 1'b0;
      aligned    <= 1'b0;
      silent     <= 1'b0;
      reading    <= 1'b0;
      read_started <= 1'b0;
      slot_release <= 1'b0;
      fill_event <= 1'b0;
      settle     <= 3'd6;
    end else begin
      slot_release <= timed_release | paced_fill | end_read;
      fill_event <= (timed_release & ~head_full) | paced_fill;

      if (restart | timed_release | paced_fill | end_read | abort_read)
        settle <= 3'd6;
      else if (!settled)
        settle <= settle - 3'd1;

      if (restart) begin
        paced   <= 1'b0;
        aligned <= 1'b0;
        reading <= 1'b0;
      end else begin
        if (go_paced)
          paced <= 1'b1;
        else if (leave_paced)
          paced <= 1'b0;
        if (timed_release & head_full & head_marker)
          aligned <= 1'b1;
        if (start_read)
          reading <= 1'b1;
        else if (end_read | abort_read)
          reading <= 1'b0;
      end

      if (!tx_running)
        silent <= 1'b1;
      else if (go_paced)
        silent <= 1'b0;

      if (start_read)
        read_started <= 1'b0;
      else if (first_loaded)
        read_started <= 1'b1;
    end
  end

  // READ REQUESTS
  reg [3:0] tag_first;
  reg [3:0] tag_last;
  reg [3:0] tag_marker;
  reg [3:0] tag_audible;
  reg [11:0] tag_slots;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read            <= 1'b0;
      read_next_index <= 8'd0;
      read_tags_valid <= 4'd0;
    end else begin
      read <= issue;
      if (start_read)
        read_next_index <= 8'd0;
      else if (issue)
        read_next_index <= read_next_index + 8'd1;
      if (restart)
        read_tags_valid <= 4'd0;
      else
        read_tags_valid <= {read_tags_valid[2:0], read};
    end
  end

  always @(posedge clk) begin
    if (start_read)
      read_slot <= head_slot;
    read_index  <= read_next_index;
    tag_first   <= {tag_first[2:0], read_index == 8'd0};
    tag_last    <= {tag_last[2:0], read_index == LAST_INDEX};
    tag_marker  <= {tag_marker[2:0], slot_marker[read_slot]};
    tag_audible <= {tag_audible[2:0], ~silent} & {4{tx_running}};
    tag_slots   <= {tag_slots[8:0], read_slot};
  end

  // WORD QUEUE
  // Four entries: read words in order, and fill marks for lost or silently
  // released slots. Tokens wait for reads in flight, which keeps the order.
  // While the tx side is in reset no entry is audible, neither in the queue
  // nor in flight, so the words of a slot that a tx reset cuts are never
  // played, wherever they wait when the tx side comes back. The words of a
  // dropped read, queued or in flight, are popped here and never reach the
  // unpacker.
  reg [63:0] queue_data [0:3];
  reg [3:0]  queue_fill;
  reg [3:0]  queue_first;
  reg [3:0]  queue_last;
  reg [3:0]  queue_marker;
  reg [3:0]  queue_audible;
  reg [3:0]  queue_drop;
  reg [2:0]  queue_slot [0:3];
  reg [1:0]  queue_read_pointer;
  reg [1:0]  queue_write_pointer;
  reg [2:0]  queue_count;
  integer    entry;

  reg  [2:0] drop_window;               // cycles left for reads in flight

  wire data_push = read_tags_valid[3] & read_valid;
  wire push      = data_push | token_push;
  wire drop_push = data_push & (abort_read | (drop_window != 3'd0)) & (tag_slots[11:9] == read_slot);
  wire drop_pop  = (queue_count != 3'd0) & queue_drop[queue_read_pointer];
  wire unpack_pop;
  wire pop       = unpack_pop | drop_pop;

  assign first_loaded = reading & unpack_pop & queue_first[queue_read_pointer] &
                        ~queue_fill[queue_read_pointer] & (queue_slot[queue_read_pointer] == read_slot);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_window <= 3'd0;
    else if (abort_read)
      drop_window <= 3'd4;
    else if (drop_window != 3'd0)
      drop_window <= drop_window - 3'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer  <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_count         <= 3'd0;
      outstanding         <= 3'd0;
      queue_fill          <= 4'd0;
      queue_first         <= 4'd0;
      queue_last          <= 4'd0;
      queue_marker        <= 4'd0;
      queue_audible       <= 4'd0;
      queue_drop          <= 4'd0;
    end else if (restart) begin
      queue_read_pointer  <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_count         <= 3'd0;
      outstanding         <= 3'd0;
    end else begin
      for (entry = 0; entry < 4; entry = entry + 1)
        if (abort_read & ~queue_fill[entry] & (queue_slot[entry] == read_slot))
          queue_drop[entry] <= 1'b1;
      if (push) begin
        queue_write_pointer                <= queue_write_pointer + 2'd1;
        queue_fill[queue_write_pointer]    <= token_push;
        queue_first[queue_write_pointer]   <= data_push & tag_first[3];
        queue_last[queue_write_pointer]    <= data_push & tag_last[3];
        queue_marker[queue_write_pointer]  <= token_push ? (timed_release & head_full & head_marker) : tag_marker[3];
        queue_audible[queue_write_pointer] <= token_push ? paced_fill : tag_audible[3];
        queue_drop[queue_write_pointer]    <= drop_push;
      end
      if (!tx_running)
        queue_audible <= 4'd0;
      if (pop)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      if (push & ~pop)
        queue_count <= queue_count + 3'd1;
      else if (~push & pop)
        queue_count <= queue_count - 3'd1;
      if ((issue | token_push) & ~pop)
        outstanding <= outstanding + 3'd1;
      else if (~(issue | token_push) & pop)
        outstanding <= outstanding - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue_data[queue_write_pointer] <= token_push ? 64'd0 : read_data;
      queue_slot[queue_write_pointer] <= token_push ? head_slot : tag_slots[11:9];
    end
  end

  // BLANKING
  // A slot's first word reaches the queue's head at least seven cycles after
  // the read starts, when the due check already shows that slot. It waits
  // there while the slot is more than LEAD ticks early, both against its due
  // time and against the time that the last played datagram's phase error
  // gives: a sender's time gap moves a slot's time at once, where the error
  // that the DPLL steers out moves by a fraction of a tick a datagram, so
  // playout that the DPLL pulls in never waits. Once the words before it
  // have all entered the FIFO, seen as free space that the unpacker leaves
  // unused, blanking is written and the slot waits on until it falls due.
  // LEAD covers the unpacker's four words and the FIFO's sixteen at the
  // slower word rate (20 x 13.48 ns, 7.3 ticks), so a slot that FIFO space
  // brings up at the last datagram's error never waits.
  // Blanking also goes on after go_paced until the first word is loaded, so
  // the FIFO meets the slot full and a short slot covers the change to the
  // next one.
  wire front_first = (queue_count != 3'd0) & queue_first[queue_read_pointer] &
                     queue_audible[queue_read_pointer] & ~queue_fill[queue_read_pointer] &
                     ~queue_drop[queue_read_pointer];
  wire waiting     = front_first & paced & ~silent & (head_ahead | (blank_hold & early));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blank_hold <= 1'b0;
    else if (restart | ~tx_running)
      blank_hold <= 1'b0;
    else if (go_paced | (waiting & ~fifo_full & ~fifo_write))
      blank_hold <= 1'b1;
    else if (unpack_pop & queue_audible[queue_read_pointer])
      blank_hold <= 1'b0;
  end

  wire blank_enable = ~paced | silent | blank_hold;

  // The reference error is the last sample's phase error, or 0 if that was
  // late, and 0 again from each start or rejoin.
  wire [31:0] sample_error = media_time - sample_target;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_reference <= 32'd0;
    else if (restart | go_paced)
      error_reference <= 32'd0;
    else if (sample_valid)
      error_reference <= sample_error[31] ? sample_error : 32'd0;
  end

  // UNPACKER
  playout_unpacker u_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .frame_words   (frame_words),
    .tx_running    (tx_running),
    .blank_enable  (blank_enable),
    .head_target   (due_time),
    .entry_valid   ((queue_count != 3'd0) & ~waiting & ~queue_drop[queue_read_pointer]),
    .entry_data    (queue_data[queue_read_pointer]),
    .entry_is_fill (queue_fill[queue_read_pointer]),
    .entry_first   (queue_first[queue_read_pointer]),
    .entry_last    (queue_last[queue_read_pointer]),
    .entry_marker  (queue_marker[queue_read_pointer]),
    .entry_audible (queue_audible[queue_read_pointer]),
    .entry_slot    (queue_slot[queue_read_pointer]),
    .entry_pop     (unpack_pop),
    .cut_request   (cut_request),
    .cut_slot      (cut_slot),
    .fill_busy     (fill_busy),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .sample_valid  (sample_valid),
    .sample_target (sample_target)
  );

endmodule
