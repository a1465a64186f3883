// Frame-store pass-through: two fs_clk register stages with no logic between.
module fs_pass (
  input  wire         fs_clk,
  input  wire         fs_rst_n,
  input  wire [135:0] fs_in,
  output wire [135:0] fs_out
);

  wire [135:0] fs_middle;

  // The flow places each stage as a fixed group, west at one third and east at
  // two thirds of the width, and clocks the east group no later than the west.
  fs_pass_stage u_fs_stage_west (
    .clk   (fs_clk),
    .rst_n (fs_rst_n),
    .d     (fs_in),
    .q     (fs_middle)
  );

  fs_pass_stage u_fs_stage_east (
    .clk   (fs_clk),
    .rst_n (fs_rst_n),
    .d     (fs_middle),
    .q     (fs_out)
  );

endmodule
