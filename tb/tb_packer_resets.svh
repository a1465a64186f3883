  // SDI_TX AT A CORE RESET
  // sdi_tx sends blanking from the fall of rst_core_n, before the next
  // tx_wclk edge. A channel is judged only once its tx side has run out of
  // reset for a few edges, because before that its pin register may still
  // hold the start state of the simulation.
  bit [3:0] core_fall_watch = '0;

  always @(negedge rst_core_n) begin
    if (!test_mode) begin
      for (int n = 0; n < 4; n++)
        core_fall_watch[n] = tx_running[n] && tx_release_edges[n] > 3;
      #0.5;
      for (int n = 0; n < 4; n++)
        if (core_fall_watch[n])
          check(sdi_tx_data[n] == BLANK_WORD,
                $sformatf("sdi_tx%0d sends %h 0.5 ns after rst_core_n fell", n, sdi_tx_data[n]));
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_core_fall_watch
    always @(posedge tx_wclk[n]) begin
      if (rst_core_n)
        core_fall_watch[n] = 1'b0;
      else if (core_fall_watch[n])
        check(sdi_tx_data[n] == BLANK_WORD,
              $sformatf("sdi_tx%0d sends %h at a tx_wclk edge in core reset", n, sdi_tx_data[n]));
    end
  end

  // WAITS WITH A LIMIT
  function automatic bit tx_reached(int n, int frame, int dgram);
    return tx_locked[n] && (tx_frame[n] > frame || (tx_frame[n] == frame && tx_dgram[n] >= dgram));
  endfunction

  task automatic wait_tx_reached(int n, int frame, int dgram, real limit_ns, output bit reached);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!tx_reached(n, frame, dgram) && $realtime < deadline)
      @(posedge core_clk);
    reached = tx_reached(n, frame, dgram);
  endtask

  task automatic wait_link_index(int n, int index, output bit reached);
    int edges;
    edges = 0;
    while (!(link_on[n] && link_index[n] == index) && edges < 20 * link_format[n].frame_words()) begin
      @(posedge rx_wclk[n]);
      edges++;
    end
    reached = link_on[n] && link_index[n] == index;
  endtask

  // CUT FRAME CONTENT
  // The datagram that closes a cut frame carries every word that the link
  // sent before the cut, then zeros.
  bit          cut_armed = 0;
  bit          cut_seen = 0;
  int          cut_channel = 0;
  int          cut_frame = 0;
  int          cut_words = 0;
  logic [63:0] cut_datagram [$];

  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      cut_datagram.delete();
    end else if (cut_armed && pkt_tx_valid && pkt_tx_ready && int'(pkt_tx_channel) == cut_channel) begin
      if (pkt_tx_first)
        cut_datagram.delete();
      cut_datagram.push_back(pkt_tx_data);
      if (pkt_tx_last) begin
        if (cut_datagram.size() == DATAGRAM_WORDS && cut_datagram[3][23]) begin
          cut_judge();
          cut_armed = 1'b0;
          cut_seen = 1'b1;
        end
        cut_datagram.delete();
      end
    end
  end

  function automatic void cut_judge();
    int dgram;
    int kept;
    int same;
    logic [63:0] model_word;
    logic [63:0] mask;
    dgram = (cut_words * 20 - 1) / PAYLOAD_BITS;
    kept = cut_words * 20 - dgram * PAYLOAD_BITS;
    same = -1;
    for (int k = 0; k < PAYLOAD_WORDS && same < 0; k++) begin
      int bits;
      bits = kept - 64 * k;
      bits = bits < 0 ? 0 : bits > 64 ? 64 : bits;
      mask = (bits == 0) ? 64'h0 : ~64'h0 << (64 - bits);
      model_word = payload_word(link_format[cut_channel], link_seed[cut_channel], cut_frame, dgram, k) & mask;
      if (cut_datagram[HEADER_WORDS + k] != model_word)
        for (int b = 63; b >= 0 && same < 0; b--)
          if (cut_datagram[HEADER_WORDS + k][b] != model_word[b])
            same = 64 * k + 63 - b;
    end
    check(same < 0, $sformatf("channel %0d frame %0d cut after %0d words: closing datagram %0d holds the first %0d, then differs",
                              cut_channel, cut_frame, cut_words, dgram, (dgram * PAYLOAD_BITS + same) / 20));
  endfunction

  // QUIET LINK
  // Link n stops after a frame that ends at FRAME_WORDS. The frame's marker
  // datagram must leave while the link is quiet, and an rx reset then loses
  // nothing. The link next stops in mid-frame, and an rx reset lets the
  // following desk_align cut the frame, whose closing datagram must carry
  // every word sent.
  bit quiet_link_done = 0;

  task automatic quiet_link_start(int n);
    quiet_link_done = 1'b0;
    fork
      automatic int link = n;
      begin
        quiet_link_cases(link);
        quiet_link_done = 1'b1;
      end
    join_none
  endtask

  task automatic quiet_link_cases(int n);
    int last_frame;
    bit reached;
    realtime stop_time;

    // whole frame, then quiet
    links_stop_at_frame_end(4'b1 << n);
    last_frame = link_frame[n] - 1;
    stop_time = $realtime;
    wait_tx_reached(n, last_frame + 1, 0, 15000.0, reached);
    check(reached, $sformatf("channel %0d: frame %0d marker datagram not sent 15 us after the frame's last word (at frame %0d datagram %0d)",
                             n, last_frame, tx_frame[n], tx_dgram[n]));
    if (reached)
      note($sformatf("channel %0d: marker datagram of frame %0d sent %0.0f ns after its last word",
                     n, last_frame, $realtime - stop_time));

    // rx reset in the quiet. The deskew starts the group at the XYZ word of
    // the returning link's first EAV, so that frame is not packed and the
    // next one follows in sequence, with no broken datagram between.
    tx_restart(n, 0, last_frame + 2);
    pulse_reset("rx", n, 41.0);
    link_begin(n, last_frame + 1, $realtime + 100.0);
    wait_tx_reached(n, last_frame + 2, 1, 40000.0, reached);
    check(reached, $sformatf("channel %0d: frame %0d not sent in sequence after an rx reset in a quiet link", n, last_frame + 2));

    // mid-frame quiet, cut at desk_align
    wait_link_index(n, 1000, reached);
    link_on[n] = 1'b0;
    check(reached, $sformatf("link %0d did not reach word 1000", n));
    wait_ns(2000.0);
    cut_channel = n;
    cut_frame = link_frame[n];
    cut_words = link_index[n];
    cut_seen = 1'b0;
    cut_armed = 1'b1;
    tx_restart(n, 1, cut_frame + 2);
    pulse_reset("rx", n, 41.0);
    link_begin(n, cut_frame + 1, $realtime + 100.0);
    expect_format_errors[n]++;
    wait_tx_reached(n, cut_frame + 2, 1, 40000.0, reached);
    check(reached, $sformatf("channel %0d: no whole frame after a frame cut at desk_align", n));
    check(cut_seen, $sformatf("channel %0d: no marker datagram closed frame %0d cut at desk_align", n, cut_frame));
    cut_armed = 1'b0;
  endtask

  task automatic quiet_link_finish(int n);
    while (!quiet_link_done)
      @(posedge core_clk);
    reg_expect(n + 1, CH_TX_FORMAT_ERRORS, expect_format_errors[n], '1, $sformatf("TX_FORMAT_ERRORS %0d after a quiet link", n));
  endtask

  // FRAMES THAT END AT A DATAGRAM BOUNDARY
  // Link n sends frames of 2,752 words, exactly five datagrams, under a
  // FRAME_WORDS above that, so each frame ends at the next frame start just
  // as its fifth datagram fills. Once two frames have closed, the link stops
  // 12 words into the next one, which closes the frame before it.
  bit boundary_stopped = 0;
  int boundary_frame = 0;       // frame whose first 12 words were the last sent

  task automatic boundary_frames_start(int n);
    logic [31:0] value;
    link_format[n] = new(688, 4, 40);
    check(link_format[n].frame_words() * 20 % PAYLOAD_BITS == 0, "boundary frames do not end at a datagram boundary");
    reg_read(n + 1, CH_FRAME_WORDS, value);
    check(value > 2752 && value <= 4752, $sformatf("FRAME_WORDS %0d reads %0d, not between 2,753 and 4,752", n, value));
    chan_ctrl[n] = chan_ctrl[n] | CTRL_TX;
    reg_write(n + 1, CH_CTRL, chan_ctrl[n]);
    start_link(n, 0);
    boundary_stopped = 1'b0;
    fork
      automatic int link = n;
      begin
        bit reached;
        while (!(tx_locked[link] && tx_frame[link] >= tx_first_frame[link] + 2) && link_frame[link] < 8)
          @(posedge core_clk);
        wait_link_index(link, 12, reached);
        link_on[link] = 1'b0;
        boundary_frame = link_frame[link];
        boundary_stopped = 1'b1;
      end
    join_none
  endtask

  task automatic boundary_frames_finish(int n);
    bit reached;
    while (!boundary_stopped)
      @(posedge core_clk);
    wait_tx_reached(n, boundary_frame, 0, 10000.0, reached);
    check(reached, $sformatf("channel %0d: frame %0d not closed after the next frame start (at frame %0d datagram %0d)",
                             n, boundary_frame - 1, tx_frame[n], tx_dgram[n]));
    check(tx_frame[n] - tx_first_frame[n] >= 2, $sformatf("channel %0d closed %0d frames at a datagram boundary",
                                                         n, tx_frame[n] - tx_first_frame[n]));
    expect_format_errors[n] = tx_frame[n] - tx_first_frame[n];
    check_channel_counters(n, 1'b1, 1'b0);
  endtask
