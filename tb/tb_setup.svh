  // SETUP
  bit          media_valid = 0;
  int          dpll_gain [4] = '{default: 0};
  int          chan_ctrl [4] = '{default: 0};
  int          expect_acquisitions [4] = '{default: 0};
  int          expect_duplicates [4] = '{default: 0};
  int          expect_short [4] = '{default: 0};
  int          expect_out_of_window [4] = '{default: 0};
  int          expect_fill [4] = '{default: 0};
  int          expect_format_errors [4] = '{default: 0};

  bit          underflow_cleared [4] = '{default: 0};

  // once playout runs, the FIFO never runs empty again in these runs
  task automatic clear_underflow_when_locked(bit [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n])
        wait (mon_state[n] == MON_LOCKED);
    for (int n = 0; n < 4; n++)
      if (mask[n]) begin
        clear_counter(n + 1, CH_PLAYOUT_UNDERFLOW);
        underflow_cleared[n] = 1'b1;
      end
  endtask

  task automatic bench_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period = 8.695;
    if ($value$plusargs("period_ns=%f", core_period))
      check(core_period > 8.5 && core_period < 8.9, $sformatf("core_clk period %0.3f ns", core_period));
    random = new(seed);
    fs_period = 7.518;
    ring_period = 12.5;
    media_ticks_per_cycle = real'(MEDIA_RATE_RESET) / 4294967296.0;
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 13.468;
      rx_source_period[n] = 13.468;
      mon_after_reset[n] = MON_SEARCH;
      rx_phase[n] = (n == 0) ? real'(random.range(0, 13000)) / 1000.0 : rx_phase[0];
      tx_nominal[n] = 13.466;
      tx_period[n] = 13.466;
      freq_gain[n] = 1.0;
      link_seed[n] = seed * 16 + n + 1;
      rx_seed[n] = seed * 16 + n + 101;
      link_format[n] = new(250, 11, 40);
      rx_format[n] = new(250, 11, 40);
      rx_model[n] = new(rx_format[n], rx_seed[n]);
      chan_cfg[n] = random_config(n);
      rx_match_ip[0][n] = {8'd10, 8'd20, 8'(random.next()), 8'(n + 1)};
      rx_match_ip[1][n] = {8'd10, 8'd21, 8'(random.next()), 8'(n + 1)};
      rx_match_port[0][n] = 16'(random.range(1024, 65535));
      rx_match_port[1][n] = 16'(random.range(1024, 65535));
      rx_delay_a[n] = 40;
      rx_delay_b[n] = 40 + random.range(0, 300);
      tx_group[n] = -1;
      playout_delay[n] = 600;
      dpll_gain[n] = 32'h0000_030E;
      mon_state[n] = MON_OFF;
    end
    rst_core_n = 1'b1;
    rst_rx_n = 4'hF;
    rst_tx_n = 4'hF;
    rst_fs_n = 1'b1;
    rst_ring_n = 1'b1;
    pkt_tx_ready = 1'b1;
    rx_valid = 2'b00;
    rx_first = 2'b00;
    rx_last = 2'b00;
    rx_data[0] = 64'h0;
    rx_data[1] = 64'h0;
    sdi_rx_valid = 4'h0;
    for (int n = 0; n < 4; n++)
      sdi_rx_data[n] = 20'h0;
    fs_in = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 16'h0;
    media_base_cycle = 0;
    media_base_value = 0.0;
  endtask

  function automatic channel_config_t random_config(int n);
    channel_config_t c;
    c.src_ip = {8'd192, 8'd168, 8'(random.next()), 8'(n + 10)};
    c.dst_ip = {8'd239, 8'(random.next()), 8'(random.next()), 8'(random.next())};
    c.src_port = 16'(random.next());
    c.dst_port = 16'(random.next());
    c.ttl = 8'(random.next());
    c.tos = 8'(random.next());
    c.ssrc = random.next();
    c.payload_type = 7'(random.next());
    c.hbrmt_byte0 = 8'(random.next());
    c.hbrmt_byte2 = 8'(random.next());
    c.hbrmt_byte3 = 8'(random.next());
    c.hbrmt_format = random.next();
    return c;
  endfunction

  // all resets low, clocks running, then released in a random order
  // Reset synchronizers start at 0 in simulation, so their outputs would never
  // fall. A first short pulse lets every synchronized reset rise and fall
  // once, as a level-sensitive reset in silicon needs no edge.
  task automatic power_on();
    bit [3:0] rx_used;
    bit [3:0] tx_used;
    real      hold;
    #1.0;
    rst_core_n = 1'b0;
    rst_rx_n = 4'h0;
    rst_tx_n = 4'h0;
    rst_fs_n = 1'b0;
    rst_ring_n = 1'b0;
    clocks_ready = 1'b1;
    #60.0;
    rst_core_n = 1'b1;
    rst_rx_n = 4'hF;
    rst_tx_n = 4'hF;
    rst_fs_n = 1'b1;
    rst_ring_n = 1'b1;
    #130.0;
    rst_core_n = 1'b0;
    rst_rx_n = 4'h0;
    rst_tx_n = 4'h0;
    rst_fs_n = 1'b0;
    rst_ring_n = 1'b0;
    hold = 200.0 + real'(random.range(0, 40));

    // The first pulse only works where a clock runs, so every word clock
    // runs for part of the second one, also those that the run keeps
    // stopped. A domain with no clock edge in reset would otherwise keep its
    // random start state.
    rx_used = rx_running;
    tx_used = tx_running;
    rx_running = 4'hF;
    tx_running = 4'hF;
    #100.0;
    rx_running = rx_used;
    tx_running = tx_used;
    #(hold - 100.0);
    fork
      begin
        #(real'(random.range(0, 30)));
        rst_rx_n = 4'hF;
      end
      begin
        #(real'(random.range(0, 30)));
        rst_tx_n = 4'hF;
      end
      begin
        #(real'(random.range(0, 30)));
        rst_fs_n = 1'b1;
      end
      begin
        #(real'(random.range(0, 30)));
        rst_ring_n = 1'b1;
      end
      begin
        #(real'(random.range(0, 30)));
        core_released();
      end
    join
    wait_core(20);
  endtask

  // media_time counts from zero once the top's core logic leaves reset
  task automatic core_released();
    rst_core_n = 1'b1;
    @(posedge core_clk);
    media_base_cycle = cycle + 3;
    media_base_value = 0.0;
    media_valid = 1'b1;
  endtask

  task automatic configure_channel(int n, int ctrl);
    channel_config_t c;
    c = chan_cfg[n];
    reg_write(n + 1, CH_FRAME_WORDS, ((ctrl & CTRL_TX) != 0) ? link_format[n].frame_words() : rx_format[n].frame_words());
    check((ctrl & (CTRL_TX | CTRL_RX)) != (CTRL_TX | CTRL_RX) || link_format[n].frame_words() == rx_format[n].frame_words(),
          $sformatf("channel %0d packs and plays formats of different lengths", n));
    reg_write(n + 1, CH_SRC_IP, c.src_ip);
    reg_write(n + 1, CH_DST_IP, c.dst_ip);
    reg_write(n + 1, CH_UDP_PORTS, {c.src_port, c.dst_port});
    reg_write(n + 1, CH_IP_CTL, {16'h0, c.tos, c.ttl});
    reg_write(n + 1, CH_RTP_SSRC, c.ssrc);
    reg_write(n + 1, CH_RTP_CTL, {25'h0, c.payload_type});
    reg_write(n + 1, CH_HBRMT_CTL, {8'h0, c.hbrmt_byte3, c.hbrmt_byte2, c.hbrmt_byte0});
    reg_write(n + 1, CH_HBRMT_FMT, c.hbrmt_format);
    reg_write(n + 1, CH_PLAYOUT_DELAY, playout_delay[n]);
    reg_write(n + 1, CH_DPLL_GAIN, dpll_gain[n]);
    reg_write(n + 1, CH_CTRL, ctrl);
    chan_ctrl[n] = ctrl;
  endtask

  task automatic configure_match(int n);
    reg_write(0, TOP_MATCH_A_IP + 2 * n, rx_match_ip[0][n]);
    reg_write(0, TOP_MATCH_A_PORT + 2 * n, {15'h0, 1'b1, rx_match_port[0][n]});
    reg_write(0, TOP_MATCH_B_IP + 2 * n, rx_match_ip[1][n]);
    reg_write(0, TOP_MATCH_B_PORT + 2 * n, {15'h0, 1'b1, rx_match_port[1][n]});
  endtask

  // the media_time read lies between the bench's copy at request and at answer
  task automatic check_media_time();
    logic [31:0] value;
    real value_low;
    real value_high;
    value_low = media_now();
    reg_read(0, TOP_MEDIA_TIME, value);
    value_high = media_now();
    check(real'(value) >= value_low - 2.0 && real'(value) <= value_high + 2.0,
          $sformatf("MEDIA_TIME reads %0d, bench expects %0.1f to %0.1f", value, value_low, value_high));
  endtask

  // start a channel's TX check; the first whole frame is one of the next two
  function automatic void tx_watch(int n);
    tx_expect[n] = 1'b1;
    tx_restart(n, 0, link_frame[n] + 1);
  endfunction

  // CHANNEL COUNTERS AT THE END OF A SCENARIO
  task automatic check_channel_counters(int n, bit check_tx, bit check_rx);
    logic [31:0] value;
    if (check_tx) begin
      reg_expect(n + 1, CH_TX_DATAGRAMS, tx_seen[n], '1, $sformatf("TX_DATAGRAMS %0d", n));
      reg_expect(n + 1, CH_TX_DROPPED, tx_skipped[n], '1, $sformatf("TX_DROPPED %0d", n));
      reg_expect(n + 1, CH_TX_FORMAT_ERRORS, expect_format_errors[n], '1, $sformatf("TX_FORMAT_ERRORS %0d", n));
    end
    if (check_rx) begin
      reg_expect(n + 1, CH_RX_DATAGRAMS_A, rx_sent_a[n], '1, $sformatf("RX_DATAGRAMS_A %0d", n));
      reg_expect(n + 1, CH_RX_DATAGRAMS_B, rx_sent_b[n], '1, $sformatf("RX_DATAGRAMS_B %0d", n));
      reg_expect(n + 1, CH_RX_DUPLICATES, expect_duplicates[n], '1, $sformatf("RX_DUPLICATES %0d", n));
      reg_expect(n + 1, CH_RX_OUT_OF_WINDOW, expect_out_of_window[n], '1, $sformatf("RX_OUT_OF_WINDOW %0d", n));
      reg_expect(n + 1, CH_RX_SHORT, expect_short[n], '1, $sformatf("RX_SHORT %0d", n));
      reg_expect(n + 1, CH_ACQUISITIONS, expect_acquisitions[n], '1, $sformatf("ACQUISITIONS %0d", n));
      if (underflow_cleared[n])
        reg_expect(n + 1, CH_PLAYOUT_UNDERFLOW, 0, '1, $sformatf("PLAYOUT_UNDERFLOW %0d", n));
      reg_read(n + 1, CH_FREQ_WORD, value);
      check(value == {8'h0, 24'(freq_last[n])} || freq_last_cycle[n] > cycle - 200,
            $sformatf("FREQ_WORD %0d reads %h, last freq_word %h", n, value, 24'(freq_last[n])));
    end
  endtask

  // clear a counter and check that it then reads zero or the events since
  task automatic clear_counter(int target, int index);
    reg_write(target, index, 32'h0);
  endtask

  task automatic report_high_water(int n, output logic [31:0] value);
    reg_read(n + 1, CH_WBUF_HIGH_WATER, value);
    check(value <= 32, $sformatf("WBUF_HIGH_WATER %0d reads %0d", n, value));
    $display("FIGURE wbuf_high_water_%0d %0d", n, value);
  endtask
