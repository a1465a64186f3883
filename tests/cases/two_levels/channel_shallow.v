// Partition stand-in whose clock tree is one buffer deep.
module sdi_channel (core_clk, link_in, link_out);
  input core_clk;
  input link_in;
  output link_out;

  wire clk_leaf;
  wire capture_q;
  wire reset_n;

  sg13g2_tiehi tie (.L_HI(reset_n));
  sg13g2_buf_2 tree_1 (.A(core_clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 capture (.CLK(clk_leaf), .D(link_in), .RESET_B(reset_n), .Q(capture_q));
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk_leaf));
  sg13g2_dfrbpq_1 launch (.CLK(clk_leaf), .D(capture_q), .RESET_B(reset_n), .Q(link_out));
endmodule
