  // PLAYOUT MONITOR
  localparam int MON_OFF = 0;
  localparam int MON_BLANK = 1;       // blanking until a frame start
  localparam int MON_START = 2;       // collecting a frame start to find its frame
  localparam int MON_LOCKED = 3;      // every word against the model
  localparam int MON_SEARCH = 4;      // finding the position after words were discarded
  localparam int MON_HOLD = 5;        // blanking while a slot waits for its time
  localparam real MON_LEAD = 8.0;     // ticks a slot may be ahead of its time and still play
  localparam real MON_STEP = 10.0;    // ticks a slot may be earlier than the last one and still play

  int          mon_state [4] = '{default: 0};
  int          mon_frame [4] = '{default: 0};
  int          mon_index [4] = '{default: 0};
  int          mon_expect_frame [4] = '{default: 0};  // -1 when any whole frame may come first
  realtime     mon_deadline [4] = '{default: 0.0};      // the frame start must come by then, 0 for none
  int          mon_resync_frame [4] = '{default: 0};  // when the pointer reaches this datagram, blanking follows
  int          mon_resync_dgram [4] = '{default: 0};
  int          mon_resync_expect [4] = '{default: 0};
  logic [19:0] mon_buffer [4][$];
  longint      mon_checked [4] = '{default: 0};
  int          mon_frames [4] = '{default: 0};
  bit          mon_latency_on [4] = '{default: 0};
  real         mon_latency_tolerance = 0.0;
  real         mon_latency_min [4] = '{default: 0.0};
  real         mon_latency_max [4] = '{default: 0.0};
  real         mon_latency_last [4] = '{default: 0.0};
  int          mon_latency_count [4] = '{default: 0};
  logic [31:0] playout_delay [4] = '{default: 0};
  realtime     mon_start_time [4] = '{default: 0.0};
  longint      mon_first_edge [4] = '{default: 0};   // tx_edges at the first word played
  int          mon_reset_edges [4] = '{default: 0};
  int          mon_after_reset [4] = '{default: 0};   // MON_SEARCH after a tx reset, MON_BLANK after a core reset
  bit          mon_truncate_ok [4] = '{default: 0};   // playout may stop at any word and blank until the next frame
  int          mon_truncate_expect [4] = '{default: 0};
  longint      mon_truncate_cycle [4] = '{default: 0};
  bit          mon_strict [4] = '{default: 0};        // since a tx reset: blanking, then the stream without a gap
  logic [19:0] mon_history [4][$];
  bit          mon_lead_check [4] = '{default: 0};   // no slot plays well ahead of its time and of the last one
  bit          mon_hold_ok [4] = '{default: 0};      // a slot ahead of its time may wait, blanking
  int          mon_hold_delay [4] = '{default: -1};  // the next slot waits for this new playout delay
  int          mon_holds [4] = '{default: 0};
  int          mon_hold_dgram [4] = '{default: 0};
  real         mon_hold_due [4] = '{default: 0.0};
  real         mon_hold_ahead [4] = '{default: 0.0};  // ticks, at the first blanking word
  real         mon_hold_start [4] = '{default: 0.0};  // ticks late at the slot's first word
  real         mon_hold_start_min [4] = '{default: 0.0};
  real         mon_hold_start_max [4] = '{default: 0.0};
  real         mon_lead_reference [4] = '{default: 0.0};  // latency of the last datagram played, 0 if late

  // DPLL filter with equal shifts: out - acc is twice (e >>> shift)
  bit          dpll_check [4] = '{default: 0};
  int          dpll_kp [4] = '{default: 0};
  int          dpll_ki [4] = '{default: 0};
  longint      dpll_acc [4] = '{default: 0};
  int          dpll_half [4][$];
  realtime     dpll_time [4][$];
  int          dpll_paired [4] = '{default: 0};
  int          dpll_error [4] = '{default: 0};        // phase error of the last update followed

  initial mon_latency_tolerance = 210.0;

  function automatic void mon_restart(int n, int state, int expect_frame, realtime deadline);
    mon_state[n] = state;
    mon_expect_frame[n] = expect_frame;
    mon_deadline[n] = deadline;
    mon_buffer[n].delete();
    mon_resync_frame[n] = -1;
    mon_lead_reference[n] = 0.0;
  endfunction

  function automatic bit mon_matches(int n, int frame, int index, logic [19:0] value);
    expected_word_t e;
    e = rx_model[n].expected(frame, index);
    return ((value ^ e.value) & e.mask) == 20'h0;
  endfunction

  function automatic void mon_next(int n);
    mon_index[n]++;
    if (mon_index[n] == rx_model[n].frame_length) begin
      mon_index[n] = 0;
      mon_frame[n]++;
      mon_frames[n]++;
    end
  endfunction

  // the word that carries a datagram's first bit, where a held slot starts
  function automatic bit mon_slot_start(int n, output int dgram, output real due);
    int key;
    for (dgram = 0; dgram < rx_format[n].datagrams_per_frame(); dgram++)
      if (int'(longint'(dgram) * PAYLOAD_BITS / 20) == mon_index[n])
        break;
    if (dgram == rx_format[n].datagrams_per_frame())
      return 1'b0;
    key = mon_frame[n] * 256 + dgram;
    if (!rx_ts_of[n].exists(key) || rx_model[n].is_lost(mon_frame[n], dgram))
      return 1'b0;
    due = real'(rx_ts_of[n][key]) + real'(mon_hold_delay[n] >= 0 ? mon_hold_delay[n] : playout_delay[n]);
    return 1'b1;
  endfunction

  function automatic void mon_accept(int n);
    mon_checked[n]++;
    mon_latency(n);
    mon_next(n);
    if (mon_resync_frame[n] >= 0 && mon_frame[n] == mon_resync_frame[n] &&
        mon_index[n] == rx_first_word(mon_resync_dgram[n])) begin
      mon_state[n] = MON_BLANK;
      mon_expect_frame[n] = mon_resync_expect[n];
      mon_resync_frame[n] = -1;
    end
  endfunction

  function automatic void mon_latency(int n);
    int dgram;
    int key;
    real latency;
    if (!mon_latency_on[n])
      return;
    for (dgram = 0; dgram < rx_format[n].datagrams_per_frame(); dgram++)
      if (rx_first_word(dgram) == mon_index[n])
        break;
    if (dgram == rx_format[n].datagrams_per_frame())
      return;
    key = mon_frame[n] * 256 + dgram;
    if (!rx_ts_of[n].exists(key) || rx_model[n].is_lost(mon_frame[n], dgram))
      return;
    latency = media_now() - real'(rx_ts_of[n][key]) - real'(playout_delay[n]);
    mon_latency_last[n] = latency;
    if (mon_latency_count[n] == 0 || latency < mon_latency_min[n])
      mon_latency_min[n] = latency;
    if (mon_latency_count[n] == 0 || latency > mon_latency_max[n])
      mon_latency_max[n] = latency;
    mon_latency_count[n]++;
    check(magnitude(latency) <= mon_latency_tolerance,
          $sformatf("sdi_tx%0d frame %0d datagram %0d played %0.1f ticks off the playout delay",
                    n, mon_frame[n], dgram, latency));
    // Playout that the DPLL pulls in may run ahead by a little each
    // datagram, so only a slot well ahead of the last one played must wait.
    // MON_STEP leaves two ticks over the lead for whole ticks of media_time
    // and for the due check seeing the slot a few words before its sample.
    if (mon_lead_check[n] || mon_hold_ok[n] || mon_hold_delay[n] >= 0)
      check(latency >= -MON_LEAD || latency >= mon_lead_reference[n] - MON_STEP,
            $sformatf("sdi_tx%0d frame %0d datagram %0d played %0.1f ticks ahead of its time and %0.1f ahead of the last datagram without waiting",
                      n, mon_frame[n], dgram, -latency, mon_lead_reference[n] - latency));
    mon_lead_reference[n] = (latency < 0.0) ? latency : 0.0;
    if (dpll_check[n])
      dpll_pair(n, latency);
  endfunction

  // the update for this datagram came as its first word entered the playout FIFO
  function automatic void dpll_pair(int n, real latency);
    int error;
    while (dpll_time[n].size() > 0 && $realtime - dpll_time[n][0] > 500.0) begin
      void'(dpll_time[n].pop_front());
      void'(dpll_half[n].pop_front());
      check(dpll_paired[n] == 0, $sformatf("freq%0d: update with no played datagram", n));
    end
    if (dpll_time[n].size() == 0) begin
      check(dpll_paired[n] == 0, $sformatf("freq%0d: no update for a played datagram", n));
      return;
    end
    void'(dpll_time[n].pop_front());
    error = dpll_half[n].pop_front();
    check(real'(error) >= latency - 9.0 && real'(error) <= latency + 2.0,
          $sformatf("freq%0d: update took a phase error of %0d, playout was %0.1f ticks late", n, error, latency));
    dpll_paired[n]++;
  endfunction

  // position of a run of received words among the source's frames
  function automatic bit mon_find(int n, output int frame, output int index);
    int length;
    length = mon_buffer[n].size();
    for (int f = rx_frame0[n]; f <= rx_frame[n]; f++)
      for (int j = 0; j + length <= rx_model[n].frame_length; j++) begin
        bit hit;
        hit = 1'b1;
        for (int k = 0; k < length && hit; k++)
          if (!mon_matches(n, f, j + k, mon_buffer[n][k]))
            hit = 1'b0;
        if (hit) begin
          frame = f;
          index = j + length;
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  // After a tx reset the output is blanking, then at most one word that
  // began in a slot released while the side was down, then the stream
  // without a gap up to the words that found its position.
  function automatic void mon_check_rejoin(int n, int frame, int index);
    int f;
    int i;
    int k;
    f = frame;
    i = index;
    k = mon_history[n].size() - 1;
    while (k >= 0 && f >= rx_frame0[n]) begin
      if (i == 0) begin
        f--;
        i = rx_model[n].frame_length;
      end
      i--;
      if (f < rx_frame0[n] || !mon_matches(n, f, i, mon_history[n][k]))
        break;
      k--;
    end
    k--;
    for (; k >= 0; k--)
      check(mon_history[n][k] == BLANK_WORD,
            $sformatf("sdi_tx%0d: word %h after a tx reset, %0d words before playout rejoined frame %0d",
                      n, mon_history[n][k], mon_history[n].size() - k, frame));
  endfunction

  // The first word after a tx reset that is not blanking belongs to the
  // slot that playout rejoins at. It is the word that straddles the cut slot
  // and that slot, or a later word of it after source words that are
  // blanking themselves. A word from further back is the cut slot's.
  function automatic void mon_check_rejoin_slot(int n, int frame, int index);
    int f;
    int i;
    int k;
    int dgram;
    int start;
    for (k = 0; k < mon_history[n].size() && mon_history[n][k] == BLANK_WORD; k++)
      ;
    if (k == mon_history[n].size())
      return;
    f = frame;
    i = index - (mon_history[n].size() - k);
    while (i < 0) begin
      f--;
      i += rx_model[n].frame_length;
    end
    dgram = 0;
    for (int d = 1; d < rx_format[n].datagrams_per_frame(); d++)
      if (int'(longint'(d) * PAYLOAD_BITS / 20) <= i)
        dgram = d;
    start = int'(longint'(dgram) * PAYLOAD_BITS / 20);
    for (int j = start + 1; j < i; j++)
      if (!mon_matches(n, f, j, BLANK_WORD)) begin
        fail($sformatf("sdi_tx%0d: word %h of frame %0d word %0d after a tx reset, %0d words into datagram %0d, before playout rejoined at a slot",
                       n, mon_history[n][k], f, i, i - start, dgram));
        break;
      end
  endfunction

  function automatic bit mon_informative(logic [19:0] value);
    return value != BLANK_WORD && value[19:10] != 10'h3FF && value[19:10] != 10'h000;
  endfunction

  // tx_wclk edges since the tx side last left reset (two edges of synchronizer)
  longint      tx_edges [4] = '{default: 0};
  int          tx_release_edges [4] = '{default: 0};

  for (genvar n = 0; n < 4; n++) begin : g_tx_edges
    always @(posedge tx_wclk[n]) begin
      if (!rst_tx_n[n] || !rst_core_n) begin
        tx_release_edges[n] = 0;
        tx_edges[n] = 0;
      end else begin
        tx_release_edges[n]++;
        if (tx_release_edges[n] > 2)
          tx_edges[n]++;
      end
    end
  end

  // ACTIVE VIDEO CODES
  // Between an SAV and the next EAV on sdi_tx, neither half of a word may be
  // 000h to 003h or 3FCh to 3FFh. A word is judged three words late, once it
  // is known not to begin a timing reference. The zero tail that a FRAME_WORDS
  // above the source's frame length plays lies outside the source's frame, so
  // it is not judged.
  typedef struct packed {
    logic [19:0] value;
    logic        judged;
  } video_word_t;

  video_word_t video_words [4][$];
  bit          video_active [4] = '{default: 0};
  longint      video_checked [4] = '{default: 0};

  function automatic bit video_reserved(logic [9:0] sample);
    return sample <= 10'h003 || sample >= 10'h3FC;
  endfunction

  function automatic void video_restart(int n);
    video_words[n].delete();
    video_active[n] = 1'b0;
  endfunction

  function automatic void video_word(int n, logic [19:0] value, bit judged);
    video_word_t head;
    video_words[n].push_back('{value: value, judged: judged});
    if (video_words[n].size() < 4)
      return;
    if (video_words[n][0].value == 20'hFFFFF && video_words[n][1].value == 20'h00000 &&
        video_words[n][2].value == 20'h00000 && video_words[n][3].value[19] && video_words[n][3].value[9]) begin
      video_active[n] = !video_words[n][3].value[16];
      video_words[n].delete();
      return;
    end
    head = video_words[n].pop_front();
    if (video_active[n] && head.judged) begin
      video_checked[n]++;
      check(!video_reserved(head.value[19:10]) && !video_reserved(head.value[9:0]),
            $sformatf("sdi_tx%0d: active video word %h carries a reserved code", n, head.value));
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_playout_monitor
    always @(posedge tx_wclk[n]) begin
      logic [19:0] value;
      value = sdi_tx_data[n];
      if (!rst_tx_n[n] || !rst_core_n) begin
        mon_reset_edges[n]++;
        video_restart(n);
        if (rst_core_n || mon_reset_edges[n] > 3)
          check(value == BLANK_WORD, $sformatf("sdi_tx%0d: word %h in reset", n, value));
        if (mon_state[n] != MON_OFF) begin
          mon_state[n] = mon_after_reset[n];
          mon_buffer[n].delete();
          mon_strict[n] = (mon_after_reset[n] == MON_SEARCH);
          mon_history[n].delete();
        end
        mon_lead_reference[n] = 0.0;
      end else begin
        mon_reset_edges[n] = 0;
        video_word(n, value, !(mon_state[n] == MON_LOCKED && mon_index[n] >= rx_format[n].frame_words()));
        case (mon_state[n])
          MON_BLANK: begin
            if (value == 20'hFFFFF) begin
              if (mon_first_edge[n] == 0)
                mon_first_edge[n] = tx_edges[n];
              mon_lead_reference[n] = 0.0;
              mon_state[n] = MON_START;
              mon_buffer[n].delete();
              mon_buffer[n].push_back(value);
              if (mon_deadline[n] > 0)
                check($realtime <= mon_deadline[n],
                      $sformatf("sdi_tx%0d: first frame starts %0.0f ns after its deadline", n,
                                $realtime - mon_deadline[n]));
            end else begin
              check(value == BLANK_WORD, $sformatf("sdi_tx%0d: word %h while blanking was expected", n, value));
            end
          end
          MON_START: begin
            mon_buffer[n].push_back(value);
            if (mon_buffer[n].size() == 8) begin
              int frame;
              int index;
              if (mon_find(n, frame, index) && index == 8) begin
                check(mon_expect_frame[n] < 0 || frame == mon_expect_frame[n],
                      $sformatf("sdi_tx%0d: first frame played is %0d, expected %0d", n, frame, mon_expect_frame[n]));
                mon_frame[n] = frame;
                mon_index[n] = 8;
                mon_state[n] = MON_LOCKED;
                mon_start_time[n] = $realtime;
              end else begin
                fail($sformatf("sdi_tx%0d: frame start followed by words of no whole frame", n));
                mon_state[n] = MON_SEARCH;
              end
              mon_buffer[n].delete();
            end
          end
          MON_LOCKED: begin
            expected_word_t e;
            int dgram;
            real due;
            e = rx_model[n].expected(mon_frame[n], mon_index[n]);
            if (((value ^ e.value) & e.mask) != 20'h0 && value == BLANK_WORD &&
                (mon_hold_ok[n] || mon_hold_delay[n] >= 0) && mon_slot_start(n, dgram, due) &&
                !(mon_truncate_ok[n] && due <= media_now())) begin
              mon_hold_ahead[n] = due - media_now();
              check(mon_hold_ahead[n] > 0.0,
                    $sformatf("sdi_tx%0d frame %0d datagram %0d waits, blanking, %0.1f ticks after its time",
                              n, mon_frame[n], dgram, -mon_hold_ahead[n]));
              check(mon_lead_reference[n] == 0.0 || mon_hold_ahead[n] > -mon_lead_reference[n],
                    $sformatf("sdi_tx%0d frame %0d datagram %0d waits, blanking, %0.1f ticks ahead of its time, the last datagram played %0.1f ahead",
                              n, mon_frame[n], dgram, mon_hold_ahead[n], -mon_lead_reference[n]));
              if (mon_hold_delay[n] >= 0) begin
                playout_delay[n] = mon_hold_delay[n];
                mon_hold_delay[n] = -1;
              end
              mon_hold_dgram[n] = dgram;
              mon_hold_due[n] = due;
              mon_holds[n]++;
              mon_state[n] = MON_HOLD;
            end else if (((value ^ e.value) & e.mask) != 20'h0 && mon_truncate_ok[n] && value == BLANK_WORD) begin
              mon_state[n] = MON_BLANK;
              mon_expect_frame[n] = mon_truncate_expect[n];
              mon_truncate_ok[n] = 1'b0;
              mon_truncate_cycle[n] = cycle;
            end else if (((value ^ e.value) & e.mask) != 20'h0) begin
              fail($sformatf("sdi_tx%0d frame %0d word %0d: %h, expected %h (mask %h)",
                             n, mon_frame[n], mon_index[n], value, e.value, e.mask));
              mon_state[n] = MON_SEARCH;
              mon_strict[n] = 1'b0;
              mon_buffer[n].delete();
            end else begin
              mon_accept(n);
            end
          end
          // The slot was loaded when media_time reached its time, behind a
          // FIFO of blanking, so its first word leaves within the lead.
          MON_HOLD: begin
            expected_word_t e;
            e = rx_model[n].expected(mon_frame[n], mon_index[n]);
            if (value != BLANK_WORD) begin
              if (((value ^ e.value) & e.mask) != 20'h0) begin
                fail($sformatf("sdi_tx%0d frame %0d word %0d: %h after waiting, expected %h (mask %h)",
                               n, mon_frame[n], mon_index[n], value, e.value, e.mask));
                mon_state[n] = MON_SEARCH;
                mon_strict[n] = 1'b0;
                mon_buffer[n].delete();
              end else begin
                mon_hold_start[n] = media_now() - mon_hold_due[n];
                if (mon_holds[n] == 1 || mon_hold_start[n] < mon_hold_start_min[n])
                  mon_hold_start_min[n] = mon_hold_start[n];
                if (mon_holds[n] == 1 || mon_hold_start[n] > mon_hold_start_max[n])
                  mon_hold_start_max[n] = mon_hold_start[n];
                check(mon_hold_start[n] >= 0.0 && mon_hold_start[n] <= MON_LEAD,
                      $sformatf("sdi_tx%0d frame %0d datagram %0d starts %0.1f ticks off its time after waiting",
                                n, mon_frame[n], mon_hold_dgram[n], mon_hold_start[n]));
                mon_state[n] = MON_LOCKED;
                mon_accept(n);
              end
            end
          end
          MON_SEARCH: begin
            if (mon_strict[n])
              mon_history[n].push_back(value);
            if (mon_informative(value))
              mon_buffer[n].push_back(value);
            else
              mon_buffer[n].delete();
            if (mon_buffer[n].size() == 4) begin
              int frame;
              int index;
              if (mon_find(n, frame, index)) begin
                mon_frame[n] = frame;
                mon_index[n] = index;
                if (mon_strict[n]) begin
                  mon_check_rejoin(n, frame, index);
                  mon_check_rejoin_slot(n, frame, index);
                end
                mon_strict[n] = 1'b0;
                if (mon_index[n] == rx_model[n].frame_length) begin
                  mon_index[n] = 0;
                  mon_frame[n]++;
                end
                mon_state[n] = MON_LOCKED;
              end
              mon_buffer[n].delete();
            end
          end
          default: ;
        endcase
      end
    end
  end

  // FREQUENCY WORDS
  bit      freq_loop [4] = '{default: 0};          // tx_wclk follows the frequency word
  real     freq_gain [4] = '{default: 0.0};          // scale of the loop for the scaled-offset runs
  int      freq_count [4] = '{default: 0};
  int      freq_last [4] = '{default: 0};
  int      freq_min [4] = '{default: 0};
  int      freq_max [4] = '{default: 0};
  longint  freq_last_cycle [4] = '{default: 0};
  logic [23:0] freq_held [4] = '{default: 0};

  // played datagrams are apart by the words of the shortest one, the marker
  // datagram; a fifth of it is allowed for the FIFO and the filter pipeline
  function automatic longint freq_spacing(int n);
    int dpf;
    real words;
    dpf = rx_format[n].datagrams_per_frame();
    words = real'(rx_format[n].frame_words()) - real'(longint'(dpf - 1) * PAYLOAD_BITS / 20);
    if (words > real'(PAYLOAD_BITS) / 20.0)
      words = real'(PAYLOAD_BITS) / 20.0;
    return longint'(0.8 * words * tx_period[n] / core_period);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_freq_monitor
    always @(posedge core_clk) begin
      if (!rst_core_n) begin
        if (core_reset_held)
          check(!freq_valid[n] && freq_word[n] == 24'h0, $sformatf("freq%0d active in core reset", n));
        freq_held[n] = 24'h0;
      end else begin
        if (freq_valid[n]) begin
          int value;
          value = int'(signed'(freq_word[n]));
          check(value >= -FREQ_LIMIT && value <= FREQ_LIMIT,
                $sformatf("freq%0d_word %0d beyond 100 ppm", n, value));
          check(freq_count[n] == 0 || cycle - freq_last_cycle[n] >= freq_spacing(n),
                $sformatf("freq%0d_valid again after %0d cycles", n, cycle - freq_last_cycle[n]));
          if (freq_count[n] == 0) begin
            freq_min[n] = value;
            freq_max[n] = value;
          end
          if (value < freq_min[n])
            freq_min[n] = value;
          if (value > freq_max[n])
            freq_max[n] = value;
          freq_count[n]++;
          freq_last[n] = value;
          freq_last_cycle[n] = cycle;
          if (freq_loop[n])
            tx_period[n] = tx_nominal[n] / (1.0 + freq_gain[n] * real'(value) / 4294967296.0);
          if ((chan_ctrl[n] & CTRL_DPLL) == 0)
            check(value == 0, $sformatf("freq%0d_word %0d with the DPLL disabled", n, value));
          if (dpll_check[n]) begin
            longint difference;
            longint divisor;
            difference = longint'(value) - dpll_acc[n];
            divisor = (64'd1 << dpll_kp[n]) + (64'd1 << dpll_ki[n]);
            check(difference % divisor == 0 && value > -FREQ_LIMIT && value < FREQ_LIMIT,
                  $sformatf("freq%0d_word %0d after integrator %0d breaks the filter", n, value, dpll_acc[n]));
            dpll_acc[n] = dpll_acc[n] + ((difference / divisor) << dpll_ki[n]);
            dpll_half[n].push_back(int'(difference / divisor));
            dpll_error[n] = int'(difference / divisor);
            dpll_time[n].push_back($realtime);
          end
        end else begin
          check(freq_word[n] == freq_held[n], $sformatf("freq%0d_word changed without freq%0d_valid", n, n));
        end
        freq_held[n] = freq_word[n];
      end
    end
  end
