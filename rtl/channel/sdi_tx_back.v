// Serializer back end: FIFO read side and the sdi_tx_data pin register.
module sdi_tx_back (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        fifo_empty,
  input  wire [19:0] fifo_data,
  output wire        fifo_read,

  output reg  [19:0] sdi_tx_data,
  output reg         played,
  output reg         underflow
);

  localparam [19:0] BLANKING = 20'h10200;

  // One word leaves the FIFO in every cycle that it holds one.
  assign fifo_read = ~fifo_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdi_tx_data <= BLANKING;
      played      <= 1'b0;
      underflow   <= 1'b0;
    end else begin
      sdi_tx_data <= fifo_empty ? BLANKING : fifo_data;
      played      <= ~fifo_empty;
      underflow   <= fifo_empty;
    end
  end

endmodule
