// Configuration register whose clock is opened only by a write to it.
module config_register #(
  parameter             WIDTH       = 32,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             write,
  input  wire [WIDTH-1:0] wdata,
  output reg  [WIDTH-1:0] value
);

  wire register_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always @(posedge register_clk or negedge rst_n) begin
    if (!rst_n)
      value <= RESET_VALUE;
    else
      value <= wdata;
  end

endmodule
