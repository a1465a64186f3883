// Counts unknown samples of one output from a set number of cycles after its reset ends.
`timescale 1ns/1ps
module xcheck_port #(
  parameter NAME = "port",
  parameter CLOCK = "clock",
  parameter WIDTH = 1,
  parameter START = 4                   // cycles of clock after the release
) (
  input  wire             clock,
  input  wire             reset_n,
  input  wire [WIDTH-1:0] value,
  input  wire             report,
  output reg              failed
);

  integer cycles = 0;
  integer samples = 0;
  integer unknowns = 0;
  reg     released = 1'b0;

  always @(posedge reset_n)
    released <= 1'b1;

  always @(posedge clock) begin
    if (released && !report && cycles < START)
      cycles <= cycles + 1;
  end

  // Sampled at the falling edge, half a cycle clear of every change.
  always @(negedge clock) begin
    if (released && !report && cycles >= START) begin
      samples = samples + 1;
      if (^value === 1'bx)
        unknowns = unknowns + 1;
    end
  end

  always @(posedge report) begin
    failed = (unknowns != 0) || (samples == 0);
    $display("%-16s %-9s from cycle %0d  %6d samples  %6d unknown  %s", NAME, CLOCK, START, samples, unknowns,
             failed ? "FAIL" : "PASS");
  end

endmodule
