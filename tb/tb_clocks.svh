  // CLOCK GENERATORS
  bit         scan_running = 1'b0;
  bit         fs_running = 1'b1;
  bit [3:0]   rx_running = 4'hF;
  bit [3:0]   tx_running = 4'hF;
  real        tx_phase [4] = '{default: 0.7};

  // Edges are placed on an accumulated real time so that a period given to
  // the picosecond keeps its average exactly; the loop runs rely on it.
  initial begin
    realtime edge_time;
    core_clk = 1'b0;
    wait (clocks_ready);
    edge_time = $realtime + 1.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    fs_clk = 1'b0;
    wait (clocks_ready);
    edge_time = $realtime + 2.3;
    forever begin
      if (!fs_running) begin
        fs_clk = 1'b0;
        wait (fs_running);
        edge_time = $realtime;
      end
      edge_time = edge_time + fs_period / 2.0;
      #(edge_time - $realtime);
      fs_clk = ~fs_clk;
    end
  end

  initial begin
    realtime edge_time;
    ring_clk = 1'b0;
    wait (clocks_ready);
    edge_time = $realtime + 5.1;
    forever begin
      edge_time = edge_time + ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  // scan_clk only toggles in the runs that set scan_running; it clocks nothing in func
  initial begin
    scan_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      wait (scan_running);
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_word_clock
    initial begin
      realtime edge_time;
      rx_wclk[n] = 1'b0;
      wait (clocks_ready);
      edge_time = rx_phase[n];
      forever begin
        if (!rx_running[n]) begin
          rx_wclk[n] = 1'b0;
          wait (rx_running[n]);
          edge_time = $realtime;
        end
        edge_time = edge_time + rx_period[n] / 2.0;
        #(edge_time - $realtime);
        rx_wclk[n] = ~rx_wclk[n];
      end
    end

    initial begin
      realtime edge_time;
      tx_wclk[n] = 1'b0;
      wait (clocks_ready);
      edge_time = $realtime + tx_phase[n];
      forever begin
        if (!tx_running[n]) begin
          tx_wclk[n] = 1'b0;
          wait (tx_running[n]);
          edge_time = $realtime;
        end
        edge_time = edge_time + tx_period[n] / 2.0;
        #(edge_time - $realtime);
        tx_wclk[n] = ~tx_wclk[n];
      end
    end
  end

  // a reset asserted in the same time step as an edge is judged from the next edge
  bit core_reset_held = 1'b0;

  // core cycle count and the bench's copy of media_time
  longint cycle = 0;
  longint media_base_cycle = 0;
  real    media_base_value = 0.0;
  real    media_ticks_per_cycle = 0.0;

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic real media_now();
    return media_base_value + real'(cycle - media_base_cycle) * media_ticks_per_cycle;
  endfunction

  // media ticks between two word positions of a link at the given period
  function automatic real ticks_for_words(real words, real period_ns);
    return words * period_ns / core_period * media_ticks_per_cycle;
  endfunction

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
  endtask
