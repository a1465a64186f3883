// Two-flop synchronizer for a level or a Gray-coded bus.
module cdc_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_stage1;
  reg [WIDTH-1:0] sync_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE[WIDTH-1:0];
      sync_stage2 <= RESET_VALUE[WIDTH-1:0];
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
