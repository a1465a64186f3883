// Played-word and underflow counts carried from tx_wclk to core_clk in Gray code.
module played_counter (
  input  wire        core_clk,
  input  wire        tx_wclk,
  input  wire        rst_core_pin_n,     // partition pins, not synchronized
  input  wire        rst_tx_pin_n,
  input  wire        test_mode,

  input  wire        played,
  input  wire        underflow,

  output reg  [31:0] played_words,
  output reg         underflow_event
);

  // RESETS
  // Either pin clears the tx_wclk counters at once. The core_clk view clears at
  // once with rst_core_pin_n but takes rst_tx_pin_n through two core_clk flops,
  // so played_words and underflow_event change only on a core_clk edge.
  wire both_pins_n = rst_core_pin_n & rst_tx_pin_n;
  wire count_rst_n;
  wire tx_pin_seen;
  wire view_rst_n;

  reset_sync u_count_reset_sync (
    .clk       (tx_wclk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (count_rst_n)
  );

  // The view's synchronizers can catch the counters' jump to zero before the
  // view clears. The clear lands at the latest right after the edge that would
  // pass such a value to an output, so no reader samples it, as long as the
  // pin reaches u_view_reset_sync less than a core_clk period after the
  // cleared counts reach u_played_sync and u_underflow_sync.
  cdc_sync #(.WIDTH(1)) u_view_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_core_pin_n),
    .d     (rst_tx_pin_n),
    .q     (tx_pin_seen)
  );

  // In test mode the pins drive the reset directly, as in reset_sync.
  assign view_rst_n = test_mode ? both_pins_n : tx_pin_seen;

  // TX_WCLK COUNTERS
  reg  [31:0] played_binary;
  reg  [31:0] played_gray;
  reg  [3:0]  underflow_binary;
  reg  [3:0]  underflow_gray;

  wire [31:0] played_binary_next    = played_binary + {31'd0, played};
  wire [3:0]  underflow_binary_next = underflow_binary + {3'd0, underflow};

  always @(posedge tx_wclk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      played_binary    <= 32'd0;
      played_gray      <= 32'd0;
      underflow_binary <= 4'd0;
      underflow_gray   <= 4'd0;
    end else begin
      played_binary    <= played_binary_next;
      played_gray      <= played_binary_next ^ (played_binary_next >> 1);
      underflow_binary <= underflow_binary_next;
      underflow_gray   <= underflow_binary_next ^ (underflow_binary_next >> 1);
    end
  end

  // CORE_CLK VIEW
  wire [31:0] played_gray_seen;
  wire [3:0]  underflow_gray_seen;

  cdc_sync #(.WIDTH(32)) u_played_sync (
    .clk   (core_clk),
    .rst_n (view_rst_n),
    .d     (played_gray),
    .q     (played_gray_seen)
  );

  cdc_sync #(.WIDTH(4)) u_underflow_sync (
    .clk   (core_clk),
    .rst_n (view_rst_n),
    .d     (underflow_gray),
    .q     (underflow_gray_seen)
  );

  // Gray to binary as a prefix XOR in five levels
  wire [31:0] played_prefix1 = played_gray_seen ^ (played_gray_seen >> 1);
  wire [31:0] played_prefix2 = played_prefix1 ^ (played_prefix1 >> 2);
  wire [31:0] played_prefix4 = played_prefix2 ^ (played_prefix2 >> 4);
  wire [31:0] played_prefix8 = played_prefix4 ^ (played_prefix4 >> 8);
  wire [31:0] played_decoded = played_prefix8 ^ (played_prefix8 >> 16);

  wire [3:0]  underflow_prefix1 = underflow_gray_seen ^ (underflow_gray_seen >> 1);
  wire [3:0]  underflow_decoded = underflow_prefix1 ^ (underflow_prefix1 >> 2);

  // Underflows arrive at most once per tx_wclk cycle, slower than core_clk, so
  // one pulse per cycle catches up with the count seen.
  reg [3:0] underflow_counted;

  always @(posedge core_clk or negedge view_rst_n) begin
    if (!view_rst_n) begin
      played_words      <= 32'd0;
      underflow_counted <= 4'd0;
      underflow_event   <= 1'b0;
    end else begin
      played_words    <= played_decoded;
      underflow_event <= (underflow_counted != underflow_decoded);
      if (underflow_counted != underflow_decoded)
        underflow_counted <= underflow_counted + 4'd1;
    end
  end

endmodule
