// Shift testbench: one pseudo-random pattern into every chain at once.
`timescale 1ns/1ps
module scan_tb;

  integer expected [0:63];
  integer inverted [0:63];

  reg scan_clock = 1'b0;

  `include "scan_params.vh"

  localparam PATTERN = MAX_LENGTH + 200;        // bits sent into each chain
  localparam SLACK = 16;                        // lags searched past the longest chain
  localparam CYCLES = PATTERN + MAX_LENGTH + SLACK;
  localparam PERIOD = 40.0;

  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CYCLES-1:0] sent [0:CHAINS-1];
  reg  [CYCLES-1:0] seen [0:CHAINS-1];
  reg  [31:0]       lfsr [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer lag;
  integer bit_index;
  integer found;
  integer failures;
  reg     match;

  // DUT
  `include "scan_dut.vh"

  // SHIFT
  // Each cycle the inputs change 10 ns ahead of the rising edge and the outputs
  // are sampled 5 ns after that change, so a bit that entered before edge k
  // and leaves after edge k + N - 1 is seen N cycles after it was sent.
  initial begin
    scan_in = {CHAINS{1'b0}};
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) | 32'd1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain] ^ inverted[chain][0];
      #5 scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
      #(PERIOD / 2 - 10);
    end

    // CHECK
    // The measured length is the smallest lag at which the whole pattern
    // comes out unchanged.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (lag = 0; lag <= MAX_LENGTH + SLACK && found < 0; lag = lag + 1) begin
        match = 1'b1;
        for (bit_index = 0; bit_index < PATTERN && match; bit_index = bit_index + 1)
          if (seen[chain][bit_index + lag] !== sent[chain][bit_index])
            match = 1'b0;
        if (match)
          found = lag;
      end
      if (found == expected[chain] && expected[chain] > 0)
        $display("chain %0d length %0d seen %0d PASS", chain, expected[chain], found);
      else begin
        failures = failures + 1;
        if (found < 0)
          $display("chain %0d length %0d seen none FAIL", chain, expected[chain]);
        else
          $display("chain %0d length %0d seen %0d FAIL", chain, expected[chain], found);
      end
    end
    $display("%0d chains, %0d bits each, %0d cycles at %0.0f ns", CHAINS, PATTERN, CYCLES, PERIOD);
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d chains", failures);
    $finish;
  end

endmodule
