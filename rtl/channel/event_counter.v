// Saturating 32-bit status counter cleared by a register write.
module event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        event_pulse,
  output reg  [31:0] count
);

  // An event in the cycle of the clearing write is kept, so the count reads 1.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 32'd0;
    else if (clear)
      count <= {31'd0, event_pulse};
    else if (event_pulse & ~(&count))
      count <= count + 32'd1;
  end

endmodule
