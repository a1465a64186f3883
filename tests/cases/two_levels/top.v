// Top stand-in: a register on each side of four partitions in a chain.
module sdi_gateway (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  wire link_4;
  wire reset_n;

  sg13g2_tiehi tie (.L_HI(reset_n));
  sg13g2_dfrbpq_1 source (.CLK(core_clk), .D(data_in), .RESET_B(reset_n), .Q(link_0));
  sdi_channel u_channel0 (.core_clk(core_clk), .link_in(link_0), .link_out(link_1));
  sdi_channel u_channel1 (.core_clk(core_clk), .link_in(link_1), .link_out(link_2));
  sdi_channel u_channel2 (.core_clk(core_clk), .link_in(link_2), .link_out(link_3));
  sdi_channel u_channel3 (.core_clk(core_clk), .link_in(link_3), .link_out(link_4));
  sg13g2_dfrbpq_1 sink (.CLK(core_clk), .D(link_4), .RESET_B(reset_n), .Q(data_out));
endmodule
