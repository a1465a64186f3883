  bit bench_ready = 1'b0;

  // RUNS
  // Each run has its own process, so Verilator builds each one as a coroutine
  // of its own; one case statement inlined every run into one function.
  initial begin
    bench_init();
    bench_ready = 1'b1;
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "tx_stall") begin
      run_tx_stall();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rx_copies") begin
      run_rx_copies();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rx_loss") begin
      run_rx_loss();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "dpll") begin
      run_dpll();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "deskew") begin
      run_deskew();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rx_overflow") begin
      run_rx_overflow();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rx_cut_ends") begin
      run_rx_cut_ends();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (!(test_name inside {"workload", "framing", "tx_stall", "rx_copies", "rx_loss", "dpll", "deskew", "registers", "resets", "reset_sweep",
                            "rx_overflow", "rx_cut_ends"}))
      fail($sformatf("unknown test %s", test_name));
  end

  // COMMON STEPS
  // a sequence number as a key, taken modulo 65,536
  function automatic int seq_key(logic [15:0] seq);
    return int'(seq);
  endfunction

  function automatic real ticks_to_ns(real ticks);
    return ticks * core_period / media_ticks_per_cycle;
  endfunction

  function automatic real datagram_ns(int n);
    return real'(PAYLOAD_BITS) / 20.0 * rx_word_period[n];
  endfunction

  task automatic bring_up(bit [3:0] tx_mask, bit [3:0] rx_mask, int extra_ctrl);
    power_on();
    for (int n = 0; n < 4; n++)
      tx_fresh[n] = 1'b1;
    for (int n = 0; n < 4; n++)
      if (rx_mask[n])
        configure_match(n);
    for (int n = 0; n < 4; n++)
      if (tx_mask[n] || rx_mask[n])
        configure_channel(n, (tx_mask[n] ? CTRL_TX : 0) | (rx_mask[n] ? CTRL_RX : 0) | extra_ctrl);
    check_media_time();
  endtask

  task automatic start_link(int n, int frame);
    link_begin(n, frame, $realtime + real'(random.range(0, 400)));
    tx_watch(n);
  endtask

  // the first frame played is the one after the first marker datagram played
  task automatic start_source(int n, int frame, logic [15:0] seq);
    rx_begin(n, frame, seq, 0.0);
    expect_acquisitions[n]++;
    mon_latency_on[n] = 1'b1;
    mon_restart(n, MON_BLANK, frame + 1,
                rx_time_of(n, frame + 1, 0) + ticks_to_ns(real'(playout_delay[n])) + datagram_ns(n) + 3000.0);
  endtask

  task automatic start_source_at(int n, int frame, int dgram, logic [15:0] seq);
    rx_begin_at(n, frame, dgram, seq, 0.0);
    expect_acquisitions[n]++;
    mon_latency_on[n] = 1'b1;
    mon_restart(n, MON_BLANK, frame + 1,
                rx_time_of(n, frame + 1, 0) + ticks_to_ns(real'(playout_delay[n])) + datagram_ns(n) + 3000.0);
  endtask

  task automatic start_streams(bit [3:0] tx_mask, bit [3:0] rx_mask, int first_frame);
    for (int n = 0; n < 4; n++) begin
      if (tx_mask[n])
        start_link(n, first_frame);
      if (rx_mask[n])
        start_source(n, first_frame, 16'(random.next()));
    end
  endtask

  // Playout fills every slot after the last one sent for as long as the run
  // goes on, so PLAYOUT_FILL is read before the sources stop. Each source
  // ends with a whole frame, and its output is then blanking only.
  task automatic stop_streams(bit [3:0] tx_mask, bit [3:0] rx_mask);
    for (int n = 0; n < 4; n++)
      if (rx_mask[n] && fill_check[n])
        reg_expect(n + 1, CH_PLAYOUT_FILL, expect_fill[n], '1, $sformatf("PLAYOUT_FILL %0d", n));
    for (int n = 0; n < 4; n++)
      if (rx_mask[n])
        rx_stop_at_frame_end[n] = 1'b1;
    for (int n = 0; n < 4; n++)
      if (rx_mask[n]) begin
        wait (!rx_on[n]);
        mon_resync_frame[n] = rx_frame[n];
        mon_resync_dgram[n] = 0;
        mon_resync_expect[n] = -1;
      end
    links_stop_at_frame_end(tx_mask);
    wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
    wait_ns(12000.0);
  endtask

  task automatic wait_played_frames(int n, int frames);
    int target;
    target = mon_frames[n] + frames;
    while (mon_frames[n] < target)
      @(posedge tx_wclk[n]);
  endtask

  task automatic wait_tx_datagrams(int n, int count);
    int target;
    target = tx_seen[n] + count;
    while (tx_seen[n] < target)
      @(posedge core_clk);
  endtask

  // every channel of the mask has sent count more datagrams
  task automatic wait_all_tx(bit [3:0] mask, int count);
    int target [4];
    for (int n = 0; n < 4; n++)
      target[n] = tx_seen[n] + count;
    for (int n = 0; n < 4; n++)
      while (mask[n] && tx_seen[n] < target[n])
        @(posedge core_clk);
  endtask

  task automatic wait_rx_position(int n, int frame, int dgram);
    while (!(rx_frame[n] > frame || (rx_frame[n] == frame && rx_dgram[n] >= dgram)))
      @(posedge core_clk);
  endtask

  // both copies' headers reached the slot table
  function automatic int both_headers(int n, logic [15:0] first, logic [15:0] last);
    int count;
    rx_plan_t plan;
    count = 0;
    for (logic [16:0] seq = {1'b0, first}; seq != {1'b0, last} + 17'd1; seq++) begin
      plan = rx_plan[n].exists(int'(seq[15:0])) ? rx_plan[n][int'(seq[15:0])] : '0;
      if (!plan.lose_a && !plan.lose_b && rx_delay_a[n] >= 0 && rx_delay_b[n] >= 0)
        count++;
      if (seq[15:0] == last)
        break;
    end
    return count;
  endfunction

  // WORKLOAD
  // Four links at 74.25 MHz, every channel packing and playing, both RX paths
  // carrying a copy of every datagram, pkt_tx_ready high. The load is taken
  // over whole frames of link 0, so every channel sends the same number of
  // datagrams inside the window.
  task automatic run_workload();
    logic [31:0] value;
    int frame;
    watchdog_ns = 1.2e6;
    ring_period = 40.0;
    bring_up(4'hF, 4'hF, CTRL_DPLL);
    check_idle_underflow(0);
    start_streams(4'hF, 4'hF, 0);
    for (int n = 0; n < 4; n++) begin
      freq_loop[n] = 1'b1;
      tx_nominal[n] = 13.468;
    end

    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3]);
    clear_underflow_when_locked(4'hF);
    frame = link_frame[0] + 1;
    wait (link_frame[0] == frame);
    tx_window_words = 0;
    tx_window_cycles = 0;
    tx_window_on = 1'b1;
    wait (link_frame[0] == frame + 3);
    tx_window_on = 1'b0;
    $display("FIGURE tx_load_pct %0.2f", 100.0 * real'(tx_window_words) / real'(tx_window_cycles));
    check(100.0 * real'(tx_window_words) / real'(tx_window_cycles) >= 83.0, "TX load below 83 percent");

    for (int n = 0; n < 4; n++)
      check(mon_state[n] == MON_LOCKED && mon_frames[n] >= 2,
            $sformatf("sdi_tx%0d has played %0d whole frames", n, mon_frames[n]));
    stop_streams(4'hF, 4'hF);
    for (int n = 0; n < 4; n++) begin
      check_played_words(n);
      report_high_water(n, value);
      expect_duplicates[n] = rx_generated[n];
      check_channel_counters(n, 1'b1, 1'b1);
      $display("channel %0d: %0d datagrams sent, %0d words played, latency %0.1f to %0.1f ticks",
               n, tx_seen[n], mon_checked[n], mon_latency_min[n], mon_latency_max[n]);
    end
    reg_expect(0, TOP_TX_GRANTS, tx_seen[0] + tx_seen[1] + tx_seen[2] + tx_seen[3], '1, "TX_GRANTS");
    reg_expect(0, TOP_DESKEW_STATUS, 32'hF, '1, "DESKEW_STATUS");
  endtask

  // FRAMING
  // The real format's layout in the model, then a small format with a long
  // zero tail through both directions of channel 0 at 74.176 MHz, and a
  // FRAME_WORDS longer than the frame on channel 1 for packing and on
  // channel 2 for playout, where each frame then ends with its marker
  // datagram and plays the zero words of its tail. Channel 3 packs frames
  // of 1,540 words, whose last word spills 16 bits into a 64-bit word of its own.
  task automatic run_framing();
    sdi_format real_format;
    logic [31:0] value;
    int datagrams;
    int tail;
    watchdog_ns = 1.0e6;

    real_format = new(2200, 1125, 276);
    frame_layout(real_format, datagrams, tail);
    $display("FIGURE frame_datagrams_1080i %0d", datagrams);
    check(datagrams == 4497 && tail == 2976,
          $sformatf("1080i59.94 frame packs into %0d datagrams with %0d zero bits", datagrams, tail));
    check(real_format.frame_words() == 2475000, "1080i59.94 frame length");
    check(payload_word(real_format, 5, 0, 0, 0) == 64'hFFFFF_00000_00000_B,
          $sformatf("1080i59.94 frame starts with %h", payload_word(real_format, 5, 0, 0, 0)));
    check(payload_word(real_format, 5, 0, 4496, 171) == 64'h0 && payload_word(real_format, 5, 0, 4496, 126) == 64'h0 &&
          (payload_word(real_format, 5, 0, 4496, 125) & 64'hFFFF_FFFF) == 64'h0 &&
          payload_word(real_format, 5, 0, 4496, 125) != 64'h0,
          "1080i59.94 marker datagram does not end in 2,976 zero bits");
    for (int i = 1; i < 6; i++) begin
      logic [63:0] head;
      logic [63:0] tail_bits;
      head = payload_word(real_format, 5, 0, i, 0) >> (44 + (8 * i) % 20);
      tail_bits = 64'(real_format.word(5, 0, (PAYLOAD_BITS * i) / 20)) & ((64'd1 << (20 - (8 * i) % 20)) - 1);
      check(head == tail_bits, $sformatf("datagram %0d does not start at bit offset %0d", i, (8 * i) % 20));
    end

    fs_running = 1'b0;
    tx_running = 4'b0101;
    link_format[0] = new(220, 8, 40);
    rx_format[0] = link_format[0];
    rx_model[0] = new(rx_format[0], rx_seed[0]);
    link_format[1] = link_format[0];
    link_format[3] = new(220, 7, 40);
    rx_period[0] = 13.4815;
    rx_source_period[0] = 13.4815;
    tx_period[0] = 13.4815;
    bring_up(4'b1011, 4'b0101, 0);
    reg_write(2, CH_FRAME_WORDS, link_format[1].frame_words() + 7);
    reg_write(3, CH_FRAME_WORDS, rx_format[2].frame_words() + 7);
    rx_model[2].set_frame_words(rx_format[2].frame_words() + 7);
    start_streams(4'b1011, 4'b0101, 0);
    boundary_frames_start(2);
    clear_underflow_when_locked(4'b0101);
    wait_played_frames(0, 4);
    wait_played_frames(2, 2);
    wait_tx_datagrams(0, 7);
    wait_tx_datagrams(3, 7);
    stop_streams(4'b1011, 4'b0101);
    expect_duplicates[0] = rx_generated[0];
    check_channel_counters(0, 1'b1, 1'b1);
    report_high_water(0, value);
    expect_duplicates[2] = rx_generated[2];
    check_channel_counters(2, 1'b0, 1'b1);
    check_channel_counters(3, 1'b1, 1'b0);
    expect_format_errors[1] = tx_frame[1] - tx_first_frame[1];
    check_channel_counters(1, 1'b1, 1'b0);
    boundary_frames_finish(2);
    $display("framing: %0d frames played, %0d datagrams packed, %0d frames of %0d words played on channel 2",
             mon_frames[0], tx_seen[0], mon_frames[2], rx_model[2].frame_length);
  endtask

  // TX STALLS
  // One live link, on which the header registers are written close to a
  // datagram, with pkt_tx_ready low for 10 us and toggling, then pairs of
  // live links, each with a stall after which grants alternate, then a long
  // stall with all four links live, which loses whole datagrams.
  task automatic run_tx_stall();
    logic [31:0] value;
    watchdog_ns = 1.0e6;
    ring_period = 2.0 * core_period;
    fs_running = 1'b0;
    tx_running = 4'h0;
    for (int n = 0; n < 4; n++)
      link_format[n] = new(250, 6, 40);
    bring_up(4'hF, 4'h0, 0);
    start_link(0, 0);
    wait_tx_datagrams(0, 6);
    check_header_instant(0, 0, 64);
    wait_ns(real'(random.range(0, 7000)));
    tx_ready_mode = READY_LOW;
    wait_ns(10000.0);
    tx_ready_mode = READY_HIGH;
    wait_tx_datagrams(0, 4);
    tx_ready_mode = READY_RANDOM;
    wait_core(3000);
    tx_ready_mode = READY_HIGH;
    wait_tx_datagrams(0, 3);
    report_high_water(0, value);
    check(tx_skipped[0] == 0, "a datagram was dropped with one live link");
    reg_expect(1, CH_TX_DROPPED, 0, '1, "TX_DROPPED 0");

    // pairs of packing channels 0 and 3, 1 and 3, 1 and 2, 0 and 2, all
    // four links running. A channel may hold a datagram that waits for the
    // other's when a stall begins, so the stall can cost it one.
    for (int n = 0; n < 4; n++)
      tx_allow_skip[n] = 1'b1;
    reg_write(2, CH_CTRL, 0);
    reg_write(3, CH_CTRL, 0);
    for (int n = 1; n < 4; n++)
      start_link(n, 0);
    stall_pair(4'b1001, 3);
    swap_packing(0, 1);
    stall_pair(4'b1010, 1);
    swap_packing(3, 2);
    stall_pair(4'b0110, 2);
    swap_packing(1, 0);
    stall_pair(4'b0101, 0);
    fork
      set_packing(1, 1'b1);
      set_packing(3, 1'b1);
    join
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3]);
    wait_ns(real'(random.range(0, 7000)));
    tx_ts_max_age = 1200.0 + 45000.0 / core_period * media_ticks_per_cycle;
    stall_round_robin(4'hF, 45000.0);
    wait_all_tx(4'hF, 8);
    stop_streams(4'hF, 4'h0);
    for (int n = 0; n < 4; n++) begin
      check(tx_skipped[n] > 0, $sformatf("channel %0d lost nothing in a 45 us stall", n));
      check_channel_counters(n, 1'b1, 1'b0);
      $display("channel %0d: %0d datagrams sent, %0d dropped", n, tx_seen[n], tx_skipped[n]);
    end
  endtask

  function automatic longint tx_end_position(int n, int frame, int dgram);
    if (dgram + 1 == link_format[n].datagrams_per_frame())
      return tx_position(n, frame + 1, 0);
    return tx_position(n, frame, dgram + 1);
  endfunction

  // HEADER READ INSTANT
  // RTP_SSRC and HBRMT_FMT are written a chosen number of cycles ahead of the
  // first word of channel n's next datagram, and that datagram shows whether
  // the write came in time. The framer reads every header register at one
  // instant, so one distance must divide the writes in time from those too
  // late for both registers. HBRMT_FMT finds that distance by bisection
  // between low and high, then RTP_SSRC is written 4 and 2 cycles either
  // side of it.
  task automatic check_header_instant(int n, int low, int high);
    int in_time;
    int too_late;
    int ssrc_offset [4] = '{-4, 4, -2, 2};
    in_time = high;
    too_late = low;
    wait_tx_datagrams(n, 1);
    for (int k = 0; k < 8; k++) begin
      bit ssrc;
      int distance;
      int frame;
      int dgram;
      longint words;
      longint request;
      logic [31:0] value;
      ssrc = (k >= 4);
      distance = (in_time + too_late) / 2 + (ssrc ? ssrc_offset[k - 4] : 0);

      // The next datagram completes this many link words after the last one.
      // The request enters the ring two ring cycles after it is queued.
      frame = tx_dgram[n] == 0 ? tx_frame[n] - 1 : tx_frame[n];
      dgram = tx_dgram[n] == 0 ? link_format[n].datagrams_per_frame() - 1 : tx_dgram[n] - 1;
      words = tx_end_position(n, tx_frame[n], tx_dgram[n]) - tx_end_position(n, frame, dgram);
      request = tx_header_cycle[n] + longint'(real'(words) * rx_period[n] / core_period) - distance -
                longint'(2.0 * ring_period / core_period);
      while (cycle < request)
        @(posedge core_clk);

      value = random.next();
      tx_config_next[n] = chan_cfg[n];
      if (ssrc)
        tx_config_next[n].ssrc = value;
      else
        tx_config_next[n].hbrmt_format = value;
      tx_config_pending[n] = 1'b1;
      ring_request_seen = 1'b0;
      reg_write(n + 1, ssrc ? CH_RTP_SSRC : CH_HBRMT_FMT, value);
      request = ring_request_cycle;
      wait_tx_datagrams(n, 1);
      distance = int'(tx_header_cycle[n] - request);
      $display("header instant: %s written %0d cycles ahead, %s", ssrc ? "RTP_SSRC" : "HBRMT_FMT",
               distance, tx_config_taken[n] ? "in time" : "too late");
      if (tx_config_taken[n] && distance < in_time)
        in_time = distance;
      if (!tx_config_taken[n] && distance > too_late)
        too_late = distance;

      // a write too late for one datagram applies to the next
      if (tx_config_pending[n]) begin
        wait_tx_datagrams(n, 1);
        check(!tx_config_pending[n], $sformatf("channel %0d: header register write never applied", n));
        tx_config_pending[n] = 1'b0;
      end
    end
    check(too_late > low && in_time < high && too_late < in_time,
          $sformatf("channel %0d: header registers written %0d cycles ahead of a datagram were too late, %0d in time",
                    n, too_late, in_time));
  endtask

  // a stall of 13 us once the newest link has sent its first datagram
  task automatic stall_pair(bit [3:0] live, int newest);
    wait_tx_datagrams(newest, 1);
    stall_round_robin(live, 13000.0);
  endtask

  // Every live channel completes a datagram in any 7.4 us, so after a stall
  // of at least that each holds one. The first datagram after the stall may
  // have been granted before it; from the second on, grants go round robin
  // among the live channels for a whole round.
  task automatic stall_round_robin(bit [3:0] live, real stall_ns);
    int start;
    int rounds;
    tx_ready_mode = READY_LOW;
    wait_ns(stall_ns);
    start = tx_order.size();
    tx_ready_mode = READY_HIGH;
    rounds = $countones(live);
    while (tx_order.size() < start + 2 + rounds)
      @(posedge core_clk);
    for (int k = start + 1; k < start + 1 + rounds; k++) begin
      int next;
      next = tx_order[k];
      do
        next = (next + 1) % 4;
      while (!live[next]);
      check(tx_order[k + 1] == next,
            $sformatf("after a stall, channel %0d sent after channel %0d, round robin among %b gives %0d",
                      tx_order[k + 1], tx_order[k], live, next));
    end
  endtask

  // tx_enable written in mid-frame: when it falls the frame in progress is
  // packed and sent to its end, and when it rises packing starts with the
  // next frame
  task automatic set_packing(int n, bit on);
    int frame;
    wait (link_index[n] > 300 && link_index[n] < 900);
    frame = link_frame[n];
    if (on) begin
      link_disturbed(n);
      tx_restart(n, 0, frame + 1);
    end
    reg_write(n + 1, CH_CTRL, on ? CTRL_TX : 0);
    chan_ctrl[n] = on ? CTRL_TX : 0;
    if (!on)
      wait (tx_frame[n] == frame + 1);
  endtask

  task automatic swap_packing(int off, int on);
    fork
      set_packing(off, 1'b0);
      set_packing(on, 1'b1);
    join
  endtask

  // the channel writes blanking into the FIFO while nothing plays, so only the
  // few words after a reset come from an empty FIFO
  task automatic check_idle_underflow(int n);
    logic [31:0] value;
    reg_read(n + 1, CH_PLAYOUT_UNDERFLOW, value);
    check(value > 0 && value <= 16, $sformatf("PLAYOUT_UNDERFLOW %0d reads %0d after reset", n, value));
  endtask

  // every tx_wclk edge since the tx side left reset took a word from the FIFO,
  // apart from the few of the underflow count
  task automatic check_played_words(int n);
    logic [31:0] value;
    logic [31:0] underflow;
    longint edges_low;
    reg_read(n + 1, CH_PLAYOUT_UNDERFLOW, underflow);
    edges_low = tx_edges[n];
    reg_read(n + 1, CH_PLAYED_WORDS, value);
    check(longint'(value) >= edges_low - 24 && longint'(value) <= tx_edges[n],
          $sformatf("PLAYED_WORDS %0d reads %0d after %0d to %0d edges", n, value, edges_low, tx_edges[n]));
  endtask

  // A AND B COPIES
  task automatic plan_offset(int n, logic [15:0] seq, int b_after_a);
    rx_plan_t plan;
    plan = rx_plan[n].exists(int'(seq)) ? rx_plan[n][int'(seq)] : '0;
    plan.extra_a = b_after_a < 0 ? -b_after_a : 0;
    plan.extra_b = b_after_a > 0 ? b_after_a : 0;
    rx_plan[n][int'(seq)] = plan;
  endtask

  task automatic run_rx_copies();
    logic [15:0] first;
    rx_plan_t plan;
    int offsets [12] = '{0, 1, 2, 4, -1, -2, -4, 177, 178, 179, 3, -3};
    int lost;
    watchdog_ns = 1.5e6;
    fs_running = 1'b0;
    rx_running = 4'h0;
    tx_running = 4'b0001;
    rx_delay_a[0] = 60;
    rx_delay_b[0] = 60;
    rx_random_b[0] = 300;
    first = 16'hFFF0;

    // acquisition: A with the first number and B with the next in the same cycle
    plan = '0;
    plan.lose_b = 1'b1;
    plan.b_next = 1'b1;
    rx_plan[0][seq_key(first)] = plan;
    plan = '0;
    plan.lose_b = 1'b1;
    rx_plan[0][seq_key(first + 16'd1)] = plan;

    // copies 0 to 179 cycles apart, in both orders, and across the sequence wrap
    for (int k = 0; k < 12; k++)
      plan_offset(0, first + 16'(2 + k), offsets[k]);
    plan_offset(0, 16'hFFFF, 0);
    plan_offset(0, 16'h0000, 1);
    plan_offset(0, 16'h0001, -1);

    // A's copy ends at word 300, long past word 177, while B completes the slot
    plan = '0;
    plan.cut_a = 300;
    rx_plan[0][seq_key(first + 16'd19)] = plan;

    // a copy that ends short at word 120, with the other 0, 1 and 3 cycles behind
    for (int k = 0; k < 3; k++) begin
      plan = '0;
      plan.cut_a = 120;
      plan.extra_b = (k == 2) ? 3 : k;
      rx_plan[0][seq_key(first + 16'(20 + k))] = plan;
    end
    plan = '0;
    plan.cut_b = 120;
    plan.extra_a = 1;
    rx_plan[0][seq_key(first + 16'd23)] = plan;
    plan = '0;
    plan.cut_a = 120;
    plan.cut_b = 100;
    rx_plan[0][seq_key(first + 16'd24)] = plan;
    plan = '0;
    plan.cut_a = 120;
    plan.extra_b = 300;
    rx_plan[0][seq_key(first + 16'd25)] = plan;

    // A 3 cycles behind B, stalled after 120 words for ten datagrams while B
    // carries the stream and the slot's next number
    plan = '0;
    plan.extra_a = 3;
    plan.stall_a = 10 * 852;
    plan.stall_word = 120;
    rx_plan[0][seq_key(first + 16'd27)] = plan;

    // a burst of late B copies while A loses one datagram
    plan = '0;
    plan.stall_b = 10 * 852;
    rx_plan[0][seq_key(first + 16'd40)] = plan;
    plan = '0;
    plan.lose_a = 1'b1;
    plan.late_b = 1'b1;
    rx_plan[0][seq_key(first + 16'd43)] = plan;

    // A's copy ends at word 5 and B loses it; B one cycle ahead of A and
    // ending at word 6 after A joined
    plan = '0;
    plan.cut_a = 5;
    plan.lose_b = 1'b1;
    rx_plan[0][seq_key(first + 16'd48)] = plan;
    plan = '0;
    plan.extra_a = 1;
    plan.cut_b = 6;
    rx_plan[0][seq_key(first + 16'd50)] = plan;

    // A claims and stalls for ten datagrams while B loses the number
    plan = '0;
    plan.lose_b = 1'b1;
    plan.stall_a = 10 * 852;
    plan.late_a = 1'b1;
    rx_plan[0][seq_key(first + 16'd52)] = plan;

    // B's copy comes after the number was played and the table has drained
    plan = '0;
    plan.extra_b = 6 * 852 - 300;
    rx_plan[0][seq_key(first + 16'd66)] = plan;
    for (int k = 67; k < 72; k++) begin
      plan = '0;
      plan.lose_a = 1'b1;
      plan.lose_b = 1'b1;
      rx_plan[0][seq_key(first + 16'(k))] = plan;
    end

    // A sends five copies that end at word 20, back to back, each of the
    // first four cut by the next one's first word; each start is one word
    // later in the bank rotation than the last. The four copies ahead of
    // their time end short before B's copies come, so B claims those slots
    // afresh, as it does after A's short copies of the three numbers that
    // follow: with the number 25 one such slot of every index, each after
    // B has written other slots.
    plan = '0;
    plan.cut_a = 120;
    plan.extra_b = 300;
    rx_plan[0][seq_key(first + 16'd78)] = plan;
    rx_plan[0][seq_key(first + 16'd79)] = plan;
    rx_plan[0][seq_key(first + 16'd80)] = plan;
    plan = '0;
    plan.cut_a = 20;
    plan.open_a = 1'b1;
    plan.chain_a = 4;
    rx_plan[0][seq_key(first + 16'd73)] = plan;
    for (int k = 74; k < 78; k++) begin
      plan = '0;
      plan.sent_a = 1'b1;
      rx_plan[0][seq_key(first + 16'(k))] = plan;
    end

    bring_up(4'h0, 4'h1, 0);
    start_source(0, 0, first);
    wait (rx_seq[0] == first + 16'd81);
    expect_fill[0] = 9;
    stop_streams(4'h0, 4'h1);
    lost = 0;
    for (int f = 0; f < rx_frame[0] + 1; f++)
      for (int d = 0; d < rx_format[0].datagrams_per_frame(); d++)
        if (rx_model[0].is_lost(f, d))
          lost++;
    check(lost == 9, $sformatf("the bench lost %0d datagrams, planned 9", lost));
    expect_short[0] = 18;
    reg_expect(1, CH_RX_DATAGRAMS_A, rx_sent_a[0], '1, "RX_DATAGRAMS_A");
    reg_expect(1, CH_RX_DATAGRAMS_B, rx_sent_b[0], '1, "RX_DATAGRAMS_B");
    reg_expect(1, CH_RX_SHORT, expect_short[0], '1, "RX_SHORT");
    reg_expect(1, CH_ACQUISITIONS, 1, '1, "ACQUISITIONS");
    begin
      logic [31:0] duplicates;
      logic [31:0] outside;
      reg_read(1, CH_RX_DUPLICATES, duplicates);
      reg_read(1, CH_RX_OUT_OF_WINDOW, outside);
      // the B copy 300 cycles after a short A claims the freed slot, and so
      // do the seven later ones of that kind; the late B copy of the datagram
      // that A lost falls outside the window, and A's copy of the second
      // number finds B's early copy
      check(duplicates + outside == both_headers(0, first, rx_seq[0] - 16'd1) - 1 - 7 + 1 + 1,
            $sformatf("RX_DUPLICATES %0d and RX_OUT_OF_WINDOW %0d for %0d second copies",
                      duplicates, outside, both_headers(0, first, rx_seq[0] - 16'd1)));
      check(outside > 0, "no late copy fell outside the window");
    end
    check(video_checked[0] > 0, "sdi_tx0: no active video word judged");
    $display("rx_copies: %0d words played, %0d frames", mon_checked[0], mon_frames[0]);
  endtask

  // LOSSES AND ACQUISITION
  // Five datagrams a frame, so datagrams 0 to 4 start at bit phases 0, 8, 16,
  // 4 and 12 and their sequence numbers take every value modulo 5.
  task automatic run_rx_loss();
    logic [15:0] first;
    rx_plan_t plan;
    int lose_frame [5] = '{1, 1, 2, 2, 2};
    int lose_dgram [5] = '{1, 3, 0, 2, 4};
    logic [31:0] value;
    logic [31:0] outside_before;
    logic [31:0] fill_before;
    logic [15:0] jump;
    realtime deadline;
    watchdog_ns = 1.7e6;
    fs_running = 1'b0;
    rx_running = 4'h0;
    tx_running = 4'b0001;
    playout_delay[0] = 1100;
    mon_lead_check[0] = 1'b1;
    fill_check[0] = 1'b0;
    first = 16'h8000;

    // one datagram lost on both paths at every bit phase, at a marker and at a frame start
    for (int k = 0; k < 5; k++) begin
      plan = '0;
      plan.lose_a = 1'b1;
      plan.lose_b = 1'b1;
      rx_plan[0][seq_key(first + 16'(lose_frame[k] * 5 + lose_dgram[k] - 2))] = plan;
    end

    // acquisition in mid-frame: blanking until the marker, then frame 1 from its start
    bring_up(4'h0, 4'h1, 0);
    start_source_at(0, 0, 2, first);
    wait_rx_position(0, 4, 1);
    reg_expect(1, CH_PLAYOUT_FILL, 5, '1, "PLAYOUT_FILL after five single losses");
    reg_expect(1, CH_ACQUISITIONS, 1, '1, "ACQUISITIONS after the losses");

    // ten datagrams lost on both paths, then the sequence jumps by 1,000. The
    // A and B headers of four datagrams fall outside the window; the eighth
    // flushes and is dropped, the next (frame 8 datagram 3) acquires, and video
    // resumes with frame 9 at its time plus the delay
    wait_rx_position(0, 5, 4);
    rx_skip(0, 10);
    rx_seq[0] = rx_seq[0] + 16'd1000;
    mon_resync_frame[0] = 5;
    mon_resync_dgram[0] = 4;
    mon_resync_expect[0] = 9;
    deadline = rx_time_of(0, 9, 0) + ticks_to_ns(real'(playout_delay[0])) + datagram_ns(0);
    wait (mon_state[0] == MON_BLANK);
    mon_deadline[0] = deadline;
    wait (mon_state[0] == MON_LOCKED);
    $display("FIGURE resume_after_acquisition_ns %0.0f", mon_start_time[0] - rx_time_of(0, 8, 3));
    reg_expect(1, CH_ACQUISITIONS, 2, '1, "ACQUISITIONS after the jump");
    reg_expect(1, CH_RX_OUT_OF_WINDOW, 8, '1, "RX_OUT_OF_WINDOW after the jump");
    reg_read(1, CH_PLAYOUT_FILL, value);
    check(value >= 5 + 4 && value <= 5 + 10, $sformatf("PLAYOUT_FILL %0d after five losses and an outage", value));

    // a jump with slots still full: eight headers outside the window and the
    // quiet time flush the table at frame 11 datagram 0, the next header acquires
    reg_write(1, CH_FLUSH_QUIET, 1500);
    reg_read(1, CH_RX_OUT_OF_WINDOW, outside_before);
    wait_rx_position(0, 10, 2);
    mon_deadline[0] = 0;
    rx_seq[0] = rx_seq[0] + 16'd3000;
    jump = rx_seq[0];
    mon_truncate_ok[0] = 1'b1;
    mon_truncate_expect[0] = 12;
    wait (mon_state[0] == MON_BLANK);
    wait (mon_state[0] == MON_LOCKED);
    check(!mon_truncate_ok[0], "playout was never cut by the flush");
    reg_expect(1, CH_ACQUISITIONS, 3, '1, "ACQUISITIONS after the flush");
    reg_read(1, CH_RX_OUT_OF_WINDOW, value);
    check(value - outside_before == 8, $sformatf("RX_OUT_OF_WINDOW rose by %0d up to the flush", value - outside_before));

    // The flush ends the playout read at once, not at the next acquisition.
    // The words already in the playout FIFO, and model words of the line
    // blanking that the cut may fall in, come out before the first blanking
    // word that departs from the model.
    begin
      longint flush_cycle;
      int outside;
      outside = 0;
      flush_cycle = 0;
      foreach (rx_header_cycle[0][k])
        if (16'(rx_header_seq[0][k] - jump) < 16'd100 && outside < 8) begin
          outside++;
          flush_cycle = rx_header_cycle[0][k];
        end
      check(mon_truncate_cycle[0] > flush_cycle && mon_truncate_cycle[0] - flush_cycle <= 200,
            $sformatf("playout cut %0d cycles after the flushing header", mon_truncate_cycle[0] - flush_cycle));
    end

    // PLAYOUT_DELAY raised by 400 ticks while playing: the next slot waits,
    // blanking, until its time plus the new delay
    reg_write(1, CH_FLUSH_QUIET, 4000);
    mon_hold_delay[0] = 1500;
    reg_write(1, CH_PLAYOUT_DELAY, 1500);

    // a jump at frame 13 datagram 4 with FLUSH_QUIET at 4,000 cycles: the
    // count of headers outside the window stands at eight before the quiet
    // time has passed, and the first header after it flushes. The next
    // header acquires in frame 14 with a playout delay of seven and a half
    // datagrams.
    reg_read(1, CH_RX_OUT_OF_WINDOW, outside_before);
    wait_rx_position(0, 13, 4);
    rx_seq[0] = rx_seq[0] + 16'd20000;
    jump = rx_seq[0];
    mon_truncate_ok[0] = 1'b1;
    mon_truncate_expect[0] = 15;

    // six datagrams lost on both paths in a row, frame 16 datagram 1 to frame
    // 17 datagram 1; the one after them is full before playout reaches the
    // first
    for (int k = 0; k < 6; k++) begin
      plan = '0;
      plan.lose_a = 1'b1;
      plan.lose_b = 1'b1;
      rx_plan[0][seq_key(jump + 16'(12 + k))] = plan;
    end
    wait (mon_state[0] == MON_BLANK);
    check(mon_holds[0] == 1 && mon_hold_delay[0] < 0 && mon_hold_ahead[0] >= 400.0 - 2.0 * MON_LEAD &&
          mon_hold_ahead[0] <= 400.0 + MON_LEAD,
          $sformatf("%0d slots waited after PLAYOUT_DELAY rose by 400 ticks, the first %0.1f ticks ahead",
                    mon_holds[0], mon_hold_ahead[0]));
    $display("rx_loss: slot after the delay raise waited from %0.1f ticks ahead, started %0.1f ticks late",
             mon_hold_ahead[0], mon_hold_start[0]);
    playout_delay[0] = 1500;
    wait (mon_state[0] == MON_LOCKED);
    check(!mon_truncate_ok[0], "playout was never cut by the flush after the held count");
    reg_expect(1, CH_ACQUISITIONS, 4, '1, "ACQUISITIONS after the held count");
    reg_read(1, CH_RX_OUT_OF_WINDOW, value);
    check_held_flush(0, jump, 4000, int'(value - outside_before));
    reg_read(1, CH_PLAYOUT_FILL, fill_before);
    wait_rx_position(0, 19, 0);
    reg_read(1, CH_PLAYOUT_FILL, value);
    check(value - fill_before == 6, $sformatf("PLAYOUT_FILL rose by %0d for six datagrams lost in a row", value - fill_before));
    stop_streams(4'h0, 4'h1);
    check(video_checked[0] > 0, "sdi_tx0: no active video word judged");
    $display("rx_loss: %0d words played, %0d frames", mon_checked[0], mon_frames[0]);
    run_playout_timing(0);
    run_playout_rejoin(0);
    run_playout_rejoin_pause(0);
  endtask

  // After a jump the flush comes with the first header outside the window
  // that is at least FLUSH_QUIET cycles, and three of pipeline, after the
  // last header in the window. Both headers of that cycle count. Headers
  // within a few cycles of that point may fall on either side.
  function automatic void check_held_flush(int n, logic [15:0] jump, int quiet, int counted);
    longint last_in;
    int low;
    int high;
    last_in = 0;
    foreach (rx_header_cycle[n][k])
      if (16'(rx_header_seq[n][k] - jump) >= 16'd100 && rx_header_cycle[n][k] > last_in)
        last_in = rx_header_cycle[n][k];
    low = 1000;
    high = 0;
    for (int q = quiet; q <= quiet + 8; q++) begin
      longint flush_cycle;
      int count;
      flush_cycle = -1;
      foreach (rx_header_cycle[n][k])
        if (16'(rx_header_seq[n][k] - jump) < 16'd100 && rx_header_cycle[n][k] - last_in >= q &&
            (flush_cycle < 0 || rx_header_cycle[n][k] < flush_cycle))
          flush_cycle = rx_header_cycle[n][k];
      count = 0;
      foreach (rx_header_cycle[n][k])
        if (16'(rx_header_seq[n][k] - jump) < 16'd100 && rx_header_cycle[n][k] <= flush_cycle)
          count++;
      if (count < low)
        low = count;
      if (count > high)
        high = count;
    end
    check(counted >= 9 && counted >= low && counted <= high,
          $sformatf("RX_OUT_OF_WINDOW rose by %0d up to the flush after a held count, expected %0d to %0d",
                    counted, low, high));
  endfunction

  // DPLL
  // Channels 0 and 1 see a source 2% fast and 2% slow, with the synthesizer's
  // gain scaled by 300,000 so that the loop closes within the run. The loop
  // swings past the lead a few ticks a datagram, which playout follows
  // without waiting; only a slot more than 8 ticks ahead of the last one may
  // wait at its start, blanking. Channel 1 starts early and takes gains of 1
  // against channel 0's 0 to come past -100 within the run.
  // Channel 2 has the same fast source and no DPLL. Channel 3 has a
  // 50 ppm source and packet delay variation on both paths, at the real scale
  // and the reset gains, and loses one datagram on both paths; the datagram
  // after the fill must give its update. Path A alone then loses eight
  // datagrams in a row, one in every slot, and each of their updates must
  // take the timestamp of B's copy. Channel 2's DPLL is then switched on,
  // and at the end every channel's rx_enable falls and rises again.
  task automatic run_dpll();
    real drift;
    int channel2_count;
    watchdog_ns = 1.5e6;
    fs_running = 1'b0;
    rx_running = 4'h0;
    for (int n = 0; n < 4; n++) begin
      dpll_gain[n] = (n == 3) ? 32'h0000_030E : (n == 1) ? 32'h0000_0101 : 32'h0;
      dpll_check[n] = (n != 2);
      dpll_kp[n] = (n == 3) ? 14 : (n == 1) ? 1 : 0;
      dpll_ki[n] = (n == 3) ? 3 : (n == 1) ? 1 : 0;
      tx_nominal[n] = 13.468;
      tx_period[n] = 13.468;
      freq_loop[n] = (n != 2);
      freq_gain[n] = (n == 3) ? 1.0 : 3.0e5;
      mon_lead_check[n] = 1'b1;
      mon_hold_ok[n] = (n < 2);
    end
    rx_jitter[3] = 400;
    rx_delay_b[3] = 40;
    bring_up(4'h0, 4'hB, CTRL_DPLL);
    configure_match(2);
    configure_channel(2, CTRL_RX);
    rx_begin(0, 0, 16'(random.next()), 20000.0);
    rx_begin(1, 0, 16'(random.next()), -20000.0);
    rx_begin(2, 0, 16'(random.next()), 20000.0);
    rx_begin(3, 0, 16'(random.next()), 50.0);
    begin
      rx_plan_t plan;
      plan = '0;
      plan.lose_a = 1'b1;
      plan.lose_b = 1'b1;
      rx_plan[3][seq_key(rx_seq[3] + 16'd18)] = plan;
      plan = '0;
      plan.lose_a = 1'b1;
      for (int k = 22; k < 30; k++)
        rx_plan[3][seq_key(rx_seq[3] + 16'(k))] = plan;
    end
    for (int n = 0; n < 4; n++) begin
      expect_acquisitions[n] = 1;
      mon_latency_on[n] = 1'b1;
      mon_restart(n, MON_BLANK, 1, 0);
    end
    mon_latency_tolerance = 210.0;
    clear_underflow_when_locked(4'hF);
    mon_latency_on[2] = 1'b0;
    wait_played_frames(2, 1);
    mon_latency_on[2] = 1'b1;
    mon_latency_count[2] = 0;
    wait_played_frames(2, 5);
    drift = mon_latency_last[2] - mon_latency_min[2];
    $display("FIGURE dpll_off_drift_ticks %0.1f", drift);
    $display("FIGURE dpll_latency_span_ticks %0.1f", mon_latency_max[0] - mon_latency_min[0]);
    check(mon_latency_last[2] - mon_latency_max[0] > 40.0,
          $sformatf("a 2%% fast source without the DPLL drifted only to %0.1f ticks", mon_latency_last[2]));
    check(freq_last[0] > 100 && freq_last[1] < -100,
          $sformatf("frequency words %0d and %0d for sources 2%% fast and slow", freq_last[0], freq_last[1]));
    check(freq_count[2] > 0 && freq_max[2] == 0 && freq_min[2] == 0, "the disabled DPLL sent words other than 0");
    for (int n = 0; n < 4; n++) begin
      reg_expect(n + 1, CH_PLAYOUT_UNDERFLOW, 0, '1, $sformatf("PLAYOUT_UNDERFLOW %0d", n));
      reg_expect(n + 1, CH_PLAYOUT_FILL, (n == 3) ? 1 : 0, '1, $sformatf("PLAYOUT_FILL %0d", n));
      reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, 0, '1, $sformatf("RX_OUT_OF_WINDOW %0d", n));
      $display("channel %0d: freq %0d to %0d, last %0d, latency %0.1f to %0.1f, %0d updates paired, %0d slots waited",
               n, freq_min[n], freq_max[n], freq_last[n], mon_latency_min[n], mon_latency_max[n], dpll_paired[n],
               mon_holds[n]);
    end
    for (int n = 0; n < 2; n++)
      if (mon_holds[n] > 0)
        $display("channel %0d: waiting slots started %0.1f to %0.1f ticks late", n, mon_hold_start_min[n],
                 mon_hold_start_max[n]);

    // Channel 2's DPLL is switched on between two updates with gains of 0
    // and 4. Its integrator was cleared by the updates while it was off, and
    // every later word must follow the filter from there.
    wait_freq_updates(2, 1);
    reg_write(3, CH_DPLL_GAIN, 32'h0000_0400);
    reg_write(3, CH_CTRL, CTRL_RX | CTRL_DPLL);
    chan_ctrl[2] = CTRL_RX | CTRL_DPLL;
    dpll_kp[2] = 0;
    dpll_ki[2] = 4;
    dpll_acc[2] = 0;
    dpll_half[2].delete();
    dpll_time[2].delete();
    dpll_paired[2] = 0;
    dpll_check[2] = 1'b1;
    channel2_count = freq_count[2];

    // A step of PLAYOUT_DELAY two million ticks down makes every slot late,
    // which playout never holds, and clamps the integrator and the output at
    // the top. A step up would hold the next slot for 74 ms instead, so the
    // lower clamp is reached with gains of 20 from slots a few ticks early.
    freq_loop[1] = 1'b0;
    tx_period[1] = 13.468 / 0.98;
    mon_latency_on[1] = 1'b0;
    wait_freq_updates(1, 1);
    dpll_check[1] = 1'b0;
    begin
      int error;
      longint integrator;
      longint word;
      error = dpll_error[1];
      reg_write(2, CH_PLAYOUT_DELAY, playout_delay[1] - 2000000);
      wait_freq_updates(1, 2);
      check(freq_last[1] == FREQ_LIMIT, $sformatf("freq1_word %0d after a delay step of -2,000,000 ticks", freq_last[1]));
      reg_expect(2, CH_FREQ_WORD, {8'h0, 24'(FREQ_LIMIT)}, '1, "FREQ_WORD 1 at the upper clamp");

      // slots 3 ticks early with gains of 0: the first word below the clamp
      // is the clamp plus twice the error, only if the integrator stayed there
      reg_write(2, CH_PLAYOUT_DELAY, playout_delay[1] + error + 3);
      wait_clamp_left(1, FREQ_LIMIT, "upper");

      // Gains of 20 and 20: any error of -1 to -7 takes the integrator from
      // near the upper clamp to the lower one in one update.
      integrator = FREQ_LIMIT;
      reg_write(2, CH_DPLL_GAIN, 32'h0000_1414);
      wait_freq_updates(1, 2);
      dpll_update(-64'sd3, 20, 20, integrator, word);
      check(freq_last[1] == word, $sformatf("freq1_word %0d with gains 20 and 20 and slots 3 ticks early, filter gives %0d",
                                            freq_last[1], word));
      reg_expect(2, CH_FREQ_WORD, {8'h0, 24'(word)}, '1, "FREQ_WORD 1 at the lower clamp");

      // slots 3 ticks late with gains of 0, the same test at the lower clamp
      reg_write(2, CH_DPLL_GAIN, 32'h0000_0000);
      reg_write(2, CH_PLAYOUT_DELAY, playout_delay[1] + error - 3);
      wait_clamp_left(1, -FREQ_LIMIT, "lower");

      // a step to two million ticks late with gains of 20 saturates both
      // terms at 24 bits and takes the integrator to the upper clamp
      integrator = -FREQ_LIMIT;
      reg_write(2, CH_DPLL_GAIN, 32'h0000_1414);
      reg_write(2, CH_PLAYOUT_DELAY, playout_delay[1] - 2000000);
      wait_freq_updates(1, 2);
      dpll_update(64'sd2000000, 20, 20, integrator, word);
      check(freq_last[1] == word, $sformatf("freq1_word %0d after a step to 2,000,000 ticks late, filter gives %0d",
                                            freq_last[1], word));
      reg_expect(2, CH_FREQ_WORD, {8'h0, 24'(word)}, '1, "FREQ_WORD 1 back at the upper clamp");
    end
    check(freq_count[2] - channel2_count >= 3 && dpll_paired[2] >= 2,
          $sformatf("freq2: %0d updates and %0d paired since its DPLL was switched on",
                    freq_count[2] - channel2_count, dpll_paired[2]));

    // rx_enable low and high again in mid-stream, so every channel is
    // unacquired after paced playout. The channel then writes blanking into
    // the FIFO, and none is sent from an empty FIFO.
    for (int n = 0; n < 4; n++) begin
      mon_state[n] = MON_OFF;
      dpll_check[n] = 1'b0;
      clear_counter(n + 1, CH_PLAYOUT_UNDERFLOW);
    end
    for (int n = 0; n < 4; n++) begin
      reg_write(n + 1, CH_CTRL, chan_ctrl[n] & ~CTRL_RX);
      reg_write(n + 1, CH_CTRL, chan_ctrl[n]);
    end
    wait_ns(2000.0);
    for (int n = 0; n < 4; n++)
      reg_expect(n + 1, CH_PLAYOUT_UNDERFLOW, 0, '1, $sformatf("PLAYOUT_UNDERFLOW %0d after rx_enable rose again", n));
    check(video_checked[3] > 0, "sdi_tx3: no active video word judged");
    pull_in_past_lead();
  endtask

  // PULL-IN PAST THE LEAD
  // Every channel at once plays frames of five datagrams from its own source
  // 95 ppm slow, at the real scale and with gains of 12 and 4, so playout
  // runs ahead by about 0.02 ticks a datagram and the DPLL steers that out
  // only slowly. PLAYOUT_DELAY rises in steps of at most 6 ticks, which never
  // wait, until the phase error is -8, and the source then carries playout
  // past the lead. Each datagram is then ahead of the last one by a fraction
  // of a tick, so no slot may wait and no blanking may enter a frame.
  task automatic pull_in_past_lead();
    for (int n = 0; n < 4; n++)
      rx_on[n] = 1'b0;
    wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
    fork
      pull_in_channel(0);
      pull_in_channel(1);
      pull_in_channel(2);
      pull_in_channel(3);
    join
  endtask

  task automatic pull_in_channel(int n);
    int first;
    int word;
    int updates;

    // the earlier cases' scaled loop, slowed clock and waiting slots end here
    freq_loop[n] = 1'b1;
    freq_gain[n] = 1.0;
    tx_period[n] = tx_nominal[n];
    mon_hold_ok[n] = 1'b0;
    mon_holds[n] = 0;

    first = rx_frame[n] + 10;
    rx_format[n] = new(344, 8, 40);
    rx_model[n] = new(rx_format[n], rx_seed[n]);
    rx_jitter[n] = 0;
    rx_plan[n].delete();
    playout_delay[n] = 1000;
    chan_ctrl[n] = CTRL_RX;
    reg_write(n + 1, CH_FRAME_WORDS, rx_format[n].frame_words());
    reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
    reg_write(n + 1, CH_DPLL_GAIN, 32'h0000_040C);
    reception_restart(n);
    rx_begin(n, first, 16'(random.next()), -95.0);
    mon_latency_on[n] = 1'b1;
    mon_restart(n, MON_BLANK, first + 1, 0);
    wait (mon_state[n] == MON_LOCKED);

    // DPLL on between two updates, from the integrator that its updates cleared
    wait_freq_updates(n, 1);
    reg_write(n + 1, CH_CTRL, CTRL_RX | CTRL_DPLL);
    chan_ctrl[n] = CTRL_RX | CTRL_DPLL;
    dpll_kp[n] = 12;
    dpll_ki[n] = 4;
    dpll_acc[n] = 0;
    dpll_half[n].delete();
    dpll_time[n].delete();
    dpll_paired[n] = 0;
    dpll_check[n] = 1'b1;
    wait_freq_updates(n, 2);

    // delay steps under the lead
    for (int k = 0; k < 4 && dpll_error[n] > -8; k++) begin
      int step;
      step = (dpll_error[n] + 8 > 6) ? 6 : dpll_error[n] + 8;
      playout_delay[n] = playout_delay[n] + step;
      reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
      wait_freq_updates(n, 2);
    end
    check(dpll_error[n] <= -8, $sformatf("freq%0d: phase error %0d after the delay steps, expected -8", n, dpll_error[n]));

    // drift past the lead
    word = freq_last[n];
    updates = 0;
    while ((dpll_error[n] > -9 || updates < 4) && updates < 80) begin
      wait_freq_updates(n, 1);
      updates++;
    end
    check(dpll_error[n] <= -9,
          $sformatf("freq%0d: phase error %0d after %0d more datagrams from a source 95 ppm slow", n, dpll_error[n], updates));
    check(freq_last[n] < word && freq_last[n] < 0,
          $sformatf("freq%0d_word %0d from %0d while playout ran ahead", n, freq_last[n], word));
    check(mon_holds[n] == 0 && mon_state[n] == MON_LOCKED,
          $sformatf("sdi_tx%0d: %0d slots waited while the DPLL pulled playout in", n, mon_holds[n]));
    check(dpll_paired[n] >= updates, $sformatf("freq%0d: %0d updates paired over %0d datagrams", n, dpll_paired[n], updates));
    $display("pull-in: phase error %0d after %0d datagrams past the steps, freq%0d_word %0d to %0d, latency %0.1f",
             dpll_error[n], updates, n, word, freq_last[n], mon_latency_last[n]);
    rx_on[n] = 1'b0;
    mon_state[n] = MON_OFF;
  endtask

  task automatic wait_freq_updates(int n, int updates);
    int count;
    count = freq_count[n];
    while (freq_count[n] < count + updates)
      @(posedge core_clk);
  endtask

  // With gains of 0 and an error e of a few ticks toward the other clamp, the
  // integrator becomes clamp + e and the word clamp + 2e. An integrator that
  // wound up past the clamp keeps the word there for many updates.
  task automatic wait_clamp_left(int n, int clamp, string side);
    int distance;
    for (int k = 0; k < 3 && freq_last[n] == clamp; k++)
      wait_freq_updates(n, 1);
    distance = (clamp > 0) ? clamp - freq_last[n] : freq_last[n] - clamp;
    check(distance >= 2 && distance <= 14 && distance % 2 == 0,
          $sformatf("freq%0d_word %0d a few ticks from the %s clamp, the integrator was not held at it",
                    n, freq_last[n], side));
  endtask

  // DESKEW
  // Link 3 lags link 0 by exactly DESKEW_DEPTH x 13.5 ns, link 1 by up to that
  // and link 2 by a random amount, with random clock phases. Quad mode at
  // 74.176 MHz, then dual mode at 74.25 MHz, each with a link stopped for
  // 2 us mid-line.
  task automatic run_deskew();
    real lag [4];
    real limit;
    logic [31:0] value;
    watchdog_ns = 1.0e6;
    fs_running = 1'b0;
    tx_running = 4'h0;
    limit = real'(DESKEW_DEPTH) * 13.5;
    lag[0] = 0.0;
    lag[1] = limit - real'(random.range(0, 60));
    lag[2] = real'(random.range(0, int'(limit)));
    lag[3] = limit;
    $display("link lags %0.1f %0.1f %0.1f %0.1f ns", lag[0], lag[1], lag[2], lag[3]);
    begin
      real phase;
      phase = real'(random.range(0, 13481)) / 1000.0;
      for (int n = 0; n < 4; n++) begin
        link_format[n] = new(250, 6, 40);
        rx_period[n] = 13.4815;
        rx_phase[n] = phase + lag[n];
      end
    end
    bring_up(4'hF, 4'h0, 0);
    reg_write(0, TOP_LINK_MODE, 2);
    clear_counter(0, TOP_DESKEW_FLUSHES);

    // every link's words arrive its lag later than link 0's
    begin
      real base;
      base = $realtime + 300.0;
      for (int n = 0; n < 4; n++) begin
        link_begin(n, 0, base + lag[n]);
        tx_watch(n);
        tx_group[n] = 0;
      end
    end
    wait_all_tx(4'hF, 6);

    // the group's channels stage each datagram in the same cycle, so from
    // reset on the grants go to channels 0, 1, 2 and 3 in turn
    for (int k = 0; k < 16; k++)
      check(tx_order[k] == k % 4, $sformatf("datagram %0d of the quad group came from channel %0d", k, tx_order[k]));
    reg_expect(0, TOP_DESKEW_STATUS, 32'hF, '1, "DESKEW_STATUS in quad mode");
    reg_expect(0, TOP_DESKEW_FLUSHES, 0, '1, "DESKEW_FLUSHES at the tolerated skew");
    check(tx_group_checked >= 15, $sformatf("only %0d timestamps compared across the group", tx_group_checked));

    // quad: link 2 stops for 2 us mid-line and resumes at the word the source has reached
    wait (link_index[2] % 250 == 120);
    for (int n = 0; n < 4; n++)
      tx_restart(n, 1, link_frame[n] + 3);
    link_mute[2] = 1'b1;
    link_disturbed(2);
    wait_ns(2000.0);
    link_mute[2] = 1'b0;
    wait_all_tx(4'hF, 7);
    for (int n = 0; n < 4; n++)
      check(tx_locked[n], $sformatf("channel %0d has not found a whole frame after the quad flush", n));
    reg_read(0, TOP_DESKEW_FLUSHES, value);
    check(value >= 1 && value <= 6, $sformatf("DESKEW_FLUSHES %0d after a stopped link", value));
    reg_expect(0, TOP_DESKEW_STATUS, 32'hF, '1, "DESKEW_STATUS after the quad flush");
    for (int n = 0; n < 4; n++)
      expect_format_errors[n] = 1;

    // dual mode at 74.25 MHz: the mode write flushes every group
    for (int n = 0; n < 4; n++) begin
      tx_restart(n, 1, link_frame[n] + 3);
      tx_ts_chain[n] = 1'b0;
      tx_group[n] = 1 + n / 2;
      rx_period[n] = 13.468;
    end
    reg_write(0, TOP_LINK_MODE, 1);
    wait_all_tx(4'hF, 7);
    clear_counter(0, TOP_DESKEW_FLUSHES);
    for (int n = 0; n < 4; n++)
      expect_format_errors[n]++;

    // dual: link 1 stops for 2 us; the 2+3 group keeps running
    wait (link_index[1] % 250 == 60);
    for (int n = 0; n < 2; n++)
      tx_restart(n, 1, link_frame[n] + 3);
    link_mute[1] = 1'b1;
    link_disturbed(1);
    wait_ns(2000.0);
    link_mute[1] = 1'b0;
    wait_all_tx(4'hF, 7);
    reg_read(0, TOP_DESKEW_FLUSHES, value);
    check(value >= 1 && value <= 6, $sformatf("DESKEW_FLUSHES %0d after a stopped link in dual mode", value));
    reg_expect(0, TOP_DESKEW_STATUS, 32'hF, '1, "DESKEW_STATUS in dual mode");
    expect_format_errors[0]++;
    expect_format_errors[1]++;
    stop_streams(4'hF, 4'h0);
    for (int n = 0; n < 4; n++) begin
      reg_read(n + 1, CH_TX_FORMAT_ERRORS, value);
      check(value >= expect_format_errors[n] - 1 && value <= expect_format_errors[n],
            $sformatf("TX_FORMAT_ERRORS %0d reads %0d, expected %0d", n, value, expect_format_errors[n]));
      reg_expect(n + 1, CH_TX_DATAGRAMS, tx_seen[n], '1, $sformatf("TX_DATAGRAMS %0d", n));
    end
    $display("deskew: %0d timestamps compared across groups", tx_group_checked);
  endtask

  // REGISTERS
  typedef struct {
    int index;
    logic [31:0] reset_value;
    logic [31:0] mask;      // writable bits, 0 for read-only
    bit counter;
  } register_t;

  task automatic check_register_file(int target, register_t registers [$]);
    logic [31:0] value;
    logic [31:0] pattern;
    foreach (registers[k]) begin
      reg_expect(target, registers[k].index, registers[k].reset_value, '1,
                 $sformatf("reset value of %0d:%h", target, registers[k].index));
    end
    foreach (registers[k]) begin
      if (registers[k].mask != 0) begin
        pattern = random.next();
        reg_write(target, registers[k].index, pattern);
        reg_expect(target, registers[k].index, pattern & registers[k].mask, '1,
                   $sformatf("%0d:%h after writing %h", target, registers[k].index, pattern));
        reg_write(target, registers[k].index, ~pattern);
        reg_expect(target, registers[k].index, ~pattern & registers[k].mask, '1,
                   $sformatf("%0d:%h after writing %h", target, registers[k].index, ~pattern));
      end else if (!registers[k].counter) begin
        reg_read(target, registers[k].index, value);
        reg_write(target, registers[k].index, ~value);
        reg_expect(target, registers[k].index, value, '1,
                   $sformatf("read-only %0d:%h after a write", target, registers[k].index));
      end
    end
  endtask

  function automatic register_t register(int index, logic [31:0] reset_value, logic [31:0] mask, bit counter);
    register_t r;
    r.index = index;
    r.reset_value = reset_value;
    r.mask = mask;
    r.counter = counter;
    return r;
  endfunction

  task automatic run_registers();
    register_t top [$];
    register_t channel [$];
    logic [31:0] value;
    logic [31:0] second;
    logic [7:0] status;
    ring_response_t response;
    watchdog_ns = 1.5e6;
    ring_period = 2.0 * core_period;
    scan_running = 1'b1;
    rx_running = 4'b0100;
    tx_running = 4'b0100;
    power_on();

    // reset values, read and write of every register
    top.push_back(register(TOP_ID, TOP_ID_VALUE, 0, 0));
    top.push_back(register(TOP_LINK_MODE, 0, 32'h3, 0));
    top.push_back(register(TOP_DESKEW_STATUS, 0, 0, 0));
    top.push_back(register(TOP_DESKEW_FLUSHES, 0, 0, 1));
    for (int n = 0; n < 4; n++) begin
      top.push_back(register(TOP_MATCH_A_IP + 2 * n, 0, '1, 0));
      top.push_back(register(TOP_MATCH_A_PORT + 2 * n, 0, 32'h1FFFF, 0));
      top.push_back(register(TOP_MATCH_B_IP + 2 * n, 0, '1, 0));
      top.push_back(register(TOP_MATCH_B_PORT + 2 * n, 0, 32'h1FFFF, 0));
    end
    for (int k = TOP_RX_UNMATCHED_A; k <= TOP_TX_GRANTS; k++)
      top.push_back(register(k, 0, 0, 1));
    for (int k = 6; k < 8; k++)
      top.push_back(register(k, 0, 0, 0));
    for (int k = 'h1D; k < 'h24; k++)
      top.push_back(register(k, 0, 0, 0));
    check_register_file(0, top);
    reg_expect(0, TOP_MEDIA_RATE, MEDIA_RATE_RESET, '1, "MEDIA_RATE reset value");

    channel.push_back(register(CH_ID, CH_ID_VALUE, 0, 0));
    channel.push_back(register(CH_CTRL, 0, 32'h7, 0));
    channel.push_back(register(CH_FRAME_WORDS, 2475000, 32'h3FFFFF, 0));
    channel.push_back(register(CH_SRC_IP, 0, '1, 0));
    channel.push_back(register(CH_DST_IP, 0, '1, 0));
    channel.push_back(register(CH_UDP_PORTS, 0, '1, 0));
    channel.push_back(register(CH_IP_CTL, 32'h40, 32'hFFFF, 0));
    channel.push_back(register(CH_RTP_SSRC, 0, '1, 0));
    channel.push_back(register(CH_RTP_CTL, 32'h62, 32'h7F, 0));
    channel.push_back(register(CH_HBRMT_CTL, 0, 32'hFFFFFF, 0));
    channel.push_back(register(CH_HBRMT_FMT, 0, '1, 0));
    channel.push_back(register(CH_PLAYOUT_DELAY, 0, '1, 0));
    channel.push_back(register(CH_DPLL_GAIN, 32'h030E, 32'h1F1F, 0));
    channel.push_back(register(CH_FLUSH_QUIET, 6820, 32'hFFFF, 0));
    for (int k = CH_TX_DATAGRAMS; k <= CH_ACQUISITIONS; k++)
      if (k != CH_PLAYOUT_UNDERFLOW)
        channel.push_back(register(k, 0, 0, 1));
    channel.push_back(register(CH_FREQ_WORD, 0, 0, 0));
    channel.push_back(register('h0E, 0, 0, 0));
    channel.push_back(register('h0F, 0, 0, 0));
    channel.push_back(register('h1F, 0, 0, 0));
    channel.push_back(register('h80, 0, 0, 0));
    channel.push_back(register('hFF, 0, 0, 0));
    channel.push_back(register('h100, 0, 0, 0));
    channel.push_back(register('h3FF, 0, 0, 0));
    check_register_file(3, channel);
    reg_expect(3, CH_STATUS, 0, 32'h7, "STATUS out of reset");
    check_idle_underflow(2);
    check_played_words(2);

    // no register answers at its index with bit 5, 6 or 7 set as well
    for (int index = 0; index < 'h1F; index++)
      for (int b = 5; b < 8; b++)
        reg_expect(3, index | (1 << b), 0, '1, $sformatf("unused index %0h", index | (1 << b)));

    // with tx_wclk stopped the tx side cannot leave a tx reset, so the core
    // side still shows it in reset
    tx_running[2] = 1'b0;
    wait_ns(100.0);
    pulse_reset("tx", 2, 41.0);
    wait_ns(500.0);
    reg_expect(3, CH_STATUS, 32'h2, 32'h2, "STATUS tx reset bit after a tx reset with tx_wclk stopped");
    tx_running[2] = 1'b1;
    wait_ns(500.0);
    reg_expect(3, CH_STATUS, 32'h0, 32'h2, "STATUS tx reset bit once tx_wclk runs");

    // PLAYED_WORDS and the underflows since a tx reset add up to the tx_wclk
    // edges since the side left reset, less the first, whose word was sent
    // from the reset value; read with tx_wclk stopped
    for (int k = 0; k < 3; k++) begin
      logic [31:0] underflow_before;
      logic [31:0] underflow_after;
      logic [31:0] played;
      reg_read(3, CH_PLAYOUT_UNDERFLOW, underflow_before);
      wait_ns(real'(random.range(0, 100)));
      pulse_reset("tx", 2, 41.0);
      wait_ns(1000.0 + 700.0 * real'(k));
      tx_running[2] = 1'b0;
      wait_ns(200.0);
      reg_read(3, CH_PLAYOUT_UNDERFLOW, underflow_after);
      reg_read(3, CH_PLAYED_WORDS, played);
      check(longint'(played) + longint'(underflow_after - underflow_before) == tx_edges[2] - 1,
            $sformatf("PLAYED_WORDS %0d and %0d underflows after %0d tx_wclk edges",
                      played, underflow_after - underflow_before, tx_edges[2]));
      tx_running[2] = 1'b1;
    end
    for (int target = 5; target < 16; target += 5) begin
      reg_write(target, 1, 32'hFFFFFFFF);
      reg_expect(target, 1, 0, '1, $sformatf("target %0d", target));
    end

    // MEDIA_TIME load and MEDIA_RATE
    begin
      longint request_cycle [2];
      longint answer_cycle [2];
      logic [31:0] read_value [2];
      request_cycle[0] = cycle;
      reg_write(0, TOP_MEDIA_TIME, 32'hFFFF_FE00);
      answer_cycle[0] = cycle;
      media_base_cycle = (request_cycle[0] + answer_cycle[0]) / 2;
      media_base_value = real'(32'hFFFF_FE00);
      reg_read(0, TOP_MEDIA_TIME, value);
      check(value >= 32'hFFFF_FE00 && real'(value - 32'hFFFF_FE00) <= real'(cycle - request_cycle[0]) * media_ticks_per_cycle + 1.0,
            $sformatf("MEDIA_TIME reads %h after a load of FFFFFE00", value));
      wait_core(2400);
      reg_read(0, TOP_MEDIA_TIME, value);
      check(value < 32'h0000_0200, $sformatf("MEDIA_TIME reads %h after it wrapped", value));
      reg_write(0, TOP_MEDIA_RATE, 32'h8000_0000);
      for (int k = 0; k < 2; k++) begin
        request_cycle[k] = cycle;
        reg_read(0, TOP_MEDIA_TIME, read_value[k]);
        answer_cycle[k] = cycle;
        if (k == 0)
          wait_core(1000);
      end
      check(real'(32'(read_value[1] - read_value[0])) >= 0.5 * real'(request_cycle[1] - answer_cycle[0]) - 1.0 &&
            real'(32'(read_value[1] - read_value[0])) <= 0.5 * real'(answer_cycle[1] - request_cycle[0]) + 1.0,
            $sformatf("MEDIA_TIME advanced %0d at half a tick per cycle", 32'(read_value[1] - read_value[0])));
      reg_write(0, TOP_MEDIA_RATE, MEDIA_RATE_RESET);
    end

    // ring: foreign frames, gaps inside frames, a request replaced, BUSY
    ring_traffic = 1'b1;
    ring_gaps = 1'b1;
    for (int k = 0; k < 20; k++) begin
      reg_write(0, TOP_MATCH_A_IP, 32'(k * 7919));
      reg_expect(0, TOP_MATCH_A_IP, 32'(k * 7919), '1, "MATCH_A_IP with ring traffic");
    end
    ring_traffic = 1'b0;
    ring_gaps = 1'b0;
    check(ring_foreign_sent > 10, "few foreign frames on the ring");
    wait_ns(2000.0);
    ring_push_frame({NODE_ADDRESS, 1'b1, 1'b0, 8'h0}, ring_address(0, TOP_MATCH_B_IP), 16'hDEAD, 16'hBEEF, 0);
    ring_push_frame({NODE_ADDRESS, 1'b1, 1'b0, 8'h0}, ring_address(0, TOP_MATCH_B_IP), 16'h1234, 16'h5678, 0);
    ring_wait_response(response, 200);
    check(response.in_place && response.word0[7:0] == STATUS_BUSY && response.data == 32'h12345678,
          $sformatf("second request while one is in progress answered %h (in place %b)", response.word0, response.in_place));
    ring_wait_response(response, 200);
    check(!response.in_place && response.word0[7:0] == STATUS_OK && response.data == 32'hDEADBEEF,
          $sformatf("first request answered %h %h", response.word0, response.data));
    wait_ns(2000.0);
    reg_expect(0, TOP_MATCH_B_IP, 32'hDEADBEEF, '1, "MATCH_B_IP after a BUSY request");
    ring_queue.push_back('{valid: 1'b1, first: 1'b1, data: {NODE_ADDRESS, 1'b1, 1'b0, 8'h0}});
    ring_queue.push_back('{valid: 1'b1, first: 1'b0, data: ring_address(0, TOP_MATCH_B_IP)});
    ring_queue.push_back('{valid: 1'b1, first: 1'b0, data: 16'h5555});
    ring_request(1'b1, 0, TOP_MATCH_B_IP, 32'h0BAD_F00D);
    ring_wait_response(response, 200);
    check(!response.in_place && response.data == 32'h0BAD_F00D, "a request that replaced a cut one");
    wait_ns(1000.0);
    check(ring_responses.size() == 0, "a cut request was answered");
    reg_expect(0, TOP_MATCH_B_IP, 32'h0BAD_F00D, '1, "MATCH_B_IP after a cut request");

    // a counter cleared or read in the cycle of its own event
    counter_same_cycle();

    // datagrams that close or are cut by a new first word before word 2 are
    // unmatched, as is the whole one behind them
    clear_counter(0, TOP_RX_UNMATCHED_A);
    begin
      rx_desc_t d;
      d = '0;
      d.channel = -1;
      d.start_cycle = cycle + 10;
      d.last_word = 0;
      rx_queue_insert(0, d);
      d.last_word = 1;
      rx_queue_insert(0, d);
      d.open_end = 1'b1;
      rx_queue_insert(0, d);
      d.open_end = 1'b0;
      d.last_word = DATAGRAM_WORDS - 1;
      rx_queue_insert(0, d);
    end
    wait (rx_queue_a.size() == 0 && !rx_active[0]);
    wait_ns(500.0);
    reg_expect(0, TOP_RX_UNMATCHED_A, 4, '1, "RX_UNMATCHED_A after datagrams of one and two words");

    // acquisition by copies a cycle apart on idle paths, in every channel: B
    // first, so A is judged against the window that B has just set, then
    // after rx_enable rises again A first; each second copy joins the slot
    for (int n = 0; n < 4; n++) begin
      configure_match(n);
      reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
      for (int k = 0; k < 2; k++) begin
        rx_desc_t d;
        reg_write(n + 1, CH_CTRL, 0);
        reg_write(n + 1, CH_CTRL, CTRL_RX);
        d = '0;
        d.channel = n;
        d.seq = 16'(random.next());
        d.timestamp = 32'(longint'(media_now()));
        d.last_word = DATAGRAM_WORDS - 1;
        d.start_cycle = cycle + 10;
        rx_queue_insert(1 - k, d);
        d.start_cycle = cycle + 11;
        rx_queue_insert(k, d);
        wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
        wait_ns(300.0);

        // once acquired, A and B headers with the next two numbers in one
        // cycle each claim their own slot, so the copies that follow with the
        // paths swapped both count as duplicates. Their timestamps lie far
        // ahead, so neither slot is released in between.
        if (k == 1)
          for (int j = 0; j < 2; j++) begin
            rx_desc_t next;
            rx_desc_t after;
            next = d;
            next.seq = d.seq + 16'd1;
            next.timestamp = d.timestamp + 32'd10000000;
            next.start_cycle = cycle + 10;
            after = next;
            after.seq = d.seq + 16'd2;
            rx_queue_insert(j, next);
            rx_queue_insert(1 - j, after);
            wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
            wait_ns(300.0);
          end
      end
      reg_write(n + 1, CH_CTRL, 0);
      reg_expect(n + 1, CH_ACQUISITIONS, 2, '1, $sformatf("ACQUISITIONS %0d by copies a cycle apart", n));
      reg_expect(n + 1, CH_RX_DUPLICATES, 4, '1, $sformatf("RX_DUPLICATES %0d with copies a cycle apart and in one cycle", n));
      reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, 0, '1, $sformatf("RX_OUT_OF_WINDOW %0d with copies a cycle apart", n));
    end

    // slot table events that meet in one cycle, on channel 0
    flush_meets_header(0);
    enable_meets_header(0, 2, 10);
    short_end_meets_copy(0);
    release_meets_header(0, 182, 194);

    ring_meetings();

    // RESET answer while the core side is in reset
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    wait_ns(300.0);
    ring_request(1'b0, 0, TOP_ID, 32'h0);
    ring_wait_response(response, 200);
    check(response.in_place && response.word0[7:0] == STATUS_RESET, "request during core reset not answered RESET in place");
    wait_ns(200.0);
    core_released();
    wait_core(10);
    reg_expect(0, TOP_LINK_MODE, 0, '1, "LINK_MODE after core reset");
    $display("ring: %0d foreign frames passed, longest wait for a response %0d cycles",
             ring_foreign_sent, ring_response_wait_max);

    // TEST MODE
    // scan_clk runs every tree, so with every tx_wclk stopped each channel's
    // tx side takes a word from its FIFO, or counts an underflow, at each
    // scan_clk edge. The pass-through runs on scan_clk too, so its fs_clk
    // check stops.
    fs_running = 1'b0;
    tx_running = 4'h0;
    wait_ns(200.0);
    begin
      logic [31:0] played [4];
      logic [31:0] underflow [4];
      logic [31:0] played_after;
      logic [31:0] underflow_after;
      longint words;
      for (int n = 0; n < 4; n++) begin
        reg_read(n + 1, CH_PLAYED_WORDS, played[n]);
        reg_read(n + 1, CH_PLAYOUT_UNDERFLOW, underflow[n]);
      end
      @(posedge scan_clk);
      test_mode = 1'b1;
      repeat (40)
        @(posedge scan_clk);
      @(negedge scan_clk);
      test_mode = 1'b0;
      wait_ns(200.0);
      for (int n = 0; n < 4; n++) begin
        reg_read(n + 1, CH_PLAYED_WORDS, played_after);
        reg_read(n + 1, CH_PLAYOUT_UNDERFLOW, underflow_after);
        words = longint'(played_after - played[n]) + longint'(underflow_after - underflow[n]);
        check(words >= 38 && words <= 42,
              $sformatf("sdi_tx%0d took %0d words in 40 scan_clk cycles of test mode", n, words));
      end
    end

    // The reset synchronizers are bypassed, so the ready ports follow the
    // core reset pin at the first scan_clk edge instead of the third.
    @(posedge scan_clk);
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    repeat (3)
      @(posedge scan_clk);
    check(rx_ready == 2'b00, "pkt_rx ready high in core reset in test mode");
    @(negedge scan_clk);
    rst_core_n = 1'b1;
    @(posedge scan_clk);
    #1.0;
    check(rx_ready == 2'b11, $sformatf("pkt_rx ready %b one scan_clk edge after core reset in test mode", rx_ready));

    // RX RESET IN TEST MODE
    // An EAV written on scan_clk aligns link 0's group. An rx reset in test
    // mode must clear both pointers of the ingest FIFO, because a write
    // pointer left standing would replay the EAV and align the group again.
    repeat (8)
      @(posedge scan_clk);
    begin
      logic [19:0] eav [4] = '{20'hFFFFF, 20'h00000, 20'h00000, 20'h9D274};
      foreach (eav[k]) begin
        @(negedge scan_clk);
        sdi_rx_data[0] = eav[k];
        sdi_rx_valid[0] = 1'b1;
      end
    end
    @(negedge scan_clk);
    sdi_rx_valid[0] = 1'b0;
    repeat (16)
      @(posedge scan_clk);
    @(negedge scan_clk);
    test_mode = 1'b0;
    wait_ns(200.0);
    reg_expect(0, TOP_DESKEW_STATUS, 32'h1, 32'h1, "DESKEW_STATUS of link 0 after an EAV in test mode");

    @(posedge scan_clk);
    test_mode = 1'b1;
    @(negedge scan_clk);
    rst_rx_n[0] = 1'b0;
    repeat (3)
      @(posedge scan_clk);
    @(negedge scan_clk);
    rst_rx_n[0] = 1'b1;
    repeat (16)
      @(posedge scan_clk);
    @(negedge scan_clk);
    test_mode = 1'b0;
    wait_ns(200.0);
    reg_expect(0, TOP_DESKEW_STATUS, 32'h0, 32'h1, "DESKEW_STATUS of link 0 after an rx reset in test mode");
  endtask

  // RING MEETS RESET
  // A core reset edge or a ring request comes at the falling ring_clk edge in
  // the middle of the cycle in which ring_in carries the given word of a
  // channel read (negative for the cycles before its first word, 4 for the
  // cycle after its last).
  task automatic ring_request_at(int word, output bit pushed);
    pushed = 1'b0;
    if (word < -1)
      return;
    ring_request(1'b0, 3, CH_ID, 32'h0);
    repeat (word + 1)
      @(negedge ring_clk);
    pushed = 1'b1;
  endtask

  task automatic ring_request_after(int word, bit pushed);
    if (pushed)
      return;
    repeat (-1 - word)
      @(negedge ring_clk);
    ring_request(1'b0, 3, CH_ID, 32'h0);
  endtask

  // a broken response leaves the monitor out of step, so the next case
  // starts from an empty ring
  task automatic ring_settle(string what);
    repeat (24)
      @(posedge ring_clk);
    check(ring_pending == 0 && ring_responses.size() == 0 && ring_collect_count == 4,
          $sformatf("%s: %0d responses pending and %0d unread afterwards", what, ring_pending, ring_responses.size()));
    ring_pending = 0;
    ring_responses.delete();
    ring_collect_count = 4;
  endtask

  // A taken request leaves its four slots empty and has its response placed
  // after them, with RESET until the core side has answered and OK from then
  // on. A request that finds the ring side seeing the core reset is answered
  // in place with RESET.
  task automatic ring_core_reset_at(int word, output logic [7:0] status);
    ring_response_t response;
    longint last_slot;
    bit pushed;
    string what;
    what = $sformatf("ring request word %0d with the core reset falling", word);
    while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_request_at(word, pushed);
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    ring_request_after(word, pushed);
    ring_wait_response(response, 200);
    status = response.word0[7:0];
    last_slot = ring_request_end + RING_LATENCY;
    check(response.address == ring_address(3, CH_ID) &&
          (status == STATUS_RESET || (status == STATUS_OK && !response.in_place && response.data == CH_ID_VALUE)),
          $sformatf("%s: answered %h %h for address %h (in place %b)",
                    what, response.word0, response.data, response.address, response.in_place));
    check(response.in_place || ring_response_start > last_slot,
          $sformatf("%s: response began in ring_out slot %0d, not after the request's last slot %0d",
                    what, ring_response_start, last_slot));
    wait_ns(200.0);
    core_released();
    wait_core(10);
    ring_settle(what);
  endtask

  // A request whose first word comes while the ring side still sees the core
  // reset is answered in place with RESET; a later one is taken and answered
  // OK, since each channel leaves reset two core cycles after the top.
  task automatic ring_core_release_at(int word, output logic [7:0] status);
    ring_response_t response;
    bit pushed;
    string what;
    what = $sformatf("ring request word %0d with the core reset rising", word);
    while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
      @(posedge ring_clk);
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    wait_ns(200.0);
    @(negedge ring_clk);
    ring_request_at(word, pushed);
    fork
      core_released();
    join_none
    ring_request_after(word, pushed);
    ring_wait_response(response, 200);
    status = response.word0[7:0];
    check(response.address == ring_address(3, CH_ID) &&
          ((response.in_place && status == STATUS_RESET) ||
           (!response.in_place && status == STATUS_OK && response.data == CH_ID_VALUE)),
          $sformatf("%s: answered %h %h for address %h (in place %b)",
                    what, response.word0, response.data, response.address, response.in_place));
    wait_core(10);
    ring_settle(what);
  endtask

  // Two writes to MATCH_B_IP, the second's first word the given number of ring
  // cycles after the first's last word. The second is answered BUSY in place
  // and not applied while the first is in progress, and otherwise taken,
  // answered OK and applied; it is always taken from 8 cycles after the
  // first's response left.
  task automatic ring_request_behind(int gap, logic [31:0] value, output logic [7:0] status,
                                     output longint distance);
    ring_response_t response;
    ring_response_t first;
    ring_response_t second;
    logic [31:0] expected;
    while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_request(1'b1, 0, TOP_MATCH_B_IP, ~value);
    repeat (gap - 1)
      ring_queue.push_back('{valid: 1'b0, first: 1'b0, data: 16'h0000});
    ring_request(1'b1, 0, TOP_MATCH_B_IP, value);
    first = '0;
    second = '0;
    for (int k = 0; k < 2; k++) begin
      ring_wait_response(response, 200);
      if (response.data == ~value)
        first = response;
      else
        second = response;
    end
    check(!first.in_place && first.word0[7:0] == STATUS_OK,
          $sformatf("first of two writes %0d ring cycles apart answered %h (in place %b)", gap, first.word0, first.in_place));
    distance = ring_request_start - first.last_slot;
    status = second.word0[7:0];
    if (second.in_place) begin
      check(status == STATUS_BUSY && distance < 8,
            $sformatf("write %0d ring cycles after a response answered %h in place", distance, second.word0));
      expected = ~value;
    end else begin
      check(status == STATUS_OK && second.data == value,
            $sformatf("write %0d ring cycles after a response answered %h %h", distance, second.word0, second.data));
      expected = value;
    end
    reg_expect(0, TOP_MATCH_B_IP, expected, '1,
               $sformatf("MATCH_B_IP after a write %0d ring cycles after a response (in place %b)", distance, second.in_place));
  endtask

  // rst_ring_n falls the given number of ring cycles after the cycle that
  // carries a write's last word (0 for that cycle itself). No response
  // leaves, and the write takes effect only if it reached the core side.
  task automatic ring_reset_after_write(int delay, logic [31:0] value, logic [31:0] held, output bit applied);
    logic [31:0] now;
    while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_request(1'b1, 0, TOP_MATCH_B_IP, value);
    repeat (4 + delay)
      @(negedge ring_clk);
    check(ring_responses.size() == 0, $sformatf("write answered within %0d ring cycles of its last word", delay));
    rst_ring_n = 1'b0;
    ring_queue.delete();
    wait_ns(150.0);
    @(negedge ring_clk);
    rst_ring_n = 1'b1;
    repeat (40)
      @(posedge ring_clk);
    check(ring_responses.size() == 0, $sformatf("write cut by a ring reset %0d cycles after its last word was answered", delay));
    ring_responses.delete();
    reg_read(0, TOP_MATCH_B_IP, now);
    check(now == value || now == held,
          $sformatf("MATCH_B_IP reads %h after a write of %h cut by a ring reset, held %h before", now, value, held));
    applied = (now == value);
  endtask

  // ring requests that meet a reset edge or another request
  task automatic ring_meetings();
    // core reset falling from before a channel read's first word until after
    // its response, then rising from before its first word until after it
    begin
      logic [7:0] status;
      bit answered;
      bit refused;
      int first_ok;
      int first_refused;
      answered = 1'b0;
      first_ok = 99;
      for (int word = -3; word <= 20; word++) begin
        ring_core_reset_at(word, status);
        check(!(answered && status == STATUS_RESET),
              $sformatf("ring request word %0d with the core reset falling: RESET after an earlier reset was answered OK", word));
        if (status == STATUS_OK && !answered)
          first_ok = word;
        answered |= (status == STATUS_OK);
      end
      check(answered, "no core reset fell late enough to let the read be answered");
      refused = 1'b0;
      first_refused = 99;
      for (int word = -8; word <= 3; word++) begin
        ring_core_release_at(word, status);
        check(!(refused && status == STATUS_OK),
              $sformatf("ring request word %0d with the core reset rising: taken after an earlier release was answered RESET", word));
        if (status == STATUS_RESET && !refused)
          first_refused = word;
        refused |= (status == STATUS_RESET);
      end
      check(refused && status == STATUS_RESET, "no core reset rose late enough to refuse the read");
      $display("ring: a channel read is answered OK from a core reset falling in the cycle of word %0d, RESET from one rising in the cycle of word %0d",
               first_ok, first_refused);
    end

    // a request for this node soon after the previous response
    begin
      logic [7:0] status;
      longint distance;
      int busy;
      int taken;
      busy = 0;
      taken = 0;
      for (int gap = 1; gap <= 24; gap++) begin
        ring_request_behind(gap, 32'(random.next()), status, distance);
        check(!(busy > 0 && taken > 0 && status == STATUS_BUSY),
              $sformatf("write %0d ring cycles behind another answered BUSY after a closer one was taken", gap));
        if (status == STATUS_BUSY)
          busy++;
        else
          taken++;
      end
      check(busy > 0 && taken > 0, $sformatf("writes 1 to 24 ring cycles behind another: %0d BUSY, %0d taken", busy, taken));
      $display("ring: writes 1 to 24 ring cycles behind another, %0d answered BUSY and %0d taken", busy, taken);
    end

    // ring reset after a write's last word
    begin
      logic [31:0] held;
      bit applied;
      bit any_applied;
      bit any_lost;
      int first_applied;
      any_applied = 1'b0;
      any_lost = 1'b0;
      first_applied = 99;
      reg_read(0, TOP_MATCH_B_IP, held);
      for (int delay = 0; delay <= 10; delay++) begin
        logic [31:0] value;
        value = 32'(random.next());
        ring_reset_after_write(delay, value, held, applied);
        check(!(any_applied && !applied),
              $sformatf("ring reset %0d cycles after a write's last word: lost after an earlier one took effect", delay));
        if (applied && !any_applied)
          first_applied = delay;
        any_applied |= applied;
        any_lost |= !applied;
        if (applied)
          held = value;
      end
      check(any_applied && any_lost, $sformatf("ring resets after a write: some applied %b, some lost %b", any_applied, any_lost));
      $display("ring: a write cut by a ring reset takes effect from %0d ring cycles after its last word", first_applied);
    end
  endtask

  // RX_ENABLE RISING AND A HEADER
  // A copy taken with rx_enable high stops after word 3 while rx_enable falls,
  // and its header reaches pkt_rxa at a chosen distance from the write that
  // raises rx_enable again. With the table unacquired the header acquires on
  // either side of the rise, but not in the cycle of the rise. With the table
  // acquired and the header outside the window, it counts in
  // RX_OUT_OF_WINDOW up to and in the cycle of the rise, and acquires after.
  task automatic enable_meets_header(int n, int low, int high);
    int hole;
    int holes;
    int turn;
    hole = -1;
    holes = 0;
    turn = high + 1;
    for (int acquired = 0; acquired < 2; acquired++)
      for (int offset = low; offset <= high; offset++) begin
        rx_desc_t d;
        logic [15:0] seq;
        logic [31:0] acquisitions;
        logic [31:0] outside;
        longint request;
        reg_write(n + 1, CH_CTRL, 0);
        reg_write(n + 1, CH_CTRL, CTRL_RX);
        seq = 16'(random.next());
        d = '0;
        d.channel = n;
        d.timestamp = 32'(longint'(media_now())) + 32'd10000000;
        d.last_word = DATAGRAM_WORDS - 1;
        if (acquired) begin
          d.seq = seq;
          d.start_cycle = cycle + 10;
          rx_queue_insert(0, d);
          wait (rx_queue_a.size() == 0 && !rx_active[0]);
        end
        clear_counter(n + 1, CH_ACQUISITIONS);
        clear_counter(n + 1, CH_RX_OUT_OF_WINDOW);
        d.seq = seq + 16'd100;
        d.stall_at = 4;
        d.stall_cycles = 1000000;
        d.start_cycle = cycle + 10;
        rx_queue_insert(0, d);
        wait (rx_active[0] && rx_word_index[0] == 4);
        reg_write(n + 1, CH_CTRL, 0);

        // the header leaves when the stall is cut short
        while (ring_since_reset < ring_response_end + 9 || ring_queue.size() > 0)
          @(posedge ring_clk);
        ring_request_seen = 1'b0;
        ring_request(1'b1, n + 1, CH_CTRL, CTRL_RX);
        wait (ring_request_seen);
        request = ring_request_cycle;
        while (cycle < request + offset - 1)
          @(posedge core_clk);
        rx_stall_left[0] = 0;
        begin
          ring_response_t response;
          ring_wait_response(response, 200);
        end
        wait (!rx_active[0]);
        wait_ns(300.0);
        check(rx_header_cycle[n][rx_header_cycle[n].size() - 1] == request + offset,
              $sformatf("header meant for %0d cycles after the rx_enable write came after %0d",
                        offset, rx_header_cycle[n][rx_header_cycle[n].size() - 1] - request));
        reg_read(n + 1, CH_ACQUISITIONS, acquisitions);
        reg_read(n + 1, CH_RX_OUT_OF_WINDOW, outside);
        if (!acquired) begin
          check(acquisitions <= 1 && outside == 0,
                $sformatf("header %0d cycles after the rx_enable write to an unacquired table: %0d acquisitions, %0d outside",
                          offset, acquisitions, outside));
          if (acquisitions == 0) begin
            hole = offset;
            holes++;
          end
        end else begin
          check((acquisitions == 0 && outside == 1) || (acquisitions == 1 && outside == 0),
                $sformatf("header %0d cycles after the rx_enable write to an acquired table: %0d acquisitions, %0d outside",
                          offset, acquisitions, outside));
          check(!(turn <= high && acquisitions == 0),
                $sformatf("header %0d cycles after the rx_enable write counted outside after an earlier one acquired", offset));
          if (acquisitions == 1 && turn > high)
            turn = offset;
        end
      end
    check(holes == 1 && hole > low && hole < high,
          $sformatf("%0d headers did not acquire an unacquired table around the rx_enable rise, the last at %0d", holes, hole));
    check(turn == hole + 1,
          $sformatf("header to an acquired table acquires from %0d cycles after the rx_enable write, the rise is at %0d", turn, hole));
    $display("rx_enable rise: a header %0d cycles after the write is dropped with the table", hole);
    reg_write(n + 1, CH_CTRL, 0);
  endtask

  // SHORT END AND A SECOND COPY
  // A's copy of each number ends short at word 5, and B's whole copy follows
  // it by 0 to 6 cycles. B's copy joins the filling slot, or, once A's end has
  // freed it, claims it afresh, in the cycle of the end too; either way B
  // fills the slot, so a third copy counts as a duplicate. B itself counts
  // as one only while A's copy was still writing.
  task automatic short_end_meets_copy(int n);
    rx_desc_t d;
    logic [15:0] seq;
    logic [31:0] duplicates;
    logic [31:0] short_copies;
    logic [31:0] duplicates_before;
    int joined;
    int claimed;
    reg_write(n + 1, CH_CTRL, 0);
    reg_write(n + 1, CH_CTRL, CTRL_RX);
    clear_counter(n + 1, CH_RX_DUPLICATES);
    clear_counter(n + 1, CH_RX_SHORT);
    seq = 16'(random.next());
    d = '0;
    d.channel = n;
    d.timestamp = 32'(longint'(media_now())) + 32'd10000000;
    d.last_word = DATAGRAM_WORDS - 1;
    d.seq = seq;
    d.start_cycle = cycle + 10;
    rx_queue_insert(0, d);
    wait (rx_queue_a.size() == 0 && !rx_active[0]);
    joined = 0;
    claimed = 0;
    duplicates_before = 0;
    for (int k = 0; k < 7; k++) begin
      d.seq = seq + 16'(1 + k);
      d.last_word = 5;
      d.start_cycle = cycle + 10;
      rx_queue_insert(0, d);
      d.last_word = DATAGRAM_WORDS - 1;
      d.start_cycle = cycle + 10 + k;
      rx_queue_insert(1, d);
      d.start_cycle = cycle + 400;
      rx_queue_insert(0, d);
      wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
      wait_ns(300.0);
      reg_read(n + 1, CH_RX_DUPLICATES, duplicates);
      reg_read(n + 1, CH_RX_SHORT, short_copies);
      check(short_copies == 1 + k && (duplicates - duplicates_before == 1 || duplicates - duplicates_before == 2),
            $sformatf("copy %0d cycles behind one that ends short at word 5: %0d duplicates, %0d short copies in all",
                      k, duplicates - duplicates_before, short_copies));
      check(!(claimed > 0 && duplicates - duplicates_before == 2),
            $sformatf("copy %0d cycles behind one that ends short joined it after a closer copy claimed the slot", k));
      if (duplicates - duplicates_before == 2)
        joined++;
      else
        claimed++;
      duplicates_before = duplicates;
    end
    check(joined > 0 && claimed > 0, $sformatf("copies behind short ones: %0d joined, %0d claimed", joined, claimed));
    $display("short end: copies 0 to %0d cycles behind joined the slot, the later ones claimed it", joined - 1);
    reg_write(n + 1, CH_CTRL, 0);
  endtask

  // RELEASE AND HEADERS FOR P AND P + 8
  // The copy on A that acquires has a timestamp already passed, so playout
  // releases its slot p silently once the copy is complete. Near that cycle a
  // second copy of p on A and a header for p + 8 on B come in one cycle. Up
  // to and in the cycle of the release both see the old window: p counts as
  // a duplicate and p + 8 as outside. After it, p counts as outside and p + 8
  // claims the freed slot, so A's copy of p + 8 that follows is a duplicate.
  // A's second copy can start only after the first one's word 177, so the
  // header comes no earlier than cycle 182 of the first. Every copy of p
  // starts in the same phase of the four-cycle bank rotation, which sets
  // when its slot is released.
  task automatic release_meets_header(int n, int low, int high);
    int turn;
    turn = high + 1;
    for (int offset = low; offset <= high; offset++) begin
      rx_desc_t d;
      logic [15:0] seq;
      logic [31:0] outside;
      logic [31:0] duplicates;
      logic [31:0] later;
      longint start;
      bit after;
      reg_write(n + 1, CH_CTRL, 0);
      reg_write(n + 1, CH_CTRL, CTRL_RX);
      clear_counter(n + 1, CH_RX_OUT_OF_WINDOW);
      clear_counter(n + 1, CH_RX_DUPLICATES);
      seq = 16'(random.next());
      start = cycle + 10;
      start += (4 - start % 4) % 4;
      d = '0;
      d.channel = n;
      d.seq = seq;
      d.timestamp = 32'(longint'(media_now())) - 32'd20000;
      d.last_word = DATAGRAM_WORDS - 1;
      d.start_cycle = start;
      rx_queue_insert(0, d);
      d.start_cycle = start + offset - 4;
      rx_queue_insert(0, d);
      d.seq = seq + 16'd8;
      d.timestamp = 32'(longint'(media_now())) + 32'd10000000;
      rx_queue_insert(1, d);
      wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
      wait_ns(300.0);
      check(rx_header_cycle[n][rx_header_cycle[n].size() - 1] == start + offset,
            $sformatf("headers for p and p + 8 meant for cycle %0d of the copy of p came in cycle %0d",
                      offset, rx_header_cycle[n][rx_header_cycle[n].size() - 1] - start));
      reg_read(n + 1, CH_RX_OUT_OF_WINDOW, outside);
      reg_read(n + 1, CH_RX_DUPLICATES, duplicates);
      d.start_cycle = cycle + 10;
      rx_queue_insert(0, d);
      wait (rx_queue_a.size() == 0 && !rx_active[0]);
      wait_ns(300.0);
      reg_read(n + 1, CH_RX_DUPLICATES, later);
      after = (outside == 1 && duplicates == 0 && later == 1);
      check(after || (outside == 1 && duplicates == 1 && later == 1),
            $sformatf("headers for p and p + 8 in cycle %0d of the copy of p: %0d outside, %0d duplicates, then %0d",
                      offset, outside, duplicates, later));
      check(!(turn <= high && !after),
            $sformatf("headers for p and p + 8 in cycle %0d of the copy of p saw the old window after earlier ones saw the new",
                      offset));
      if (after && turn > high)
        turn = offset;
    end
    check(turn > low && turn <= high, $sformatf("headers for p and p + 8 in cycles %0d to %0d of the copy of p see the new window from %0d",
                                                low, high, turn));
    $display("release: headers for p and p + 8 see the new window from cycle %0d of the copy of p", turn);
    reg_write(n + 1, CH_CTRL, 0);
  endtask

  // FLUSH AND HEADER IN ONE CYCLE
  // With FLUSH_QUIET at 0 the eighth header outside the window flushes. On
  // channel n, after an acquisition and seven headers ahead of the window on
  // A, the eighth meets a header in the window on B and nothing is flushed;
  // after six more, both paths send one outside in the same cycle, which
  // flushes, and the next header acquires.
  task automatic flush_meets_header(int n);
    rx_desc_t d;
    rx_desc_t other;
    logic [15:0] seq;
    longint start;
    reg_write(n + 1, CH_FLUSH_QUIET, 0);
    reg_write(n + 1, CH_CTRL, CTRL_RX);
    clear_counter(n + 1, CH_ACQUISITIONS);
    clear_counter(n + 1, CH_RX_OUT_OF_WINDOW);
    clear_counter(n + 1, CH_RX_DUPLICATES);
    seq = 16'(random.next());
    d = '0;
    d.channel = n;
    d.timestamp = 32'(longint'(media_now()));
    d.last_word = DATAGRAM_WORDS - 1;
    start = cycle + 10;
    for (int k = 0; k < 9; k++) begin
      d.seq = (k == 0) ? seq : seq + 16'(100 + k);
      d.start_cycle = start + 200 * k;
      rx_queue_insert(0, d);
    end
    other = d;
    other.seq = seq + 16'd1;
    rx_queue_insert(1, other);
    wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
    wait_ns(300.0);
    reg_expect(n + 1, CH_ACQUISITIONS, 1, '1, $sformatf("ACQUISITIONS %0d after an in-window header met the eighth outside", n));
    reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, 8, '1, $sformatf("RX_OUT_OF_WINDOW %0d after eight headers outside", n));

    start = cycle + 10;
    for (int k = 0; k < 8; k++) begin
      d.seq = seq + 16'(200 + k);
      d.start_cycle = start + 200 * k;
      rx_queue_insert(0, d);
    end
    other = d;
    other.seq = seq + 16'd300;
    other.start_cycle = start + 200 * 6;
    rx_queue_insert(1, other);
    wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);
    wait_ns(300.0);
    reg_expect(n + 1, CH_ACQUISITIONS, 2, '1, $sformatf("ACQUISITIONS %0d after a flush by headers on both paths in one cycle", n));
    reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, 16, '1, $sformatf("RX_OUT_OF_WINDOW %0d after the flush by both paths", n));
    reg_expect(n + 1, CH_RX_DUPLICATES, 0, '1, $sformatf("RX_DUPLICATES %0d in the flush run", n));
    reg_write(n + 1, CH_CTRL, 0);
    reg_write(n + 1, CH_FLUSH_QUIET, 6820);
  endtask

  // A read returns the value before an event of its decode cycle, and a clear
  // keeps an event of its decode cycle. With the ring clock at two core cycles
  // the decode cycle is fixed relative to the request, so at every offset
  // exactly one of the two sees the event.
  task automatic counter_same_cycle();
    logic [31:0] value;
    rx_desc_t d;
    int seen_by_read [24];
    int kept_by_clear [24];
    int read_hits;
    int clear_hits;
    longint request_cycle;
    reg_write(0, TOP_MATCH_A_PORT, 32'h0);
    for (int mode = 0; mode < 2; mode++)
      for (int offset = 0; offset < 24; offset++) begin
        clear_counter(0, TOP_RX_UNMATCHED_A);
        wait_ns(300.0);
        while (ring_since_reset < ring_response_end + 9)
          @(posedge ring_clk);
        ring_request_seen = 1'b0;
        if (mode == 0)
          ring_request(1'b0, 0, TOP_RX_UNMATCHED_A, 32'h0);
        else
          ring_request(1'b1, 0, TOP_RX_UNMATCHED_A, 32'h0);
        wait (ring_request_seen);
        request_cycle = ring_request_cycle;
        d = '0;
        d.channel = -1;
        d.last_word = DATAGRAM_WORDS - 1;
        d.start_cycle = request_cycle + offset;
        rx_queue_insert(0, d);
        begin
          ring_response_t response;
          ring_wait_response(response, 200);
          value = response.data;
        end
        wait_ns(1800.0);
        if (mode == 0) begin
          seen_by_read[offset] = value;
        end else begin
          reg_read(0, TOP_RX_UNMATCHED_A, value);
          kept_by_clear[offset] = value;
        end
      end
    read_hits = 0;
    clear_hits = 0;
    for (int offset = 0; offset < 24; offset++) begin
      check(seen_by_read[offset] <= 1 && kept_by_clear[offset] <= 1 &&
            seen_by_read[offset] + kept_by_clear[offset] == 1,
            $sformatf("counter event at offset %0d: read saw %0d, count after clear %0d",
                      offset, seen_by_read[offset], kept_by_clear[offset]));
      read_hits += seen_by_read[offset];
      clear_hits += kept_by_clear[offset];
    end
    check(read_hits > 0 && clear_hits > 0, "the offsets did not cross the decode cycle");
    $display("counter event seen by a read at %0d of 24 offsets, kept by a clear at %0d", read_hits, clear_hits);
  endtask

  // RESETS IN TRAFFIC
  int rx_ready_edges [2] = '{default: 0};
  int freq_in_tx_reset [4] = '{default: 0};
  int tx_reset_cycles [4] = '{default: 0};

  // pkt_rx ready is low in core reset and high from one cycle after the logic leaves it
  for (genvar p = 0; p < 2; p++) begin : g_ready_check
    always @(posedge core_clk) begin
      if (!rst_core_n) begin
        if (core_reset_held)
          check(!rx_ready[p], $sformatf("pkt_rx%s_ready high in core reset", p == 0 ? "a" : "b"));
        rx_ready_edges[p] = 0;
      end else begin
        rx_ready_edges[p]++;
        if (rx_ready_edges[p] > 4)
          check(rx_ready[p], $sformatf("pkt_rx%s_ready low out of reset", p == 0 ? "a" : "b"));
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_core_n && core_reset_held)
      check(!pkt_tx_valid, "pkt_tx_valid high in core reset");
    core_reset_held <= !rst_core_n;
  end

  // freq_valid stays low while the tx side is in reset, once the core side has seen it
  for (genvar n = 0; n < 4; n++) begin : g_tx_reset_freq
    always @(posedge core_clk) begin
      tx_reset_cycles[n] = rst_tx_n[n] ? 0 : tx_reset_cycles[n] + 1;
      if (tx_reset_cycles[n] > 4 && freq_valid[n])
        freq_in_tx_reset[n]++;
    end
  end

  task automatic pulse_reset(string which, int index, real length);
    case (which)
      "core": rst_core_n = 1'b0;
      "rx": rst_rx_n[index] = 1'b0;
      "tx": rst_tx_n[index] = 1'b0;
      "fs": rst_fs_n = 1'b0;
      "ring": rst_ring_n = 1'b0;
      default: fail("no such reset");
    endcase
    if (which == "core")
      media_valid = 1'b0;
    wait_ns(length);
    case (which)
      "core": core_released();
      "rx": rst_rx_n[index] = 1'b1;
      "tx": rst_tx_n[index] = 1'b1;
      "fs": rst_fs_n = 1'b1;
      "ring": rst_ring_n = 1'b1;
      default: ;
    endcase
  endtask

  // a request whose first word is taken in the first ring cycle after the reset
  task automatic ring_reset_then_request();
    ring_response_t response;
    ring_request(1'b0, 0, 2, 32'h0);
    wait (ring_queue.size() == 2);
    rst_ring_n = 1'b0;
    ring_queue.delete();
    ring_responses.delete();
    wait_ns(120.0);
    @(negedge ring_clk);
    ring_request(1'b0, 0, TOP_ID, 32'h0);
    @(posedge ring_clk);
    #1.0;
    rst_ring_n = 1'b1;
    ring_unknown_until = 5;
    ring_maybe_pending = 1'b1;
    repeat (60) @(posedge ring_clk);
    if (ring_responses.size() > 0) begin
      response = ring_responses.pop_front();
      check(response.word0[7:0] == STATUS_OK && response.data == TOP_ID_VALUE,
            $sformatf("request in the first cycle after ring reset answered %h %h", response.word0, response.data));
    end
    ring_maybe_pending = 1'b0;
    reg_expect(0, TOP_ID, TOP_ID_VALUE, '1, "ID after ring reset");
  endtask

  // everything the core side held is gone: configure again and restart the checks
  task automatic restart_after_core_reset(bit [3:0] tx_mask, bit [3:0] rx_mask);
    reg_expect(0, TOP_TX_GRANTS, 0, '1, "TX_GRANTS after core reset");
    reg_expect(1, CH_FRAME_WORDS, 2475000, '1, "FRAME_WORDS after core reset");
    for (int n = 0; n < 4; n++) begin
      tx_seen[n] = 0;
      tx_skipped[n] = 0;
      rx_sent_a[n] = 0;
      rx_sent_b[n] = 0;
      rx_generated[n] = 0;
      expect_acquisitions[n] = 0;
      expect_format_errors[n] = 0;
      if (rx_mask[n])
        configure_match(n);
    end
    for (int n = 0; n < 4; n++) begin
      if (tx_mask[n]) begin
        tx_fresh[n] = 1'b1;
        tx_restart(n, 0, link_frame[n] + 3);
        tx_dirty_closing[n] = 1'b0;
        tx_ts_chain[n] = 1'b0;
        link_disturbed(n);
      end
      if (tx_mask[n] || rx_mask[n])
        configure_channel(n, (tx_mask[n] ? CTRL_TX : 0) | (rx_mask[n] ? CTRL_RX : 0) | CTRL_DPLL);
    end
    for (int n = 0; n < 4; n++) begin
      if (rx_mask[n])
        start_source(n, rx_frame[n] + 2, 16'(random.next()));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int count;
    longint played_before;
    watchdog_ns = 1.0e6;
    ring_period = 12.5;
    tx_running = 4'b1100;
    for (int n = 0; n < 4; n++) begin
      link_format[n] = new(250, 6, 40);
      rx_format[n] = new(250, 6, 40);
      rx_model[n] = new(rx_format[n], rx_seed[n]);
    end
    bring_up(4'hF, 4'hC, CTRL_DPLL);
    start_streams(4'hF, 4'hC, 0);
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3] &&
          mon_state[2] == MON_LOCKED && mon_state[3] == MON_LOCKED);

    // frame-store reset at its minimum length
    wait_ns(real'(random.range(0, 1000)));
    pulse_reset("fs", 0, 23.0);
    wait_ns(200.0);
    check(fs_following, "fs_out did not follow fs_in after its reset");

    // ring reset during a request, and a request in the first cycle after it
    ring_reset_then_request();
    reg_expect(0, TOP_MATCH_A_IP + 4, rx_match_ip[0][2], '1, "MATCH_A_IP 2 kept through ring reset");

    // rx reset at its minimum length in the middle of a frame on link 1
    wait (link_index[1] == 700);
    wait_ns(real'(random.range(0, 13)));
    clear_counter(0, TOP_DESKEW_FLUSHES);
    tx_restart(1, 1, link_frame[1] + 2);
    pulse_reset("rx", 1, 41.0);
    link_disturbed(1);
    wait (tx_locked[1]);
    check(tx_locked[1], "channel 1 has not found a whole frame after its rx reset");
    reg_expect(0, TOP_DESKEW_FLUSHES, 1, '1, "DESKEW_FLUSHES after an rx reset");
    expect_format_errors[1]++;

    // rx reset of 5 us, with the status read while it lasts
    wait (link_index[1] == 300);
    tx_restart(1, 1, link_frame[1] + 2);
    rst_rx_n[1] = 1'b0;
    reg_expect(2, CH_STATUS, 32'h4, 32'h4, "STATUS rx reset bit");
    reg_expect(0, TOP_DESKEW_STATUS, 32'h0, 32'h2, "DESKEW_STATUS of link 1 in rx reset");
    wait_ns(5000.0 - 2000.0);
    rst_rx_n[1] = 1'b1;
    link_disturbed(1);
    wait (tx_locked[1]);
    check(tx_locked[1], "channel 1 has not found a whole frame after a 5 us rx reset");
    expect_format_errors[1]++;
    reg_expect(2, CH_TX_FORMAT_ERRORS, expect_format_errors[1], '1, "TX_FORMAT_ERRORS 1 after rx resets");

    // link 0's packer cases run alongside the tx resets of channel 2
    quiet_link_start(0);

    // tx reset at its minimum length, then 5 us, 60 us and one datagram
    // longer, so the two long ones rejoin at datagrams of different bit phase
    for (int k = 0; k < 4; k++) begin
      real length;
      length = (k == 0) ? 41.0 : (k == 1) ? 5000.0 : (k == 2) ? 60000.0 : 60000.0 + datagram_ns(2);
      wait_ns(real'(random.range(0, 3000)));
      count = freq_count[2];
      rst_tx_n[2] = 1'b0;
      if (k == 2) begin
        reg_expect(3, CH_STATUS, 32'h2, 32'h2, "STATUS tx reset bit");
        wait_ns(length - 3000.0);
      end else begin
        wait_ns(length);
      end
      rst_tx_n[2] = 1'b1;
      played_before = mon_checked[2];
      if (k == 2) begin
        reg_read(3, CH_PLAYED_WORDS, value);
        check(value <= 400, $sformatf("PLAYED_WORDS %0d soon after a tx reset", value));
      end
      wait_played_frames(2, 1);
      check(freq_count[2] > count, "no frequency word after a tx reset");
    end
    check(freq_in_tx_reset[2] == 0, $sformatf("%0d frequency words during tx reset", freq_in_tx_reset[2]));
    reg_expect(3, CH_PLAYOUT_FILL, 0, '1, "PLAYOUT_FILL 2 after tx resets");
    reg_expect(3, CH_RX_OUT_OF_WINDOW, 0, '1, "RX_OUT_OF_WINDOW 2 after tx resets");
    quiet_link_finish(0);

    // core reset at its minimum length with a datagram in flight on A, a ring
    // request answered RESET, and datagrams offered in the first cycle after
    rx_on[2] = 1'b0;
    rx_on[3] = 1'b0;
    for (int n = 0; n < 4; n++)
      mon_state[n] = MON_OFF;
    wait (rx_queue_a.size() == 0 && rx_queue_b.size() == 0 && !rx_active[0] && !rx_active[1]);

    // The sources have stopped, so the datagram in flight is an unmatched one
    // of our own, and the reset falls 2 ns after a tx_wclk edge that played a
    // word on sdi_tx2 while that datagram is past its word 60.
    begin
      bit reset_placed;
      reset_placed = 1'b0;
      for (int attempt = 0; attempt < 8 && !reset_placed; attempt++) begin
        rx_desc_t d;
        d = '0;
        d.channel = -1;
        d.last_word = DATAGRAM_WORDS - 1;
        d.start_cycle = cycle + 1;
        rx_queue_insert(0, d);
        wait (rx_active[0] && rx_word_index[0] > 60);
        while (rx_active[0] && !reset_placed) begin
          @(posedge tx_wclk[2]);
          #2.0;
          reset_placed = (sdi_tx_data[2] != BLANK_WORD) && rx_active[0];
        end
        wait (reset_placed || !rx_active[0]);
      end
      check(reset_placed, "no word played on sdi_tx2 while a datagram was in flight on A");
    end
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    ring_request(1'b0, 3, CH_ID, 32'h0);
    wait_ns(120.0);
    begin
      ring_response_t response;
      ring_wait_response(response, 50);
      check(response.in_place && response.word0[7:0] == STATUS_RESET, "request in core reset not answered RESET in place");
    end
    @(negedge core_clk);
    core_released();
    begin
      rx_desc_t d;
      d = '0;
      d.channel = -1;
      d.last_word = DATAGRAM_WORDS - 1;
      d.start_cycle = cycle + 1;
      rx_queue_insert(1, d);
      d.start_cycle = cycle + 200;
      rx_queue_insert(0, d);
    end
    wait_ns(4000.0);
    reg_expect(0, TOP_RX_UNMATCHED_A, 1, '1, "RX_UNMATCHED_A after core reset");
    reg_expect(0, TOP_RX_UNMATCHED_B, 1, '1, "RX_UNMATCHED_B after core reset");
    restart_after_core_reset(4'hF, 4'hC);
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3]);
    wait_all_tx(4'hF, 1);
    wait_played_frames(2, 1);
    wait_played_frames(3, 1);
    stop_streams(4'hF, 4'hC);
    for (int n = 0; n < 4; n++) begin
      expect_duplicates[n] = rx_generated[n];
      check_channel_counters(n, 1'b1, n >= 2);
    end
  endtask

  // RESET SWEEP
  // Each reset alone at its minimum length, and all together, asserted at a
  // sweep of instants across the crossings of a word, from a start set by the seed.
  task automatic run_reset_sweep();
    real offset;
    watchdog_ns = 1.0e6;
    ring_period = 12.5;
    tx_running = 4'b1100;
    for (int n = 0; n < 4; n++) begin
      link_format[n] = new(250, 6, 40);
      rx_format[n] = new(250, 6, 40);
      rx_model[n] = new(rx_format[n], rx_seed[n]);
    end
    bring_up(4'hF, 4'hC, CTRL_DPLL);
    start_streams(4'hF, 4'hC, 0);
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3] &&
          mon_state[2] == MON_LOCKED && mon_state[3] == MON_LOCKED);

    // rx resets across the ingest crossing of a word: rx_wclk edge, Gray
    // pointer through two core flops, read
    offset = real'(random.range(0, 3000)) / 1000.0;
    for (int k = 0; k < 8; k++) begin
      int n;
      n = k % 4;
      wait (link_index[n] % 250 == 100 + 13 * k);
      @(posedge rx_wclk[n]);
      wait_ns(offset + 4.1 * real'(k));
      tx_restart(n, 1, link_frame[n] + 2);
      pulse_reset("rx", n, 41.0);
      link_disturbed(n);
      expect_format_errors[n]++;
    end
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3]);
    wait_all_tx(4'hF, 1);

    // tx resets across the playout crossing: core write, Gray pointer through two tx flops
    for (int k = 0; k < 8; k++) begin
      int n;
      n = 2 + k % 2;
      wait_ns(real'(random.range(2000, 4000)));
      @(posedge core_clk);
      wait_ns(offset + 4.4 * real'(k));
      pulse_reset("tx", n, 41.0);
    end
    wait_played_frames(2, 1);
    wait_played_frames(3, 1);
    reg_expect(3, CH_PLAYOUT_FILL, 0, '1, "PLAYOUT_FILL 2 after tx resets");
    reg_expect(4, CH_PLAYOUT_FILL, 0, '1, "PLAYOUT_FILL 3 after tx resets");
    tx_resets_at_slot_end(2);

    // every reset together at the longest minimum length, from the running state
    rx_on[2] = 1'b0;
    rx_on[3] = 1'b0;
    for (int n = 0; n < 4; n++)
      mon_state[n] = MON_OFF;
    @(posedge core_clk);
    wait_ns(offset);
    rst_rx_n = 4'h0;
    rst_tx_n = 4'h0;
    rst_fs_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    media_valid = 1'b0;
    ring_queue.delete();
    wait_ns(120.0);
    rst_rx_n = 4'hF;
    rst_tx_n = 4'hF;
    rst_fs_n = 1'b1;
    rst_ring_n = 1'b1;
    core_released();
    rx_queue_a.delete();
    rx_queue_b.delete();
    wait_ns(2000.0);
    restart_after_core_reset(4'hF, 4'hC);
    wait (tx_locked[0] && tx_locked[1] && tx_locked[2] && tx_locked[3]);
    wait_all_tx(4'hF, 1);
    wait_played_frames(2, 1);
    wait_played_frames(3, 1);
    stop_streams(4'hF, 4'hC);
    for (int n = 0; n < 4; n++) begin
      expect_duplicates[n] = rx_generated[n];
      check_channel_counters(n, 1'b1, n >= 2);
    end
  endtask

  // TX RESETS AT A SLOT'S END
  // PLAYOUT_DELAY 12 ticks lower makes every slot late, so the slot after a
  // cut one is already due when the cut one has been read. A tx reset at its
  // minimum length then falls while the last 20 to 40 words of a slot leave
  // sdi_tx, one position in each of 21 slots. Its later words must not come
  // back as data with the rejoin slot, which the strict rejoin check and the
  // rejoin slot check judge.
  task automatic tx_resets_at_slot_end(int n);
    playout_delay[n] = playout_delay[n] - 12;
    reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
    wait_played_frames(n, 1);
    for (int k = 0; k < 21; k++) begin
      int left;
      left = 0;
      while (left != 20 + k) begin
        int dgram;
        int last;
        @(posedge tx_wclk[n]);
        if (mon_state[n] == MON_LOCKED) begin
          dgram = 0;
          for (int d = 1; d < rx_format[n].datagrams_per_frame(); d++)
            if (rx_first_word(d) <= mon_index[n])
              dgram = d;
          last = (dgram + 1 == rx_format[n].datagrams_per_frame()) ? rx_model[n].frame_length :
                 int'(longint'(dgram + 1) * PAYLOAD_BITS / 20);
          left = last - mon_index[n];
        end
      end
      wait_ns(real'(random.range(0, 13000)) / 1000.0);
      pulse_reset("tx", n, 41.0);
      wait (mon_state[n] == MON_SEARCH);
      wait (mon_state[n] == MON_LOCKED);
    end
    reg_expect(n + 1, CH_PLAYOUT_FILL, 0, '1, $sformatf("PLAYOUT_FILL %0d after tx resets at a slot's end", n));
  endtask

  // RX SKID BUFFER
  // Path B sends copies 20 to 23 words long, then 7 words long, each cut by
  // the next datagram's first word with no gap, at each of the four bank
  // phases, and path A's copies come late. Every copy is legal input, so each
  // must be received whole.
  task automatic run_rx_overflow();
    int n = 0;
    logic [15:0] first;
    rx_plan_t plan;
    watchdog_ns = 1.5e6;
    fs_running = 1'b0;
    rx_running = 4'h0;
    tx_running = 4'b1 << n;
    rx_delay_a[n] = 60;
    rx_delay_b[n] = 60;
    first = 16'h1000;
    for (int k = 0; k < 20; k++) begin
      plan = '0;
      plan.cut_b = k < 16 ? 20 + k / 4 : 6;
      plan.open_b = 1'b1;
      plan.chain_b = 1;
      plan.phase_b = 1 + k % 4;
      plan.extra_a = 300;
      rx_plan[n][seq_key(first + 16'(4 + 2 * k))] = plan;
      plan = '0;
      plan.sent_b = 1'b1;
      plan.lose_a = 1'b1;
      rx_plan[n][seq_key(first + 16'(5 + 2 * k))] = plan;
    end
    bring_up(4'h0, 4'b1 << n, 0);
    start_source(n, 0, first);
    wait (rx_seq[n] == first + 16'd48);
    stop_streams(4'h0, 4'b1 << n);
    reg_expect(n + 1, CH_RX_SHORT, 20, '1, "RX_SHORT");
  endtask

  // Path A sends copies 7 and 23 words long, each cut by the next number's
  // first word with no gap, at each of the four bank phases. The copy behind
  // each cut one is whole and path B loses it, so it alone fills its slot and
  // every word of it is played. B's copies of the cut numbers come late.
  task automatic run_rx_cut_ends();
    int n = 0;
    logic [15:0] first;
    rx_plan_t plan;
    watchdog_ns = 1.0e6;
    fs_running = 1'b0;
    rx_running = 4'h0;
    tx_running = 4'b1 << n;
    rx_delay_a[n] = 60;
    rx_delay_b[n] = 60;
    first = 16'h2000;
    for (int k = 0; k < 8; k++) begin
      plan = '0;
      plan.cut_a = k < 4 ? 6 : 22;
      plan.open_a = 1'b1;
      plan.chain_a = 1;
      plan.whole_a = 1'b1;
      plan.phase_a = 1 + k % 4;
      plan.extra_b = 300;
      rx_plan[n][seq_key(first + 16'(4 + 2 * k))] = plan;
      plan = '0;
      plan.sent_a = 1'b1;
      plan.lose_b = 1'b1;
      rx_plan[n][seq_key(first + 16'(5 + 2 * k))] = plan;
    end
    bring_up(4'h0, 4'b1 << n, 0);
    start_source(n, 0, first);
    wait (rx_seq[n] == first + 16'd24);
    stop_streams(4'h0, 4'b1 << n);
    reg_expect(n + 1, CH_RX_SHORT, 8, '1, "RX_SHORT");
  endtask
