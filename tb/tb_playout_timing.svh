  // PLAYOUT TIMING
  // A slot that FIFO space brings up may start up to the playout lead before
  // it falls due. A slot that starts when it falls due has its first word at
  // the FIFO within 48 core cycles (a silent release ahead of it, the due
  // check, the bank phase and the read), and the word then waits behind at
  // most the lead. A datagram's first word must therefore leave sdi_tx
  // between 8 ticks early and 19.3 ticks late, against a period of 200.
  localparam real PLAYOUT_LEAD = 8.0;      // ticks, the unpacker's 4 words and the FIFO's 16
  localparam int  START_CYCLES = 48;

  bit          timing_on [4] = '{default: 0};
  int          timing_seen [4] = '{default: 0};
  int          timing_count = 0;
  real         timing_min = 0.0;
  real         timing_max = 0.0;

  // the word before the first frame start after a tx reset
  bit          join_check [4] = '{default: 0};
  int          join_frame [4] = '{default: 0};
  logic [19:0] join_previous [4] = '{default: 0};

  // the source leaves out frame source_gap in time and stops after frame source_last
  int          source_gap [4] = '{-1, -1, -1, -1};
  int          source_last [4] = '{-1, -1, -1, -1};

  // the source's raster moves on by source_pause ticks ahead of datagram 1 of each frame
  real         source_pause [4] = '{default: 0.0};
  int          source_paused [4] = '{-1, -1, -1, -1};   // the last frame paused

  function automatic real timing_late();
    return PLAYOUT_LEAD + real'(START_CYCLES) * media_ticks_per_cycle;
  endfunction

  function automatic bit timing_inside(real latency);
    return latency >= -PLAYOUT_LEAD && latency <= timing_late();
  endfunction

  function automatic void timing_check(int n, int frame, int dgram, real latency, string what);
    if (timing_count == 0 || latency < timing_min)
      timing_min = latency;
    if (timing_count == 0 || latency > timing_max)
      timing_max = latency;
    timing_count++;
    check(timing_inside(latency),
          $sformatf("sdi_tx%0d frame %0d datagram %0d played %0.1f ticks from its due time%s, window %0.1f to %0.1f",
                    n, frame, dgram, latency, what, -PLAYOUT_LEAD, timing_late()));
  endfunction

  // a datagram already sent, as a bench time
  function automatic realtime due_time(int n, int frame, int dgram);
    real target;
    target = real'(rx_ts_of[n][frame * 256 + dgram]) + real'(playout_delay[n]);
    return $realtime + (target - media_now()) / media_ticks_per_cycle * core_period;
  endfunction

  // a datagram not yet sent, from the source's raster
  function automatic realtime due_estimate(int n, int frame, int dgram);
    longint position;
    position = longint'(frame - rx_frame0[n]) * rx_format[n].frame_words() + longint'(dgram) * PAYLOAD_BITS / 20;
    return rx_t0[n] + real'(position) * rx_word_period[n] + ticks_to_ns(real'(playout_delay[n]));
  endfunction

  task automatic wait_until(realtime when);
    if ($realtime < when)
      #(when - $realtime);
  endtask

  // the datagram that holds the word before the monitor's position
  function automatic int current_datagram(int n, output int frame, output int index);
    int dgram;
    frame = mon_frame[n];
    index = mon_index[n] - 1;
    if (index < 0) begin
      frame--;
      index = rx_model[n].frame_length - 1;
    end
    dgram = 0;
    for (int d = 1; d < rx_format[n].datagrams_per_frame(); d++)
      if (rx_first_word(d) <= index)
        dgram = d;
    return dgram;
  endfunction

  // Once the monitor has locked, every word from the first word of the
  // datagram it stands in up to its position came without a gap (the rejoin
  // check fails otherwise), so that first word left a known number of
  // tx_wclk periods ago.
  function automatic void check_lock_time(int n, string what);
    int frame;
    int index;
    int dgram;
    real latency;
    dgram = current_datagram(n, frame, index);
    if (!rx_ts_of[n].exists(frame * 256 + dgram) || rx_model[n].is_lost(frame, dgram)) begin
      fail($sformatf("sdi_tx%0d: playout %s found in frame %0d datagram %0d, which was not sent", n, what, frame, dgram));
      return;
    end
    latency = media_at($realtime - real'(index - rx_first_word(dgram)) * tx_period[n]) -
              real'(rx_ts_of[n][frame * 256 + dgram]) - real'(playout_delay[n]);
    timing_check(n, frame, dgram, latency, {" ", what});
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_playout_timing
    // every datagram start that the monitor times
    always @(negedge tx_wclk[n]) begin
      if (timing_on[n] && mon_latency_count[n] != timing_seen[n]) begin
        int frame;
        int index;
        int dgram;
        dgram = current_datagram(n, frame, index);
        timing_check(n, frame, dgram, mon_latency_last[n], "");
      end
      timing_seen[n] = mon_latency_count[n];
    end

    always @(posedge tx_wclk[n]) begin
      if (join_check[n] && rst_tx_n[n] && sdi_tx_data[n] == 20'hFFFFF) begin
        check(mon_matches(n, join_frame[n], rx_model[n].frame_length - 1, join_previous[n]),
              $sformatf("sdi_tx%0d: %h before the first frame start after a tx reset, expected the last word of frame %0d",
                        n, join_previous[n], join_frame[n]));
        join_check[n] = 1'b0;
      end
      join_previous[n] = sdi_tx_data[n];
    end

    always @(posedge core_clk) begin
      if (source_gap[n] >= 0 && rx_frame[n] == source_gap[n] - 1 && rx_dgram[n] > 0)
        rx_stop_at_frame_end[n] = 1'b1;
      if (source_gap[n] >= 0 && rx_frame[n] == source_gap[n] && !rx_on[n]) begin
        rx_frame[n] = source_gap[n] + 1;
        rx_on[n] = 1'b1;
        source_gap[n] = -1;
      end
      if (source_gap[n] < 0 && source_last[n] >= 0 && rx_frame[n] == source_last[n] && rx_dgram[n] > 0) begin
        rx_stop_at_frame_end[n] = 1'b1;
        source_last[n] = -1;
      end

      // The source has already timed datagram 1 by the old raster, so that
      // datagram leaves early by the pause and only its timestamp moves.
      if (source_pause[n] > 0.0 && rx_on[n] && rx_dgram[n] == 1 && rx_frame[n] != source_paused[n]) begin
        rx_t0[n] = rx_t0[n] + ticks_to_ns(source_pause[n]);
        source_paused[n] = rx_frame[n];
      end
    end

    // a phase error inside the window keeps the output well clear of the clamp
    always @(posedge core_clk) begin
      if (timing_on[n] && freq_valid[n])
        check(int'(signed'(freq_word[n])) > -FREQ_LIMIT && int'(signed'(freq_word[n])) < FREQ_LIMIT,
              $sformatf("freq%0d_word %0d at the clamp during the playout timing cases", n, int'(signed'(freq_word[n]))));
    end
  end

  // rx_enable low and high clears the table and ends any playout; the FIFO's
  // last words have left before the monitor looks again
  task automatic reception_restart(int n);
    mon_state[n] = MON_OFF;
    reg_write(n + 1, CH_CTRL, chan_ctrl[n] & ~CTRL_RX);
    reg_write(n + 1, CH_CTRL, chan_ctrl[n]);
    wait_ns(1000.0);
  endtask

  // Frames of two 552-word lines: two whole datagrams and a marker datagram
  // that completes the frame's last four words. Copies arrive three datagram
  // periods ahead on A and two and a half on B, and the DPLL is on. The cases
  // run in this order so that each starts with playout on time, because a tx
  // reset shorter than the discarding of a cut slot carries a delay over.
  task automatic run_playout_timing(int n);
    int first;
    logic [15:0] seq;
    rx_plan_t plan;
    logic [31:0] acquisitions;
    logic [31:0] fill_start;
    logic [31:0] fill_before;
    logic [31:0] fill_after;
    logic [31:0] outside_before;
    logic [31:0] value;
    int seen;
    real period;

    // SETUP
    first = 100;
    seq = 16'h2000;
    mon_state[n] = MON_OFF;
    chan_ctrl[n] = CTRL_RX | CTRL_DPLL;
    reg_write(n + 1, CH_CTRL, CTRL_DPLL);
    reg_read(n + 1, CH_ACQUISITIONS, acquisitions);
    rx_format[n] = new(552, 2, 40);
    rx_model[n] = new(rx_format[n], rx_seed[n]);
    playout_delay[n] = 810;
    rx_delay_a[n] = 40;
    rx_delay_b[n] = 40 + 426;
    period = datagram_ns(n);
    reg_write(n + 1, CH_FRAME_WORDS, rx_format[n].frame_words());
    reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
    plan = '0;
    plan.lose_a = 1'b1;
    plan.lose_b = 1'b1;
    rx_plan[n][seq_key(seq + 16'd5)] = plan;
    rx_plan[n][seq_key(seq + 16'd101)] = plan;
    source_gap[n] = first + 3;
    source_last[n] = first + 4;
    reception_restart(n);

    // ACQUISITION AT A MARKER DATAGRAM
    start_source_at(n, first, 2, seq);
    timing_seen[n] = mon_latency_count[n];
    timing_on[n] = 1'b1;
    seen = mon_latency_count[n];
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after an acquisition");
    reg_read(n + 1, CH_PLAYOUT_FILL, fill_start);

    // TX RESET BEFORE A SHORT SLOT
    // From the middle of datagram 1 of frame first + 1 until 0.3 to 0.7 us
    // before its marker slot falls due. Playout rejoins at the marker slot,
    // whose last word must be followed at once by the next frame's first.
    wait_rx_position(n, first + 1, 2);
    wait_until(due_time(n, first + 1, 1) + 0.5 * period);
    check(mon_latency_count[n] > seen, $sformatf("sdi_tx%0d: no datagram timed after the acquisition", n));
    rst_tx_n[n] = 1'b0;
    wait_until(due_time(n, first + 1, 2) - real'(random.range(300, 700)));
    rst_tx_n[n] = 1'b1;
    join_frame[n] = first + 1;
    join_check[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after a tx reset before a marker slot");
    wait (!join_check[n]);

    // TX RESET OVER A MISSING SLOT
    // Low from 0.3 period after datagram 0 of frame first + 2 falls due until
    // half a period after the lost datagram 1 does. The lost slot goes
    // silently and the marker slot must play when it falls due.
    wait_rx_position(n, first + 2, 2);
    wait_until(due_time(n, first + 2, 0) + 0.3 * period);
    rst_tx_n[n] = 1'b0;
    wait_until(due_time(n, first + 2, 1) + 0.5 * period);
    rst_tx_n[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after a tx reset over a lost datagram");

    // TIME GAP WITHOUT A SEQUENCE GAP
    // Frame first + 4 follows frame first + 2 in sequence but a frame later
    // in time, as after a frame that the sender cut or left out. It must wait
    // for its due time with blanking, and nothing received may be lost. A
    // monitor that locked at the end of the marker slot has passed the point
    // where its own resync would begin the blanking.
    if (mon_frame[n] == first + 3 && mon_index[n] == 0) begin
      mon_state[n] = MON_BLANK;
      mon_expect_frame[n] = first + 4;
    end else begin
      mon_resync_frame[n] = first + 3;
      mon_resync_dgram[n] = 0;
      mon_resync_expect[n] = first + 4;
    end
    mon_deadline[n] = due_estimate(n, first + 4, 0) + ticks_to_ns(timing_late() + 1.0);
    reg_read(n + 1, CH_PLAYOUT_FILL, fill_before);
    reg_read(n + 1, CH_RX_OUT_OF_WINDOW, outside_before);
    check(fill_before - fill_start == 1,
          $sformatf("PLAYOUT_FILL rose by %0d over tx resets with one datagram lost", fill_before - fill_start));
    wait (mon_state[n] == MON_LOCKED && mon_frame[n] == first + 4);
    check_lock_time(n, "after a time gap");
    mon_deadline[n] = 0;
    mon_resync_frame[n] = first + 5;
    mon_resync_dgram[n] = 0;
    mon_resync_expect[n] = -1;
    seen = mon_latency_count[n];
    wait (mon_latency_count[n] > seen);
    reg_read(n + 1, CH_PLAYOUT_FILL, fill_after);
    check(fill_after == fill_before, $sformatf("PLAYOUT_FILL rose by %0d across a time gap", fill_after - fill_before));
    reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, outside_before, '1, "RX_OUT_OF_WINDOW across a time gap");

    // ACQUISITION AHEAD OF A MISSING SLOT
    // Once the source has stopped, a new source acquires with the marker
    // datagram of frame first + 100, datagram 0 of the next frame is lost,
    // and datagram 1 must play when it falls due. Its first word carries
    // blanking bits, so the monitor finds the stream after blanking and
    // checks the rejoin strictly.
    wait (!rx_on[n] && rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
    reception_restart(n);
    rx_begin_at(n, first + 100, 2, seq + 16'd100, 0.0);
    expect_acquisitions[n]++;
    mon_buffer[n].delete();
    mon_history[n].delete();
    mon_resync_frame[n] = -1;
    mon_strict[n] = 1'b1;
    mon_state[n] = MON_SEARCH;
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after an acquisition ahead of a lost datagram");
    timing_on[n] = 1'b0;
    rx_on[n] = 1'b0;
    mon_state[n] = MON_OFF;
    reg_read(n + 1, CH_PLAYOUT_FILL, value);
    check(value - fill_after == 1, $sformatf("PLAYOUT_FILL rose by %0d over an acquisition with one datagram lost", value - fill_after));
    reg_expect(n + 1, CH_ACQUISITIONS, acquisitions + 2, '1, "ACQUISITIONS after the playout timing cases");
    $display("playout timing: %0d datagram starts timed, %0.1f to %0.1f ticks from the due time, window %0.1f to %0.1f",
             timing_count, timing_min, timing_max, -PLAYOUT_LEAD, timing_late());
  endtask

  // TX RESETS AHEAD OF A SLOT
  // A tx reset cuts only the slot being played. Frame first + 3 follows
  // frame first + 1 a frame later in time, so its first slot is read after
  // the marker slot and waits with blanking. A tx reset held in that wait
  // must leave it to play whole when it falls due. Datagram 0 of frame
  // first + 4 is lost on both paths, and a tx reset in its fill must leave
  // datagram 1, whose read starts behind the fill, to play when it falls due.
  task automatic run_playout_rejoin(int n);
    int first;
    logic [15:0] seq;
    rx_plan_t plan;
    logic [31:0] acquisitions;
    logic [31:0] fill_before;
    logic [31:0] value;
    int frame;
    int index;
    int dgram;
    int seen;
    real period;

    // SETUP
    first = 300;
    seq = 16'h3000;
    period = datagram_ns(n);

    // The stopped source's process sleeps until its next datagram's time, up
    // to a period, and would send the new source's first datagram early.
    wait (!rx_active[0] && !rx_active[1] && rx_queue_a.size() == 0 && rx_queue_b.size() == 0);
    wait_ns(period);

    plan = '0;
    plan.lose_a = 1'b1;
    plan.lose_b = 1'b1;
    rx_plan[n][seq_key(seq + 16'd7)] = plan;    // frame first + 4 datagram 0, past the time gap
    source_gap[n] = first + 2;
    reg_read(n + 1, CH_ACQUISITIONS, acquisitions);
    reception_restart(n);

    // ACQUISITION
    start_source_at(n, first, 2, seq);
    timing_on[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after an acquisition");
    mon_deadline[n] = 0;
    mon_resync_frame[n] = first + 2;
    mon_resync_dgram[n] = 0;
    mon_resync_expect[n] = first + 3;

    // TX RESET WHILE A SLOT WAITS
    // Low from 0.4 period after the marker slot of frame first + 1 falls due
    // until 1.2 periods before the waiting slot does.
    wait (mon_state[n] == MON_BLANK);
    wait_rx_position(n, first + 3, 1);
    wait_until(due_time(n, first + 1, 2) + 0.4 * period);
    check(mon_state[n] == MON_BLANK,
          $sformatf("sdi_tx%0d: monitor state %0d at the tx reset, no slot waited for its time", n, mon_state[n]));
    rst_tx_n[n] = 1'b0;
    wait_until(due_time(n, first + 3, 0) - 1.2 * period);
    rst_tx_n[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    dgram = current_datagram(n, frame, index);
    check(frame == first + 3 && dgram == 0,
          $sformatf("sdi_tx%0d: playout rejoined at frame %0d datagram %0d after a tx reset while frame %0d datagram 0 waited for its time",
                    n, frame, dgram, first + 3));
    check_lock_time(n, "after a tx reset while a slot waited");
    reg_read(n + 1, CH_PLAYOUT_FILL, fill_before);

    // TX RESET DURING A FILL
    // Low from 0.2 to 0.45 period after the lost datagram falls due, so
    // datagram 1 falls due 0.55 period after the tx side is back.
    wait_rx_position(n, first + 4, 2);
    wait_until(due_time(n, first + 4, 0) + 0.2 * period);
    check(mon_state[n] == MON_LOCKED && mon_frame[n] == first + 4 && mon_index[n] < rx_first_word(1) &&
          rx_model[n].is_lost(first + 4, 0),
          $sformatf("sdi_tx%0d: monitor state %0d at frame %0d word %0d at the tx reset, no fill played",
                    n, mon_state[n], mon_frame[n], mon_index[n]));
    rst_tx_n[n] = 1'b0;
    wait_until(due_time(n, first + 4, 0) + 0.45 * period);
    rst_tx_n[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    dgram = current_datagram(n, frame, index);
    check(frame == first + 4 && dgram == 1,
          $sformatf("sdi_tx%0d: playout rejoined at frame %0d datagram %0d after a tx reset during the fill of frame %0d datagram 0, expected datagram 1",
                    n, frame, dgram, first + 4));
    check_lock_time(n, "after a tx reset during a fill");

    // NEXT FRAME START
    seen = mon_latency_count[n];
    wait (mon_latency_count[n] >= seen + 2);
    reg_read(n + 1, CH_PLAYOUT_FILL, value);
    check(value - fill_before == 1, $sformatf("PLAYOUT_FILL rose by %0d over a tx reset during a fill", value - fill_before));
    timing_on[n] = 1'b0;
    rx_on[n] = 1'b0;
    mon_state[n] = MON_OFF;
    reg_expect(n + 1, CH_ACQUISITIONS, acquisitions + 1, '1, "ACQUISITIONS after the tx resets ahead of a slot");
    $display("playout rejoin: %0d datagram starts timed in all, %0.1f to %0.1f ticks from the due time",
             timing_count, timing_min, timing_max);
  endtask

  // TX RESETS AROUND A SENDER'S PAUSE
  // A fresh source of the same frames pauses 60 ticks ahead of datagram 1 of
  // every frame, so that datagram falls due well after datagram 0 has been
  // played and waits with blanking. Frame first + 3 also follows frame
  // first + 1 a frame later in time, as in the cases above.
  task automatic run_playout_rejoin_pause(int n);
    int first;
    int final_frame;
    logic [15:0] seq;
    logic [31:0] acquisitions;
    logic [31:0] fill_before;
    logic [31:0] value;
    int words_left [] = '{8, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 40};
    int slot_end;
    int frame;
    int index;
    int dgram;
    real period;

    // SETUP
    first = 400;
    seq = 16'h4000;
    period = datagram_ns(n);
    slot_end = int'(longint'(PAYLOAD_BITS) / 20);
    wait (!rx_active[0] && !rx_active[1] && rx_queue_a.size() == 0 && rx_queue_b.size() == 0);
    wait_ns(period);
    source_gap[n] = first + 2;
    source_pause[n] = 60.0;
    mon_hold_ok[n] = 1'b1;
    reg_read(n + 1, CH_ACQUISITIONS, acquisitions);
    reception_restart(n);

    // ACQUISITION
    start_source_at(n, first, 2, seq);
    timing_on[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    check_lock_time(n, "after an acquisition ahead of pauses");
    reg_read(n + 1, CH_PLAYOUT_FILL, fill_before);
    mon_deadline[n] = 0;
    mon_resync_frame[n] = first + 2;
    mon_resync_dgram[n] = 0;
    mon_resync_expect[n] = first + 3;

    // TX RESET PAST A WAITING SLOT'S TIME
    // Low from 0.4 period after the marker slot of frame first + 1 falls due
    // until 0.3 period after the waiting slot does. The waiting slot is
    // released silently while the tx side is still down, and playout must
    // rejoin at datagram 1, which falls due over 0.7 period after it is back.
    wait (mon_state[n] == MON_BLANK);
    wait_rx_position(n, first + 3, 2);
    wait_until(due_time(n, first + 1, 2) + 0.4 * period);
    check(mon_state[n] == MON_BLANK && due_time(n, first + 3, 0) > $realtime + 0.2 * period,
          $sformatf("sdi_tx%0d: monitor state %0d at the tx reset, no slot waited for its time", n, mon_state[n]));
    rst_tx_n[n] = 1'b0;
    wait_until(due_time(n, first + 3, 0) + 0.3 * period);
    rst_tx_n[n] = 1'b1;
    wait (mon_state[n] == MON_LOCKED);
    dgram = current_datagram(n, frame, index);
    check(frame == first + 3 && dgram == 1,
          $sformatf("sdi_tx%0d: playout rejoined at frame %0d datagram %0d after a tx reset past the time of frame %0d datagram 0, expected datagram 1",
                    n, frame, dgram, first + 3));
    check_lock_time(n, "after a tx reset past a waiting slot's time");

    // TX RESETS AT THE LAST WORDS OF A SLOT
    // One reset at its minimum length in each frame from first + 4 on, while
    // the last 8 to 40 words of datagram 0 leave sdi_tx. Going back from the
    // end, the reset finds the read of datagram 1 waiting in a full queue,
    // under way with a word in flight (about 15 to 27 words), not begun yet,
    // and datagram 0 still being read. Datagram 1 falls due well after the
    // tx side is back and must be played whole from its time.
    foreach (words_left[k]) begin
      int target;
      target = first + 4 + k;
      while (!(mon_state[n] == MON_LOCKED && mon_frame[n] == target && mon_index[n] >= slot_end - words_left[k]))
        @(posedge tx_wclk[n]);
      check(mon_index[n] == slot_end - words_left[k],
            $sformatf("sdi_tx%0d frame %0d: word %0d at the tx reset, expected word %0d", n, target, mon_index[n],
                      slot_end - words_left[k]));
      wait_ns(real'(random.range(0, 13000)) / 1000.0);
      check(due_time(n, target, 1) > $realtime + 41.0 + 0.1 * period,
            $sformatf("sdi_tx%0d frame %0d: datagram 1 falls due %0.0f ns after the tx reset", n, target,
                      due_time(n, target, 1) - $realtime));
      pulse_reset("tx", n, 41.0);
      wait (mon_state[n] == MON_SEARCH);
      wait (mon_state[n] == MON_LOCKED);
      dgram = current_datagram(n, frame, index);
      check(frame == target && dgram == 1,
            $sformatf("sdi_tx%0d frame %0d: tx reset %0d words before datagram 1, playout rejoined at frame %0d datagram %0d, expected datagram 1",
                      n, target, words_left[k], frame, dgram));
      check_lock_time(n, "after a tx reset at the last words of a slot");
    end

    // NEXT FRAME
    final_frame = first + 4 + words_left.size();
    wait (mon_state[n] == MON_LOCKED && mon_frame[n] == final_frame);
    reg_read(n + 1, CH_PLAYOUT_FILL, value);
    check(value == fill_before, $sformatf("PLAYOUT_FILL rose by %0d over tx resets around pauses", value - fill_before));
    timing_on[n] = 1'b0;
    rx_on[n] = 1'b0;
    mon_state[n] = MON_OFF;
    source_pause[n] = 0.0;
    mon_hold_ok[n] = 1'b0;
    reg_expect(n + 1, CH_ACQUISITIONS, acquisitions + 1, '1, "ACQUISITIONS after the tx resets around pauses");
    $display("playout rejoin after pauses: %0d tx resets, %0d datagram starts timed in all, %0.1f to %0.1f ticks from the due time",
             words_left.size() + 1, timing_count, timing_min, timing_max);
  endtask
