// Channel partition with its word clock resets pulsed at many core_clk phases.
`timescale 1ns/1ps
module tx_reset_view_tb;

  // CLOCKS
  // Each half period is set to the picosecond, so the three clocks keep their
  // exact periods and drift against each other from their start offsets.
  reg core_clk = 1'b0;
  reg tx_wclk = 1'b0;
  reg rx_wclk = 1'b0;

  initial forever begin
    #4.347 core_clk = 1'b1;
    #4.348 core_clk = 1'b0;
  end

  initial begin
    #1.9;
    forever #6.733 tx_wclk = ~tx_wclk;
  end

  initial begin
    #5.3;
    forever #6.734 rx_wclk = ~rx_wclk;
  end

  realtime core_edge = 0.0;

  always @(posedge core_clk)
    core_edge = $realtime;

  // INPUTS
  // The link sends a word on every rx_wclk cycle. STATUS is read on every
  // cycle, so the register that samples rx_side_reset follows it.
  localparam [7:0] ADDR_STATUS = 8'h1D;

  reg        rst_core_n = 1'b0;
  reg        rst_rx_n = 1'b0;
  reg        rst_tx_n = 1'b0;
  reg [19:0] sdi_rx_data = 20'd0;
  reg        sdi_rx_valid = 1'b0;

  always @(posedge rx_wclk) begin
    sdi_rx_data  <= sdi_rx_data + 20'd1;
    sdi_rx_valid <= rst_core_n;
  end

  // DUT
  wire [7:0]  scan_out;
  wire [19:0] sdi_tx_data;
  wire [19:0] link_data;
  wire        link_valid;
  wire        tx_request;
  wire [63:0] tx_data;
  wire        tx_valid;
  wire        tx_first;
  wire        tx_last;
  wire        rxa_ready;
  wire        rxb_ready;
  wire [23:0] freq_word;
  wire        freq_valid;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  sdi_channel dut (
    .core_clk     (core_clk),
    .rx_wclk      (rx_wclk),
    .tx_wclk      (tx_wclk),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_tx_n     (rst_tx_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .sdi_rx_data  (sdi_rx_data),
    .sdi_rx_valid (sdi_rx_valid),
    .sdi_tx_data  (sdi_tx_data),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .desk_data    (20'd0),
    .desk_valid   (1'b0),
    .desk_align   (1'b0),
    .tx_request   (tx_request),
    .tx_grant     (1'b0),
    .tx_ready     (1'b0),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_first     (tx_first),
    .tx_last      (tx_last),
    .rxa_data     (64'd0),
    .rxa_valid    (1'b0),
    .rxa_first    (1'b0),
    .rxa_last     (1'b0),
    .rxa_ready    (rxa_ready),
    .rxb_data     (64'd0),
    .rxb_valid    (1'b0),
    .rxb_first    (1'b0),
    .rxb_last     (1'b0),
    .rxb_ready    (rxb_ready),
    .freq_word    (freq_word),
    .freq_valid   (freq_valid),
    .media_time   (32'd0),
    .reg_valid    (1'b1),
    .reg_write    (1'b0),
    .reg_addr     (ADDR_STATUS),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // WATCHED SIGNALS
  // The tx side's view is every output of the playout FIFO and the played
  // counter that core_clk logic reads. With no datagram the channel writes
  // blanking whenever the FIFO has room, so full toggles and words are played.
  reg armed = 1'b0;

  view_monitor #(.NAME("u_playout_fifo.tx_running"))
    u_tx_running (core_clk, armed, dut.u_playout_fifo.tx_running);
  view_monitor #(.NAME("u_playout_fifo.full"))
    u_full (core_clk, armed, dut.u_playout_fifo.full);
  view_monitor #(.NAME("u_played_counter.played_words"), .WIDTH(32))
    u_played_words (core_clk, armed, dut.u_played_counter.played_words);
  view_monitor #(.NAME("u_played_counter.underflow_event"))
    u_underflow_event (core_clk, armed, dut.u_played_counter.underflow_event);

  // The rx front's outputs are reset from rst_rx_n at once and are only
  // counted. Each bit has one reader, and those readers are judged.
  view_monitor #(.NAME("u_sdi_rx_front.link_valid"), .PRINT(0))
    u_front_valid (core_clk, armed, dut.u_sdi_rx_front.link_valid);
  view_monitor #(.NAME("u_sdi_rx_front.link_data"), .WIDTH(20), .PRINT(0))
    u_front_data (core_clk, armed, dut.u_sdi_rx_front.link_data);
  view_monitor #(.NAME("u_sdi_rx_front.rx_side_reset"), .PRINT(0))
    u_front_reset (core_clk, armed, dut.u_sdi_rx_front.rx_side_reset);

  view_monitor #(.NAME("link_valid"))
    u_link_valid (core_clk, armed, dut.link_valid);
  view_monitor #(.NAME("link_data"), .WIDTH(20))
    u_link_data (core_clk, armed, dut.link_data);
  view_monitor #(.NAME("u_chan_regs.reg_rdata[2]"))
    u_status_rx (core_clk, armed, dut.u_chan_regs.reg_rdata[2]);

  // PULSES
  // Pulse k starts a fraction k * 0.618 (mod 1) of a core_clk period after an
  // edge, so the starts spread evenly over the period; the rx pulses use
  // k * 0.414 and fall half way between the tx pulses. underflow_event is
  // high for only a cycle or two after each tx reset, so every even tx pulse
  // is followed by a second one timed inside such a cycle.
  localparam real    CORE_PERIOD = 8.695;
  localparam real    FIRST_EDGE = 4.347;
  localparam real    PULSE = 41.0;
  localparam real    SPACING = 700.0;
  localparam real    START = 1500.0;
  localparam integer PULSES = 48;
  localparam integer BINS = 8;
  localparam real    CHASE_WAIT = 250.0;

  integer tx_bins [0:BINS-1];
  integer rx_bins [0:BINS-1];
  integer tx_pulses = 0;
  integer rx_pulses = 0;
  integer running_high = 0;
  integer full_high = 0;
  integer played_nonzero = 0;
  integer underflow_high = 0;
  integer valid_high = 0;
  integer k;
  integer bin;
  real    fraction;
  reg     chasing;

  task wait_until;
    input real at;
    begin
      if (at > $realtime)
        #(at - $realtime);
    end
  endtask

  // Start time of a pulse near a given time, a fraction of a period past an edge.
  function real pulse_start;
    input real near;
    input real step;
    input integer index;
    integer edge_number;
    real    phase;
    begin
      edge_number = $rtoi((near - FIRST_EDGE) / CORE_PERIOD);
      phase = index * step - $rtoi(index * step);
      pulse_start = FIRST_EDGE + edge_number * CORE_PERIOD + phase * CORE_PERIOD;
    end
  endfunction

  task tx_pulse;
    begin
      fraction = ($realtime - core_edge) / CORE_PERIOD;
      bin = $rtoi(fraction * BINS);
      tx_bins[bin] = tx_bins[bin] + 1;
      tx_pulses = tx_pulses + 1;
      running_high = running_high + (dut.u_playout_fifo.tx_running === 1'b1);
      full_high = full_high + (dut.u_playout_fifo.full === 1'b1);
      played_nonzero = played_nonzero + (dut.u_played_counter.played_words != 32'd0);
      underflow_high = underflow_high + (dut.u_played_counter.underflow_event === 1'b1);
      rst_tx_n = 1'b0;
      #(PULSE) rst_tx_n = 1'b1;
    end
  endtask

  task rx_pulse;
    begin
      fraction = ($realtime - core_edge) / CORE_PERIOD;
      bin = $rtoi(fraction * BINS);
      rx_bins[bin] = rx_bins[bin] + 1;
      rx_pulses = rx_pulses + 1;
      valid_high = valid_high + (dut.u_sdi_rx_front.link_valid === 1'b1);
      rst_rx_n = 1'b0;
      #(PULSE) rst_rx_n = 1'b1;
    end
  endtask

  initial begin
    for (k = 0; k < BINS; k = k + 1) begin
      tx_bins[k] = 0;
      rx_bins[k] = 0;
    end

    #41 rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    #79 rst_core_n = 1'b1;
    wait_until(START - 200.0);
    armed = 1'b1;

    for (k = 1; k <= PULSES; k = k + 1) begin
      wait_until(pulse_start(START + k * SPACING, 0.6180339887, k));
      tx_pulse;

      // The time limit ends the wait for underflow_event, never a pulse.
      chasing = 1'b0;
      if (k % 2 == 0) begin : chase
        fork
          begin
            @(posedge dut.u_played_counter.underflow_event);
            chasing = 1'b1;
            fraction = 0.1 + 0.8 * (k * 0.6180339887 - $rtoi(k * 0.6180339887));
            #(fraction * CORE_PERIOD);
            tx_pulse;
            disable chase;
          end
          begin
            #(CHASE_WAIT);
            if (!chasing)
              disable chase;
          end
        join
      end

      wait_until(pulse_start(START + (k + 0.5) * SPACING, 0.4142135624, k));
      rx_pulse;
    end

    #(SPACING);
    armed = 1'b0;
    #1;
    report;
    $finish;
  end

  // VERDICT
  integer failures;

  task line;
    input [34*8-1:0] name;
    input integer changes;
    input integer off_edge;
    input integer judged;
    begin
      $display("%-34s %6d changes  %4d off edge  %s", name, changes, off_edge,
               !judged ? "counted" : (changes == 0 || off_edge != 0) ? "FAIL" : "PASS");
      if (judged && (changes == 0 || off_edge != 0))
        failures = failures + 1;
    end
  endtask

  task report;
    begin
      failures = 0;
      $display("%0d tx pulses and %0d rx pulses of %0.0f ns", tx_pulses, rx_pulses, PULSE);
      for (k = 0; k < BINS; k = k + 1) begin
        $display("pulse starts %0.3f to %0.3f ns after core_clk rose: %0d tx, %0d rx",
                 k * CORE_PERIOD / BINS, (k + 1) * CORE_PERIOD / BINS, tx_bins[k], rx_bins[k]);
        if (tx_bins[k] == 0 || rx_bins[k] == 0)
          failures = failures + 1;
      end
      // Each view must hold a value that its reset clears at some pulse start.
      $display("tx pulse starts with tx_running high %0d, full high %0d, played_words above 0 %0d, underflow_event high %0d",
               running_high, full_high, played_nonzero, underflow_high);
      $display("rx pulse starts with u_sdi_rx_front.link_valid high %0d", valid_high);
      if (running_high == 0 || full_high == 0 || played_nonzero == 0 || underflow_high == 0 || valid_high == 0)
        failures = failures + 1;
      line("u_playout_fifo.tx_running", u_tx_running.changes, u_tx_running.off_edge, 1);
      line("u_playout_fifo.full", u_full.changes, u_full.off_edge, 1);
      line("u_played_counter.played_words", u_played_words.changes, u_played_words.off_edge, 1);
      line("u_played_counter.underflow_event", u_underflow_event.changes, u_underflow_event.off_edge, 1);
      line("u_sdi_rx_front.link_valid", u_front_valid.changes, u_front_valid.off_edge, 0);
      line("u_sdi_rx_front.link_data", u_front_data.changes, u_front_data.off_edge, 0);
      line("u_sdi_rx_front.rx_side_reset", u_front_reset.changes, u_front_reset.off_edge, 0);
      line("link_valid", u_link_valid.changes, u_link_valid.off_edge, 1);
      line("link_data", u_link_data.changes, u_link_data.off_edge, 1);
      line("u_chan_regs.reg_rdata[2]", u_status_rx.changes, u_status_rx.off_edge, 1);
      if (failures == 0)
        $display("TX_RESET_VIEW PASS");
      else
        $display("TX_RESET_VIEW FAIL");
    end
  endtask

  // WATCHDOG
  initial begin
    #100000;
    $display("TX_RESET_VIEW FAIL (watchdog)");
    $finish;
  end

endmodule
