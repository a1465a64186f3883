// Top stand-in: three registers in a row on a clock tree one, two and three buffers deep.
module sdi_gateway (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire first_q;
  wire middle_q;
  wire reset_n;

  sg13g2_tiehi tie (.L_HI(reset_n));
  sg13g2_buf_2 tree_1 (.A(core_clk), .X(clk_1));
  sg13g2_buf_2 tree_2 (.A(clk_1), .X(clk_2));
  sg13g2_buf_2 tree_3 (.A(clk_2), .X(clk_3));
  sg13g2_dfrbpq_1 first (.CLK(clk_1), .D(data_in), .RESET_B(reset_n), .Q(first_q));
  sg13g2_dfrbpq_1 middle (.CLK(clk_2), .D(first_q), .RESET_B(reset_n), .Q(middle_q));
  sg13g2_dfrbpq_1 last (.CLK(clk_3), .D(middle_q), .RESET_B(reset_n), .Q(data_out));
endmodule
