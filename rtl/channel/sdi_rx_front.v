// SDI receive front: pin capture in rx_wclk and a sixteen-word asynchronous FIFO to core_clk.
module sdi_rx_front (
  input  wire        rx_clk,
  input  wire        core_clk,
  input  wire        rst_rx_n,           // partition pin, not synchronized
  input  wire        rst_core_n,         // partition pin, not synchronized
  input  wire        test_mode,
  input  wire        scan_en,

  input  wire [19:0] sdi_rx_data,
  input  wire        sdi_rx_valid,

  output reg  [19:0] link_data,
  output reg         link_valid,
  output wire        rx_side_reset
);

  // RESETS
  // Both sides are held by either reset through a synchronizer in their own
  // clock, so both pointers clear together. The write side then waits until
  // it has seen the read side running before it takes a word.
  wire both_resets_n = rst_rx_n & rst_core_n;
  wire write_rst_n;
  wire read_rst_n;

  reset_sync u_write_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  assign rx_side_reset = ~read_rst_n;

  reg  read_side_up;
  wire read_side_seen;

  always @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_side_up <= 1'b0;
    else
      read_side_up <= 1'b1;
  end

  cdc_sync #(.WIDTH(1)) u_read_up_sync (
    .clk   (rx_clk),
    .rst_n (write_rst_n),
    .d     (read_side_up),
    .q     (read_side_seen)
  );

  // PIN CAPTURE
  reg [19:0] capture_data;
  reg        capture_valid;

  always @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= sdi_rx_valid & read_side_seen;
    end
  end

  always @(posedge rx_clk) begin
    capture_data <= sdi_rx_data;
  end

  // STORAGE AND POINTERS
  reg  [4:0]  write_binary;
  reg  [4:0]  write_gray;
  reg  [4:0]  read_binary;
  reg  [4:0]  read_gray;

  // WRITE SIDE
  wire [4:0] read_gray_seen;

  // The read side drains faster than rx_wclk fills, so full is a guard only.
  wire       write_full        = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});
  wire       write_accept      = capture_valid & ~write_full;
  wire [4:0] write_binary_next = write_binary + 5'd1;

  cdc_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
    end
  end

  // Each entry has its own clock gate, opened only for the write into it.
  wire [319:0] memory_all;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_memory
      localparam [3:0] INDEX = i;

      wire       entry_clk;
      reg [19:0] entry_word;

      clock_gate u_gate (
        .clk       (rx_clk),
        .enable    (write_accept & (write_binary[3:0] == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= capture_data;
      end

      assign memory_all[20*i+19:20*i] = entry_word;
    end
  endgenerate

  // READ SIDE
  wire [4:0] write_gray_seen;

  wire       read_accept      = (read_gray != write_gray_seen);
  wire [4:0] read_binary_next = read_binary + 5'd1;

  cdc_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  always @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
      link_valid  <= 1'b0;
    end else begin
      link_valid <= read_accept;
      if (read_accept) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
      end
    end
  end

  always @(posedge core_clk) begin
    if (read_accept)
      link_data <= memory_all[20*read_binary[3:0] +: 20];
  end

endmodule
