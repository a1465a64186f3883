  // RING MASTER
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [15:0] data;
  } ring_slot_t;

  typedef struct packed {
    logic [15:0] word0;
    logic [15:0] address;
    logic [31:0] data;
    bit          in_place;
    longint      last_slot;
  } ring_response_t;

  ring_slot_t     ring_queue [$];
  ring_response_t ring_responses [$];
  longint         ring_cycle = 0;
  bit             ring_gaps = 0;          // idle slots inside request frames
  bit             ring_traffic = 0;       // frames for other nodes between requests
  bit             ring_lock = 1'b0;      // one access at a time
  int             ring_foreign_sent = 0;

  initial ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_slot_t slot;
    ring_cycle <= ring_cycle + 1;
    if (ring_queue.size() > 0) begin
      slot = ring_queue.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_first <= slot.first;
      ring_in_data <= slot.valid ? slot.data : 16'(random.next());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      ring_in_data <= 16'(random.next());
    end
  end

  function automatic void ring_push_frame(logic [15:0] word0, logic [15:0] word1,
                                          logic [15:0] word2, logic [15:0] word3, bit gaps);
    logic [15:0] words [4];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    words[3] = word3;
    for (int k = 0; k < 4; k++) begin
      if (gaps && k > 0 && random.range(0, 2) == 0)
        ring_queue.push_back('{valid: 1'b0, first: 1'b0, data: 16'h0000});
      ring_queue.push_back('{valid: 1'b1, first: (k == 0), data: words[k]});
    end
  endfunction

  // foreign frames: other node addresses, and responses that pass this node
  initial begin
    wait (clocks_ready);
    forever begin
      @(posedge ring_clk);
      if (ring_traffic && rst_ring_n && random.range(0, 15) == 0) begin
        logic [5:0] node;
        logic [15:0] word0;
        node = 6'(random.range(0, 63));
        word0 = {node, random.range(0, 1) == 1, 1'b0, 8'(random.next())};
        if (node == NODE_ADDRESS)
          word0[8] = 1'b1;
        ring_push_frame(word0, 16'(random.next()), 16'(random.next()), 16'(random.next()), ring_gaps);
        ring_foreign_sent++;
      end
    end
  end

  // RING MONITOR
  // Every slot at ring_out is explained by the slot that entered RING_LATENCY
  // cycles earlier: a passing word unchanged, an own request removed or
  // answered in place, or an empty slot that carries a placed response.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [15:0] data;
    logic [1:0]  kind;      // 0 empty, 1 passing, 2 own request
    logic [2:0]  word;      // word of the frame, 4 outside a frame
    logic        open;      // a frame is open (an empty slot between its words)
    logic        armed;
  } ring_record_t;

  ring_record_t ring_history [8] = '{default: '0};
  longint       ring_since_reset = 0;
  logic [1:0]   ring_in_kind = 0;
  logic [2:0]   ring_in_word = 0;
  int           ring_pending = 0;
  logic [15:0]  ring_collect [4] = '{default: 0};
  int           ring_collect_count = 0;
  bit           ring_collect_in_place = 0;
  longint       ring_request_start = 0;    // slot in which the last request's first word entered
  longint       ring_request_end = 0;      // slot in which the last request word entered
  longint       ring_response_start = 0;   // slot in which the last placed response began
  longint       ring_response_end = 0;     // slot in which the last response ended
  int           ring_response_wait_max = 0;
  longint       ring_unknown_until = 0;    // slots entering before this are not judged
  bit           ring_maybe_pending = 0;    // one placed response may or may not come
  bit           ring_request_seen = 0;     // an own request's first word has entered
  longint       ring_request_cycle = 0;    // core cycle count at that moment

  initial begin
    ring_since_reset = 0;
    ring_pending = 0;
    ring_collect_count = 4;
    ring_in_word = 3'd4;
    ring_response_end = -100;
  end

  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_since_reset = 0;
      ring_pending = 0;
      ring_collect_count = 4;
      ring_in_word = 3'd4;
      ring_in_kind = 0;
      ring_response_end = -100;
      for (int k = 0; k < 8; k++)
        ring_history[k] = '0;
    end else begin
      ring_record_t now;
      ring_record_t old;

      // classify the slot entering now
      now = '0;
      now.valid = ring_in_valid;
      now.first = ring_in_first;
      now.data = ring_in_data;
      now.armed = 1'b1;
      if (ring_in_valid && ring_in_first) begin
        ring_in_word = 0;
        ring_in_kind = (ring_in_data[15:10] == NODE_ADDRESS && !ring_in_data[8]) ? 2'd2 : 2'd1;
        if (ring_in_kind == 2'd2) begin
          ring_request_seen = 1'b1;
          ring_request_cycle = cycle;
          ring_request_start = ring_since_reset;
        end
      end else if (ring_in_valid) begin
        if (ring_in_word < 3) begin
          ring_in_word = ring_in_word + 1;
        end else begin
          ring_in_word = 3'd4;
          ring_in_kind = 2'd1;
        end
      end
      if (ring_in_valid) begin
        now.kind = ring_in_kind;
        now.word = ring_in_word;
        if (ring_in_kind == 2'd2 && ring_in_word == 3)
          ring_request_end = ring_since_reset;
      end else begin
        now.kind = 0;
        now.word = 3'd4;
        now.open = (ring_in_word < 3);
      end
      if (ring_since_reset < ring_unknown_until)
        now.armed = 1'b0;
      ring_history[ring_since_reset % 8] = now;

      // explain the slot leaving now
      if (ring_since_reset >= RING_LATENCY) begin
        old = ring_history[(ring_since_reset - RING_LATENCY) % 8];
        if (old.armed)
          ring_explain(old);
        else if (ring_out_valid && ring_out_first && ring_out_data[8] && ring_out_data[15:10] == NODE_ADDRESS)
          ring_maybe_pending = 1'b0;
      end else begin
        check(!ring_out_valid, "ring_out_valid high within the ring's latency after its reset");
      end
      ring_since_reset = ring_since_reset + 1;
    end
  end

  // From the second ring_clk edge of a reset, as for the core reset: a
  // simulator clears a register whose reset was already low at its random
  // start state only at the first clock edge, where silicon clears by level.
  bit ring_reset_held = 1'b0;

  always @(posedge ring_clk) begin
    if (!rst_ring_n && ring_reset_held)
      check(!ring_out_valid, "ring_out_valid high in ring reset");
    ring_reset_held <= !rst_ring_n;
  end

  function automatic void ring_explain(ring_record_t old);
    string where;
    where = $sformatf("ring_out slot %0d", ring_since_reset);

    // a placed response takes four consecutive empty slots
    if (!ring_collect_in_place && ring_collect_count > 0 && ring_collect_count < 4) begin
      check(old.kind == 0 && ring_out_valid && !ring_out_first,
            $sformatf("%s: placed response broken after %0d words", where, ring_collect_count));
      ring_collect_word(ring_out_data);
      return;
    end

    if (old.kind == 2'd1) begin
      check(ring_out_valid && ring_out_first == old.first && ring_out_data == old.data,
            $sformatf("%s: passing word %h (first %b) came out as valid %b first %b data %h",
                      where, old.data, old.first, ring_out_valid, ring_out_first, ring_out_data));
      return;
    end

    if (old.kind == 2'd2) begin
      if (!ring_out_valid) begin
        check(!(ring_collect_in_place && ring_collect_count < 4),
              $sformatf("%s: request word %0d removed after its frame was answered in place", where, old.word));
        if (old.word == 3'd3) begin
          ring_pending++;
        end
        return;
      end
      if (old.word != 0 && !(ring_collect_in_place && ring_collect_count == int'(old.word))) begin
        fail($sformatf("%s: slot of request word %0d carries %h (first %b), neither empty nor answered in place",
                       where, old.word, ring_out_data, ring_out_first));
        return;
      end
      check(ring_out_first == old.first, $sformatf("%s: in-place answer changed the first flag", where));
      if (old.word == 0) begin
        check(ring_out_data[15:10] == NODE_ADDRESS && ring_out_data[8] && ring_out_data[9] == old.data[9] &&
              (ring_out_data[7:0] == STATUS_BUSY || ring_out_data[7:0] == STATUS_RESET),
              $sformatf("%s: in-place answer word 0 %h for request %h", where, ring_out_data, old.data));
        ring_collect_count = 0;
        ring_collect_in_place = 1'b1;
      end else begin
        check(ring_out_data == old.data,
              $sformatf("%s: in-place answer word %0d is %h, request had %h", where, old.word, ring_out_data, old.data));
      end
      ring_collect_word(ring_out_data);
      return;
    end

    // empty slot in: only a pending response may start here
    if (!ring_out_valid)
      return;
    check(ring_out_first, $sformatf("%s: word %h in an empty slot outside a response", where, ring_out_data));
    if (ring_pending == 0 && ring_maybe_pending) begin
      ring_pending = 1;
      ring_maybe_pending = 1'b0;
    end
    check(ring_pending > 0, $sformatf("%s: response word 0 %h with no request pending", where, ring_out_data));
    check(!old.open, $sformatf("%s: response placed inside a passing frame", where));
    ring_collect_count = 0;
    ring_collect_in_place = 1'b0;
    ring_response_start = ring_since_reset;
    ring_collect_word(ring_out_data);
  endfunction

  function automatic void ring_collect_word(logic [15:0] data);
    if (ring_collect_count < 4) begin
      ring_collect[ring_collect_count] = data;
      ring_collect_count++;
    end
    if (ring_collect_count == 4) begin
      ring_responses.push_back('{word0: ring_collect[0], address: ring_collect[1],
                                 data: {ring_collect[2], ring_collect[3]}, in_place: ring_collect_in_place,
                                 last_slot: ring_since_reset});
      ring_response_end = ring_since_reset;
      if (!ring_collect_in_place) begin
        check(ring_collect[0][15:10] == NODE_ADDRESS && ring_collect[0][8],
              $sformatf("placed response word 0 %h lacks node address or response bit", ring_collect[0]));
        ring_pending--;
      end
    end
  endfunction

  // REGISTER ACCESS
  function automatic logic [15:0] ring_address(int target, int index);
    return {4'(target), 10'(index), 2'b00};
  endfunction

  task automatic ring_request(bit write, int target, int index, logic [31:0] data);
    ring_push_frame({NODE_ADDRESS, write, 1'b0, 8'h00}, ring_address(target, index),
                    data[31:16], data[15:0], ring_gaps);
  endtask

  task automatic ring_wait_response(output ring_response_t response, input int limit);
    int waited;
    waited = 0;
    while (ring_responses.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      fail("ring: no response");
      response = '0;
      response.word0 = 16'hFFFF;
      return;
    end
    response = ring_responses.pop_front();
  endtask

  task automatic ring_access(bit write, int target, int index, logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [7:0] status);
    ring_response_t response;
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
    while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
      @(posedge ring_clk);
    ring_request(write, target, index, wdata);
    ring_wait_response(response, 400);
    if (!ring_traffic && !response.in_place && response.word0 != 16'hFFFF) begin
      if (ring_response_start - ring_request_end > ring_response_wait_max)
        ring_response_wait_max = int'(ring_response_start - ring_request_end);
      check(ring_response_start - ring_request_end <= 16,
            $sformatf("ring: response began %0d cycles after the request", ring_response_start - ring_request_end));
    end
    status = response.word0[7:0];
    rdata = response.data;
    check(response.address == ring_address(target, index) && response.word0[9] == write,
          $sformatf("ring: response address %h write %b for request %h write %b",
                    response.address, response.word0[9], ring_address(target, index), write));
    if (write && status == STATUS_OK)
      check(rdata == wdata, $sformatf("ring: write response data %h, written %h", rdata, wdata));
    ring_lock = 1'b0;
  endtask

  task automatic reg_write(int target, int index, logic [31:0] value);
    logic [31:0] data;
    logic [7:0] status;
    ring_access(1'b1, target, index, value, data, status);
    check(status == STATUS_OK, $sformatf("write of %0d:%h got status %0d", target, index, status));
  endtask

  task automatic reg_read(int target, int index, output logic [31:0] value);
    logic [7:0] status;
    ring_access(1'b0, target, index, 32'h0, value, status);
    check(status == STATUS_OK, $sformatf("read of %0d:%h got status %0d", target, index, status));
  endtask

  task automatic reg_expect(int target, int index, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_read(target, index, value);
    check((value & mask) == (expected & mask),
          $sformatf("register %s (%0d:%h) reads %h, expected %h", name, target, index, value & mask, expected & mask));
  endtask
