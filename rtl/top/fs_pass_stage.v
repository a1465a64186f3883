// One 136-bit register stage of the frame-store pass-through.
module fs_pass_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [135:0] d,
  output reg  [135:0] q
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= 136'd0;
    else
      q <= d;
  end

endmodule
