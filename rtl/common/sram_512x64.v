// Single-port 512x64 SRAM with registered inputs and a registered read port.
module sram_512x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        access,      // read or write this cycle
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata        // valid 3 cycles after a read request
);

  // INPUT REGISTERS
  // Each macro input is driven by a register of its own with no logic between,
  // so hold padding lands on these short paths only.
  reg        men_q;
  reg        wen_q;
  reg        ren_q;
  reg [8:0]  addr_q;
  reg [63:0] din_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= access;
      wen_q <= access & write;
      ren_q <= access & ~write;
    end
  end

  always @(posedge clk) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // MACRO
  wire [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // OUTPUT REGISTER
  // A_DOUT goes straight into this register with no enable mux: the macro's
  // clock-to-output leaves about 1.2 ns for the wire at the slow corner, and
  // its output holds the last read between reads.
  always @(posedge clk) begin
    rdata <= dout;
  end

endmodule
