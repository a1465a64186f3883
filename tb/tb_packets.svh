  // PKT_TX READY
  // Driven from a static process at the edge, so the design and the monitor
  // see the same value in every cycle.
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;       // high in 7 cycles of 10
  int tx_ready_mode = READY_HIGH;

  always @(posedge core_clk)
    pkt_tx_ready <= (tx_ready_mode == READY_HIGH) || (tx_ready_mode == READY_RANDOM && random.range(0, 9) < 7);

  // TX SCOREBOARD
  channel_config_t chan_cfg [4] = '{default: '0};
  bit          tx_expect [4] = '{default: 0};          // datagrams from this channel are expected
  bit          tx_locked [4] = '{default: 0};
  int          tx_frame [4] = '{default: 0};
  int          tx_dgram [4] = '{default: 0};
  logic [15:0] tx_seq [4] = '{default: 0};
  logic [15:0] tx_ident [4] = '{default: 0};
  logic [7:0]  tx_frame_count [4] = '{default: 0};
  logic [31:0] tx_last_ts [4] = '{default: 0};
  longint      tx_last_position [4] = '{default: 0};
  bit          tx_ts_chain [4] = '{default: 0};        // the previous datagram's timestamp is comparable
  int          tx_seen [4] = '{default: 0};
  int          tx_skipped [4] = '{default: 0};         // sequence numbers consumed by the overflow rule
  bit          tx_allow_skip [4] = '{default: 0};
  int          tx_dirty_left [4] = '{default: 0};      // broken datagrams still allowed after a disturbance
  int          tx_dirty_seen [4] = '{default: 0};
  int          tx_first_frame_max [4] = '{default: 0}; // latest frame the first whole frame may be
  bit          tx_dirty_closing [4] = '{default: 0};   // the first broken datagram closes the current frame
  bit          tx_fresh [4] = '{default: 0};           // the first datagram after a core reset is next
  int          tx_first_frame [4] = '{-1, -1, -1, -1};
  int          tx_ready_run = 0;           // cycles pkt_tx_ready has been high
  bit          tx_frame_count_loose [4] = '{default: 0};
  int          tx_group [4] = '{default: 0};
  real         tx_ts_tolerance = 0.0;
  real         tx_ts_max_age = 0.0;
  logic [31:0] tx_group_ts [longint];
  int          tx_group_count [longint];
  int          tx_group_checked = 0;

  logic [63:0] tx_words [$];
  int          tx_order [$];               // channel of each datagram in the order sent
  logic [1:0]  tx_channel_now = 0;
  longint      tx_accepted = 0;
  longint      tx_window_words = 0;
  longint      tx_window_cycles = 0;
  bit          tx_window_on = 0;
  bit          tx_port_check = 0;
  logic [67:0] tx_held = 0;
  bit          tx_held_valid = 0;
  longint      tx_first_cycle = 0;         // cycle of the current datagram's first word

  // a header register write that may apply from the next datagram on
  channel_config_t tx_config_next [4];
  bit          tx_config_pending [4] = '{default: 0};
  bit          tx_config_taken [4] = '{default: 0};     // the last datagram was the first with it
  longint      tx_header_cycle [4] = '{default: 0};  // first word cycle of the last datagram

  initial begin
    tx_ts_tolerance = 3.0;
    tx_ts_max_age = 1200.0;
    tx_port_check = 1'b1;
  end

  always @(posedge core_clk) begin
    if (tx_window_on) begin
      tx_window_cycles++;
      if (pkt_tx_valid && pkt_tx_ready)
        tx_window_words++;
    end
    if (rst_core_n && tx_port_check) begin
      // a word offered and not taken stays offered unchanged
      if (tx_held_valid)
        check(pkt_tx_valid && {pkt_tx_data, pkt_tx_first, pkt_tx_last, pkt_tx_channel} == tx_held,
              $sformatf("pkt_tx word withdrawn or changed while pkt_tx_ready was low: held %h, now valid %b %h", tx_held, pkt_tx_valid, {pkt_tx_data, pkt_tx_first, pkt_tx_last, pkt_tx_channel}));
      tx_held_valid = pkt_tx_valid && !pkt_tx_ready;
      if (tx_words.size() > 0 && !pkt_tx_valid)
        check(tx_ready_run < 16, "pkt_tx_valid low inside a datagram with pkt_tx_ready high");
      tx_ready_run = pkt_tx_ready ? tx_ready_run + 1 : 0;
      tx_held = {pkt_tx_data, pkt_tx_first, pkt_tx_last, pkt_tx_channel};
      if (pkt_tx_valid && pkt_tx_ready) begin
        tx_accepted++;
        if (tx_words.size() == 0) begin
          check(pkt_tx_first, $sformatf("pkt_tx word without pkt_tx_first at datagram start (channel %0d)", pkt_tx_channel));
          tx_channel_now = pkt_tx_channel;
          tx_first_cycle = cycle;
        end else begin
          check(!pkt_tx_first, "pkt_tx_first inside a datagram");
          check(pkt_tx_channel == tx_channel_now, "pkt_tx_channel changed inside a datagram");
        end
        tx_words.push_back(pkt_tx_data);
        if (pkt_tx_last) begin
          tx_order.push_back(int'(tx_channel_now));
          check(tx_words.size() == DATAGRAM_WORDS,
                $sformatf("channel %0d datagram of %0d words", tx_channel_now, tx_words.size()));
          if (tx_words.size() == DATAGRAM_WORDS)
            tx_datagram(int'(tx_channel_now));
          tx_words.delete();
        end else if (tx_words.size() >= DATAGRAM_WORDS) begin
          fail("pkt_tx datagram longer than 178 words");
          tx_words.delete();
        end
      end
    end else if (!rst_core_n) begin
      tx_words.delete();
      tx_held_valid = 1'b0;
    end
  end

  function automatic bit tx_payload_matches(int n, int frame, int dgram);
    for (int k = 0; k < PAYLOAD_WORDS; k++)
      if (tx_words[HEADER_WORDS + k] != payload_word(link_format[n], link_seed[n], frame, dgram, k))
        return 1'b0;
    return 1'b1;
  endfunction

  // a frame closed early: the model's bits up to a word boundary, then zeros
  function automatic bit tx_closed_prefix(int n, int frame, int dgram);
    logic [63:0] model_word;
    logic [63:0] seen;
    int same;
    int zero_from;
    int phase;
    same = PAYLOAD_BITS;
    for (int k = 0; k < PAYLOAD_WORDS && same == PAYLOAD_BITS; k++) begin
      model_word = payload_word(link_format[n], link_seed[n], frame, dgram, k);
      seen = tx_words[HEADER_WORDS + k];
      if (seen != model_word)
        for (int b = 63; b >= 0 && same == PAYLOAD_BITS; b--)
          if (seen[b] != model_word[b])
            same = 64 * k + (63 - b);
    end
    zero_from = PAYLOAD_BITS;
    for (int k = PAYLOAD_WORDS - 1; k >= 0 && zero_from == 64 * (k + 1); k--) begin
      seen = tx_words[HEADER_WORDS + k];
      if (seen == 64'h0)
        zero_from = 64 * k;
      else
        for (int b = 0; b < 64 && zero_from == 64 * (k + 1); b++)
          if (seen[b])
            zero_from = 64 * k + (64 - b);
    end
    phase = (8 * dgram) % 20;
    for (int cut = zero_from; cut <= same; cut++)
      if ((cut + phase) % 20 == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint tx_position(int n, int frame, int dgram);
    return longint'(frame) * link_format[n].frame_words() + longint'(dgram) * PAYLOAD_BITS / 20;
  endfunction

  function automatic void tx_datagram(int n);
    header_t h;
    header_t expected;
    int dpf;
    string who;
    h = parse_header(tx_words[0], tx_words[1], tx_words[2], tx_words[3], tx_words[4], tx_words[5]);
    who = $sformatf("channel %0d datagram seq %0d", n, h.seq);
    tx_seen[n]++;
    if (!tx_expect[n]) begin
      fail($sformatf("%s: not expected", who));
      return;
    end

    // fixed header fields
    expected = config_header(chan_cfg[n]);
    expected.ident = h.ident;
    expected.seq = h.seq;
    expected.marker = h.marker;
    expected.timestamp = h.timestamp;
    expected.frame_count = h.frame_count;
    tx_header_cycle[n] = tx_first_cycle;
    tx_config_taken[n] = 1'b0;
    if (tx_config_pending[n]) begin
      header_t changed;
      bit same;
      changed = config_header(tx_config_next[n]);
      changed.ident = h.ident;
      changed.seq = h.seq;
      changed.marker = h.marker;
      changed.timestamp = h.timestamp;
      changed.frame_count = h.frame_count;
      same = 1'b1;
      for (int k = 0; k < HEADER_WORDS; k++)
        if (tx_words[k] != header_word(changed, k))
          same = 1'b0;
      if (same) begin
        chan_cfg[n] = tx_config_next[n];
        expected = changed;
        tx_config_pending[n] = 1'b0;
        tx_config_taken[n] = 1'b1;
      end
    end
    for (int k = 0; k < HEADER_WORDS; k++)
      check(tx_words[k] == header_word(expected, k),
            $sformatf("%s: header word %0d is %h, expected %h", who, k, tx_words[k], header_word(expected, k)));

    // continuity of sequence number and identification
    if (tx_fresh[n]) begin
      check(h.seq == 16'd0 && h.ident == 16'd0 && h.frame_count == 8'd0,
            $sformatf("%s: first datagram after reset has identification %0d, frame count %0d",
                      who, h.ident, h.frame_count));
      tx_fresh[n] = 1'b0;
      tx_frame_count[n] = 8'd0;
    end else if (tx_locked[n] || tx_dirty_seen[n] > 0 || tx_dirty_closing[n]) begin
      if (h.seq != tx_seq[n]) begin
        if (tx_allow_skip[n] && tx_locked[n] && 16'(h.seq - tx_seq[n]) < 16'd64) begin
          int skipped;
          skipped = int'(16'(h.seq - tx_seq[n]));
          tx_skipped[n] += skipped;
          repeat (skipped) begin
            if (tx_dgram[n] == link_format[n].datagrams_per_frame() - 1)
              tx_frame_count_loose[n] = 1'b1;
            tx_advance(n);
          end
          tx_ts_chain[n] = 1'b0;
        end else begin
          fail($sformatf("%s: sequence number expected %0d", who, tx_seq[n]));
        end
      end
      check(h.ident == tx_ident[n], $sformatf("%s: identification %0d, expected %0d", who, h.ident, tx_ident[n]));
    end
    tx_seq[n] = h.seq + 1;
    tx_ident[n] = h.ident + 1;

    // a dropped marker datagram may or may not count a frame
    if (tx_frame_count_loose[n] && h.frame_count == tx_frame_count[n] - 1) begin
      tx_frame_count[n] = h.frame_count;
      tx_frame_count_loose[n] = 1'b0;
    end

    // datagrams still whole before a disturbance cut the frame
    if (!tx_locked[n] && tx_dirty_closing[n] && tx_dirty_seen[n] == 0 &&
        tx_payload_matches(n, tx_frame[n], tx_dgram[n])) begin
      tx_check_header_position(n, h, who);
      return;
    end

    // first whole frame after start or a disturbance
    if (!tx_locked[n]) begin
      int found;
      found = -1;
      for (int f = link_clean_from[n]; f <= link_frame[n] && found < 0; f++)
        if (tx_payload_matches(n, f, 0))
          found = f;
      if (found < 0) begin
        check(tx_dirty_left[n] > 0, $sformatf("%s: payload is not the start of a whole frame", who));
        if (tx_dirty_closing[n] && tx_dirty_seen[n] == 0) begin
          check(h.marker, $sformatf("%s: a frame closed early lacks the marker", who));
          check(tx_closed_prefix(n, tx_frame[n], tx_dgram[n]),
                $sformatf("%s: closed datagram is not frame %0d datagram %0d cut at a word and zero filled",
                          who, tx_frame[n], tx_dgram[n]));
        end
        if (tx_dirty_left[n] > 0)
          tx_dirty_left[n]--;
        tx_dirty_seen[n]++;
        if (tx_dirty_seen[n] == 1)
          check(h.frame_count == tx_frame_count[n],
                $sformatf("%s: frame count %0d, expected %0d", who, h.frame_count, tx_frame_count[n]));
        tx_frame_count[n] = h.marker ? h.frame_count + 1 : h.frame_count;
        return;
      end
      check(found <= tx_first_frame_max[n],
            $sformatf("%s: first whole frame is %0d, expected by frame %0d", who, found, tx_first_frame_max[n]));
      if (tx_dirty_seen[n] > 0 || tx_dirty_closing[n])
        check(h.frame_count == tx_frame_count[n],
              $sformatf("%s: frame count %0d after a closed frame, expected %0d", who, h.frame_count, tx_frame_count[n]));
      tx_locked[n] = 1'b1;
      if (tx_first_frame[n] < 0)
        tx_first_frame[n] = found;
      tx_frame[n] = found;
      tx_dgram[n] = 0;
      tx_frame_count[n] = h.frame_count;
      tx_ts_chain[n] = 1'b0;
      tx_dirty_left[n] = 0;
      tx_dirty_seen[n] = 0;
      tx_dirty_closing[n] = 1'b0;
    end else begin
      check(tx_payload_matches(n, tx_frame[n], tx_dgram[n]),
            $sformatf("%s: payload differs from frame %0d datagram %0d", who, tx_frame[n], tx_dgram[n]));
    end
    tx_check_header_position(n, h, who);
  endfunction

  function automatic void tx_check_header_position(int n, header_t h, string who);
    int dpf;
    dpf = link_format[n].datagrams_per_frame();
    check(h.marker == (tx_dgram[n] == dpf - 1),
          $sformatf("%s: marker %b at datagram %0d of %0d", who, h.marker, tx_dgram[n], dpf));
    check(h.frame_count == tx_frame_count[n],
          $sformatf("%s: frame count %0d, expected %0d", who, h.frame_count, tx_frame_count[n]));
    tx_check_timestamp(n, h, who);
    tx_group_record(n, h.timestamp);
    tx_advance(n);
  endfunction

  function automatic void tx_advance(int n);
    tx_dgram[n]++;
    if (tx_dgram[n] == link_format[n].datagrams_per_frame()) begin
      tx_dgram[n] = 0;
      tx_frame[n]++;
      tx_frame_count[n]++;
    end
  endfunction

  function automatic void tx_check_timestamp(int n, header_t h, string who);
    longint position;
    real expected_step;
    real age;
    position = tx_position(n, tx_frame[n], tx_dgram[n]);
    if (tx_ts_chain[n]) begin
      expected_step = ticks_for_words(real'(position - tx_last_position[n]), rx_period[n]);
      check(magnitude(real'(int'(h.timestamp - tx_last_ts[n])) - expected_step) <= tx_ts_tolerance,
            $sformatf("%s: timestamp step %0d, expected %0.1f", who, int'(h.timestamp - tx_last_ts[n]), expected_step));
    end
    age = media_now() - real'(h.timestamp);
    if (media_valid)
      check(age > -3.0 && age < tx_ts_max_age,
            $sformatf("%s: timestamp %0d is %0.1f ticks old at pkt_tx", who, h.timestamp, age));
    tx_last_ts[n] = h.timestamp;
    tx_last_position[n] = position;
    tx_ts_chain[n] = 1'b1;
  endfunction

  // members of an aligned group sample media_time in the same cycle
  function automatic void tx_group_record(int n, logic [31:0] timestamp);
    longint key;
    if (tx_group[n] < 0)
      return;
    key = longint'(tx_group[n]) * 64'h100000000 + longint'(tx_frame[n]) * 256 + tx_dgram[n];
    if (tx_group_count.exists(key)) begin
      check(tx_group_ts[key] == timestamp,
            $sformatf("channel %0d frame %0d datagram %0d: timestamp %0d, group member had %0d",
                      n, tx_frame[n], tx_dgram[n], timestamp, tx_group_ts[key]));
      tx_group_count[key]++;
      tx_group_checked++;
    end else begin
      tx_group_ts[key] = timestamp;
      tx_group_count[key] = 1;
    end
  endfunction

  // a disturbance before the last one was recovered adds to its allowance
  function automatic void tx_restart(int n, int dirty, int first_frame_max);
    if (tx_locked[n]) begin
      tx_dirty_closing[n] = 1'b1;
      tx_dirty_left[n] = dirty;
      tx_dirty_seen[n] = 0;
    end else begin
      tx_dirty_left[n] += dirty;
    end
    tx_locked[n] = 1'b0;
    tx_first_frame_max[n] = first_frame_max;
  endfunction

  // RX SOURCES
  typedef struct packed {
    int          channel;        // -1 for a datagram that matches no channel
    int          frame;
    int          dgram;
    logic [15:0] seq;
    logic [31:0] timestamp;
    logic        marker;
    longint      start_cycle;
    int          last_word;      // 177 for a whole copy
    int          stall_at;
    int          stall_cycles;
    bit          open_end;       // the last word goes without last, so the next first cuts the copy
  } rx_desc_t;

  typedef struct packed {
    bit lose_a;
    bit lose_b;
    int cut_a;                   // last word index of a copy that ends short, or 0
    int cut_b;
    int extra_a;                 // cycles added to the path delay
    int extra_b;
    int stall_a;                 // cycles that A stops at stall_word
    int stall_b;                 // cycles that B stops at word 60
    int stall_word;              // 0 for word 60
    bit late_a;                  // A's copy comes after its slot was played
    bit late_b;
    bit b_next;                  // B sends the next number in the cycle of A's copy, not its own
    int chain_a;                 // A sends this many next numbers right behind this copy, cut alike
    bit open_a;                  // A's cut copies end without last, all but the chain's final one
    bit sent_a;                  // A's copy went out early in a chain
    int chain_b;                 // B sends this many next numbers whole right behind this copy
    bit open_b;                  // B's cut copy ends without last, so the chain's next first cuts it
    bit sent_b;                  // B's copy went out early in a chain
    int phase_b;                 // B's start cycle modulo 4, plus one; 0 for any cycle
    bit whole_a;                 // A's chain copies go whole, as B's do
    int phase_a;                 // A's start cycle modulo 4, plus one; 0 for any cycle
  } rx_plan_t;

  rx_desc_t    rx_queue_a [$];
  rx_desc_t    rx_queue_b [$];
  sdi_format   rx_format [4];
  int unsigned rx_seed [4];
  bit          rx_on [4] = '{default: 0};
  real         rx_word_period [4] = '{default: 0.0};
  real         rx_source_period [4] = '{default: 0.0};   // nominal word period of the source
  realtime     rx_t0 [4] = '{default: 0.0};
  int          rx_frame0 [4] = '{default: 0};
  int          rx_frame [4] = '{default: 0};
  int          rx_dgram [4] = '{default: 0};
  logic [15:0] rx_seq [4] = '{default: 0};
  real         rx_ts_offset [4] = '{default: 0.0};
  int          rx_delay_a [4] = '{default: 0};         // path delay in core cycles, -1 for no copy
  int          rx_delay_b [4] = '{default: 0};
  int          rx_jitter [4] = '{default: 0};          // packet delay variation, cycles
  bit          rx_stop_at_frame_end [4] = '{default: 0};
  bit          fill_check [4] = '{default: 1};
  int          rx_random_b [4] = '{default: 0};        // B's extra delay, random up to this, where no plan is given
  rx_plan_t    rx_plan [4][int];
  logic [31:0] rx_ts_of [4][int];      // key frame * 256 + datagram
  int          rx_sent_a [4] = '{default: 0};
  int          rx_sent_b [4] = '{default: 0};
  int          rx_generated [4] = '{default: 0};
  logic [31:0] rx_match_ip [2][4] = '{default: '{default: 0}};
  logic [15:0] rx_match_port [2][4] = '{default: '{default: 0}};
  playout_model rx_model [4];
  longint      rx_header_cycle [4][$];   // pkt_rx cycle of each header word, both paths
  logic [15:0] rx_header_seq [4][$];

  function automatic void rx_queue_insert(int path, rx_desc_t d);
    int position;
    if (path == 0) begin
      position = rx_queue_a.size();
      while (position > 0 && rx_queue_a[position - 1].start_cycle > d.start_cycle)
        position--;
      rx_queue_a.insert(position, d);
    end else begin
      position = rx_queue_b.size();
      while (position > 0 && rx_queue_b[position - 1].start_cycle > d.start_cycle)
        position--;
      rx_queue_b.insert(position, d);
    end
  endfunction

  function automatic real media_at(realtime when);
    return media_now() - real'($realtime - when) / core_period * media_ticks_per_cycle;
  endfunction

  function automatic int rx_first_word(int dgram);
    return int'((longint'(dgram) * PAYLOAD_BITS + 19) / 20);
  endfunction

  function automatic realtime rx_ready_time(int n);
    longint position;
    longint end_word;
    end_word = (longint'(rx_dgram[n] + 1) * PAYLOAD_BITS + 19) / 20;
    if (end_word > rx_format[n].frame_words())
      end_word = rx_format[n].frame_words();
    position = longint'(rx_frame[n] - rx_frame0[n]) * rx_format[n].frame_words() + end_word;
    return rx_t0[n] + real'(position) * rx_word_period[n];
  endfunction

  function automatic void rx_emit(int n);
    rx_desc_t d;
    rx_plan_t plan;
    longint position;
    realtime first_time;
    int key;
    bit lost_a;
    bit lost_b;
    position = longint'(rx_frame[n] - rx_frame0[n]) * rx_format[n].frame_words() +
               longint'(rx_dgram[n]) * PAYLOAD_BITS / 20;
    first_time = rx_t0[n] + real'(position) * rx_word_period[n];
    d.channel = n;
    d.frame = rx_frame[n];
    d.dgram = rx_dgram[n];
    d.seq = rx_seq[n];
    d.timestamp = 32'(longint'(media_at(first_time) + rx_ts_offset[n]));
    d.marker = (rx_dgram[n] == rx_format[n].datagrams_per_frame() - 1);
    d.last_word = DATAGRAM_WORDS - 1;
    d.stall_at = 0;
    d.stall_cycles = 0;
    d.open_end = 1'b0;
    key = rx_frame[n] * 256 + rx_dgram[n];
    rx_ts_of[n][key] = d.timestamp;
    plan = '0;
    if (rx_plan[n].exists(int'(d.seq)))
      plan = rx_plan[n][int'(d.seq)];
    else if (rx_random_b[n] > 0)
      plan.extra_b = random.range(0, rx_random_b[n]);
    lost_a = plan.lose_a || rx_delay_a[n] < 0 || plan.cut_a != 0 || plan.late_a;
    lost_b = plan.lose_b || rx_delay_b[n] < 0 || plan.cut_b != 0 || plan.late_b;
    if (!plan.lose_a && !plan.sent_a && rx_delay_a[n] >= 0) begin
      d.start_cycle = cycle + rx_delay_a[n] + plan.extra_a + (rx_jitter[n] > 0 ? random.range(0, rx_jitter[n]) : 0);
      if (plan.phase_a != 0)
        d.start_cycle += longint'(((plan.phase_a - 1 - int'(d.start_cycle % 4)) % 4 + 4) % 4);
      d.last_word = plan.cut_a != 0 ? plan.cut_a : DATAGRAM_WORDS - 1;
      d.stall_at = plan.stall_a == 0 ? 0 : plan.stall_word != 0 ? plan.stall_word : 60;
      d.stall_cycles = plan.stall_a;
      d.open_end = plan.open_a;
      rx_queue_insert(0, d);
      if (plan.b_next)
        rx_queue_insert(1, rx_next_copy(n, d));

      // the chain's copies queue at this copy's start, so each follows the last one's final word
      begin
        rx_desc_t next;
        next = d;
        for (int j = 1; j <= plan.chain_a; j++) begin
          next = rx_next_copy(n, next);
          next.start_cycle = d.start_cycle;
          if (!plan.whole_a) begin
            next.last_word = d.last_word;
            next.open_end = (j < plan.chain_a) && plan.open_a;
          end
          rx_queue_insert(0, next);
        end
      end
      d.open_end = 1'b0;
    end
    if (!plan.lose_b && !plan.sent_b && rx_delay_b[n] >= 0) begin
      d.start_cycle = cycle + rx_delay_b[n] + plan.extra_b + (rx_jitter[n] > 0 ? random.range(0, rx_jitter[n]) : 0);
      if (plan.phase_b != 0)
        d.start_cycle += longint'(((plan.phase_b - 1 - int'(d.start_cycle % 4)) % 4 + 4) % 4);
      d.last_word = plan.cut_b != 0 ? plan.cut_b : DATAGRAM_WORDS - 1;
      d.stall_at = plan.stall_b != 0 ? 60 : 0;
      d.stall_cycles = plan.stall_b;
      d.open_end = plan.open_b;
      rx_queue_insert(1, d);
      begin
        rx_desc_t next;
        next = d;
        for (int j = 1; j <= plan.chain_b; j++) begin
          next = rx_next_copy(n, next);
          next.start_cycle = d.start_cycle;
          rx_queue_insert(1, next);
        end
      end
    end
    if (lost_a && lost_b)
      rx_model[n].mark_lost(rx_frame[n], rx_dgram[n]);
    rx_generated[n]++;
    rx_seq[n]++;
    rx_dgram[n]++;
    if (rx_dgram[n] == rx_format[n].datagrams_per_frame()) begin
      rx_dgram[n] = 0;
      rx_frame[n]++;
    end
  endfunction

  // B's copy of the next sequence number, made early to start with A's copy
  function automatic rx_desc_t rx_next_copy(int n, rx_desc_t a);
    rx_desc_t d;
    longint position;
    d = a;
    d.dgram = a.dgram + 1;
    d.frame = a.frame;
    if (d.dgram == rx_format[n].datagrams_per_frame()) begin
      d.dgram = 0;
      d.frame++;
    end
    d.seq = a.seq + 1;
    position = longint'(d.frame - rx_frame0[n]) * rx_format[n].frame_words() +
               longint'(d.dgram) * PAYLOAD_BITS / 20;
    d.timestamp = 32'(longint'(media_at(rx_t0[n] + real'(position) * rx_word_period[n]) + rx_ts_offset[n]));
    d.marker = (d.dgram == rx_format[n].datagrams_per_frame() - 1);
    d.last_word = DATAGRAM_WORDS - 1;
    d.stall_at = 0;
    d.stall_cycles = 0;
    d.open_end = 1'b0;
    return d;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_rx_source
    initial begin
      wait (clocks_ready);
      forever begin
        realtime due;
        wait (rx_on[n]);
        due = rx_ready_time(n);
        if ($realtime < due)
          #(due - $realtime);
        if (rx_on[n])
          rx_emit(n);
        if (rx_stop_at_frame_end[n] && rx_dgram[n] == 0) begin
          rx_on[n] = 1'b0;
          rx_stop_at_frame_end[n] = 1'b0;
        end
      end
    end
  end

  function automatic void rx_begin(int n, int frame, logic [15:0] seq, real ppm);
    rx_begin_at(n, frame, 0, seq, ppm);
  endfunction

  // the source's raster starts with frame at rx_t0; sending starts at dgram
  function automatic void rx_begin_at(int n, int frame, int dgram, logic [15:0] seq, real ppm);
    rx_frame0[n] = frame;
    rx_frame[n] = frame;
    rx_dgram[n] = dgram;
    rx_seq[n] = seq;
    rx_word_period[n] = rx_source_period[n] / (1.0 + ppm * 1.0e-6);
    rx_t0[n] = $realtime - real'(rx_first_word(dgram)) * rx_word_period[n];
    rx_on[n] = 1'b1;
  endfunction

  function automatic realtime rx_time_of(int n, int frame, int dgram);
    longint position;
    longint end_word;
    end_word = (longint'(dgram + 1) * PAYLOAD_BITS + 19) / 20;
    if (end_word > rx_format[n].frame_words())
      end_word = rx_format[n].frame_words();
    position = longint'(frame - rx_frame0[n]) * rx_format[n].frame_words() + end_word;
    return rx_t0[n] + real'(position) * rx_word_period[n];
  endfunction

  // skip ahead in the source's raster without sending
  function automatic void rx_skip(int n, int datagrams);
    repeat (datagrams) begin
      rx_model[n].mark_lost(rx_frame[n], rx_dgram[n]);
      rx_seq[n]++;
      rx_dgram[n]++;
      if (rx_dgram[n] == rx_format[n].datagrams_per_frame()) begin
        rx_dgram[n] = 0;
        rx_frame[n]++;
      end
    end
  endfunction

  function automatic logic [63:0] rx_word(rx_desc_t d, int path, int k);
    header_t h;
    int n;
    if (k >= HEADER_WORDS)
      return (d.channel < 0) ? {mix32(d.seq * 977 + k), mix32(k)} :
             payload_word(rx_format[d.channel], rx_seed[d.channel], d.frame, d.dgram, k - HEADER_WORDS);
    n = d.channel < 0 ? 0 : d.channel;
    h = config_header(chan_cfg[n]);
    h.ident = d.seq;
    h.seq = d.seq;
    h.timestamp = d.timestamp;
    h.marker = d.marker;
    h.frame_count = 8'(d.frame);
    if (d.channel < 0) begin
      h.dst_ip = 32'hC0A8_6301;
      h.dst_port = 16'd9999;
    end else begin
      h.dst_ip = rx_match_ip[path][n];
      h.dst_port = rx_match_port[path][n];
    end
    return header_word(h, k);
  endfunction

  // RX PATH DRIVERS
  rx_desc_t rx_current [2] = '{default: '0};
  bit       rx_active [2] = '{default: 0};
  int       rx_word_index [2] = '{default: 0};
  int       rx_stall_left [2] = '{default: 0};

  for (genvar p = 0; p < 2; p++) begin : g_rx_path
    always @(posedge core_clk) begin
      if (rx_valid[p] && rx_ready[p] && rx_word_index[p] == 4 && rx_current[p].channel >= 0) begin
        rx_header_cycle[rx_current[p].channel].push_back(cycle);
        rx_header_seq[rx_current[p].channel].push_back(rx_current[p].seq);
      end
      if (rx_valid[p] && rx_ready[p]) begin
        if (rx_word_index[p] == rx_current[p].last_word) begin
          rx_active[p] = 1'b0;
          if (rx_current[p].channel >= 0) begin
            if (p == 0)
              rx_sent_a[rx_current[p].channel]++;
            else
              rx_sent_b[rx_current[p].channel]++;
          end
        end else begin
          rx_word_index[p]++;
        end
      end
      if (!rx_active[p]) begin
        if (p == 0 && rx_queue_a.size() > 0 && rx_queue_a[0].start_cycle <= cycle + 1) begin
          rx_current[p] = rx_queue_a.pop_front();
          rx_active[p] = 1'b1;
        end
        if (p == 1 && rx_queue_b.size() > 0 && rx_queue_b[0].start_cycle <= cycle + 1) begin
          rx_current[p] = rx_queue_b.pop_front();
          rx_active[p] = 1'b1;
        end
        if (rx_active[p]) begin
          rx_word_index[p] = 0;
          rx_stall_left[p] = rx_current[p].stall_cycles;
        end
      end
      if (rx_active[p] && rx_word_index[p] == rx_current[p].stall_at && rx_stall_left[p] > 0 &&
          !(rx_valid[p] && !rx_ready[p])) begin
        rx_stall_left[p]--;
        rx_valid[p] <= 1'b0;
        rx_first[p] <= 1'b0;
        rx_last[p] <= 1'b0;
        rx_data[p] <= 64'(random.next());
      end else if (rx_active[p]) begin
        rx_valid[p] <= 1'b1;
        rx_first[p] <= (rx_word_index[p] == 0);
        rx_last[p] <= (rx_word_index[p] == rx_current[p].last_word) && !rx_current[p].open_end;
        rx_data[p] <= rx_word(rx_current[p], p, rx_word_index[p]);
      end else begin
        rx_valid[p] <= 1'b0;
        rx_first[p] <= 1'b0;
        rx_last[p] <= 1'b0;
        rx_data[p] <= {random.next(), random.next()};
      end
    end
  end
