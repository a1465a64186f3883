// Clock root mux: selects the test clock when select is high.
module clock_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire select,
  output wire clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (select),
    .X  (clk_out)
  );

endmodule
