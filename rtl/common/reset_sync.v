// Reset synchronizer: asynchronous assert, synchronous release, bypassed in test mode.
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg reset_stage1;
  reg reset_stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : reset_stage2;

endmodule
