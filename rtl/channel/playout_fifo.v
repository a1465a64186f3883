// Sixteen-word asynchronous FIFO from core_clk to tx_wclk, reset from both sides.
module playout_fifo (
  input  wire        core_clk,
  input  wire        tx_wclk,
  input  wire        rst_core_pin_n,     // partition pins, not synchronized
  input  wire        rst_tx_pin_n,
  input  wire        test_mode,

  input  wire        write,
  input  wire [19:0] write_data,
  output reg         full,
  output wire        tx_running,

  input  wire        read,
  output wire [19:0] read_data,
  output wire        empty
);

  // RESETS
  // Either pin resets the read side at once. The write side clears at once
  // with rst_core_pin_n but takes rst_tx_pin_n through two core_clk flops,
  // because full and tx_running feed core_clk logic that only the core reset
  // clears. A read pointer caught in its jump to zero can then upset full only
  // for words that the reset discards.
  wire both_pins_n = rst_core_pin_n & rst_tx_pin_n;
  wire tx_pin_seen;
  wire write_rst_n;
  wire read_rst_n;

  cdc_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_core_pin_n),
    .d     (rst_tx_pin_n),
    .q     (tx_pin_seen)
  );

  // In test mode the pins drive the reset directly, as in reset_sync.
  assign write_rst_n = test_mode ? both_pins_n : tx_pin_seen;

  reset_sync u_read_reset_sync (
    .clk       (tx_wclk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  // Each side moves only after it has seen the other side leave reset.
  reg  write_side_up;
  reg  read_side_up;
  wire read_side_seen;
  wire write_side_seen;

  always @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_side_up <= 1'b0;
    else
      write_side_up <= 1'b1;
  end

  always @(posedge tx_wclk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_side_up <= 1'b0;
    else
      read_side_up <= 1'b1;
  end

  cdc_sync #(.WIDTH(1)) u_read_up_sync (
    .clk   (core_clk),
    .rst_n (write_rst_n),
    .d     (read_side_up),
    .q     (read_side_seen)
  );

  cdc_sync #(.WIDTH(1)) u_write_up_sync (
    .clk   (tx_wclk),
    .rst_n (read_rst_n),
    .d     (write_side_up),
    .q     (write_side_seen)
  );

  assign tx_running = read_side_seen;

  // STORAGE AND POINTERS
  reg [19:0] memory [0:15];
  reg [4:0]  write_binary;
  reg [4:0]  write_gray;
  reg [4:0]  read_binary;
  reg [4:0]  read_gray;

  // WRITE SIDE
  wire [4:0] read_gray_seen;

  wire       write_accept      = write & ~full & read_side_seen;
  wire [4:0] write_binary_next = write_binary + {4'd0, write_accept};
  wire [4:0] write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  cdc_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
      full         <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      full         <= (write_gray_next == {~read_gray_seen[4:3], read_gray_seen[2:0]});
    end
  end

  always @(posedge core_clk) begin
    if (write_accept)
      memory[write_binary[3:0]] <= write_data;
  end

  // READ SIDE
  reg        read_empty;
  wire [4:0] write_gray_seen;

  wire       read_accept      = read & ~empty;
  wire [4:0] read_binary_next = read_binary + {4'd0, read_accept};
  wire [4:0] read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  cdc_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (tx_wclk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  always @(posedge tx_wclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
      read_empty  <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_empty  <= (read_gray_next == write_gray_seen);
    end
  end

  assign empty     = read_empty | ~write_side_seen;
  assign read_data = memory[read_binary[3:0]];

endmodule
