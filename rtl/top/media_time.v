// 27 MHz media time count kept in core_clk by a fractional accumulator.
module media_time (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] rate,          // fraction of a tick per cycle
  input  wire        load,
  input  wire [31:0] load_value,
  output reg  [31:0] time_count
);

  reg  [31:0] fraction;
  reg         carry;
  wire [32:0] fraction_sum;

  assign fraction_sum = {1'b0, fraction} + {1'b0, rate};

  // ACCUMULATOR
  // The carry is registered before it reaches the count, so the count follows
  // the fraction one cycle late and neither adder chain is 64 bits long.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= 32'd0;
      carry <= 1'b0;
      time_count <= 32'd0;
    end else if (load) begin
      fraction <= 32'd0;
      carry <= 1'b0;
      time_count <= load_value;
    end else begin
      fraction <= fraction_sum[31:0];
      carry <= fraction_sum[32];
      time_count <= time_count + {31'd0, carry};
    end
  end

endmodule
