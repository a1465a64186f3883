// Top-side registers at the pins of one channel partition.
module channel_port (
  input  wire        clk,
  input  wire        rst_n,

  // from the top's units to the partition
  input  wire [19:0] top_desk_data,
  input  wire        top_desk_valid,
  input  wire        top_desk_align,
  input  wire        top_tx_grant,
  input  wire        top_tx_ready,
  input  wire [63:0] top_rxa_data,
  input  wire        top_rxa_valid,
  input  wire        top_rxa_first,
  input  wire        top_rxa_last,
  input  wire [63:0] top_rxb_data,
  input  wire        top_rxb_valid,
  input  wire        top_rxb_first,
  input  wire        top_rxb_last,
  input  wire [31:0] top_media_time,
  input  wire        top_reg_valid,
  input  wire        top_reg_write,
  input  wire [7:0]  top_reg_addr,
  input  wire [31:0] top_reg_wdata,
  output reg  [19:0] desk_data,
  output reg         desk_valid,
  output reg         desk_align,
  output reg         tx_grant,
  output reg         tx_ready,
  output reg  [63:0] rxa_data,
  output reg         rxa_valid,
  output reg         rxa_first,
  output reg         rxa_last,
  output reg  [63:0] rxb_data,
  output reg         rxb_valid,
  output reg         rxb_first,
  output reg         rxb_last,
  output reg  [31:0] media_time,
  output reg         reg_valid,
  output reg         reg_write,
  output reg  [7:0]  reg_addr,
  output reg  [31:0] reg_wdata,

  // from the partition to the top's units
  input  wire [19:0] link_data,
  input  wire        link_valid,
  input  wire        tx_request,
  input  wire [63:0] tx_data,
  input  wire        tx_valid,
  input  wire        tx_first,
  input  wire        tx_last,
  input  wire        rxa_ready,
  input  wire        rxb_ready,
  input  wire [23:0] freq_word,
  input  wire        freq_valid,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata,
  output reg  [19:0] top_link_data,
  output reg         top_link_valid,
  output reg         top_tx_request,
  output reg  [63:0] top_tx_data,
  output reg         top_tx_valid,
  output reg         top_tx_first,
  output reg         top_tx_last,
  output reg         top_rxa_ready,
  output reg         top_rxb_ready,
  output reg  [23:0] top_freq_word,
  output reg         top_freq_valid,
  output reg         top_reg_ack,
  output reg  [31:0] top_reg_rdata
);

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desk_valid <= 1'b0;
      desk_align <= 1'b0;
      tx_grant <= 1'b0;
      tx_ready <= 1'b0;
      rxa_valid <= 1'b0;
      rxa_first <= 1'b0;
      rxa_last <= 1'b0;
      rxb_valid <= 1'b0;
      rxb_first <= 1'b0;
      rxb_last <= 1'b0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      top_link_valid <= 1'b0;
      top_tx_request <= 1'b0;
      top_tx_valid <= 1'b0;
      top_tx_first <= 1'b0;
      top_tx_last <= 1'b0;
      top_rxa_ready <= 1'b0;
      top_rxb_ready <= 1'b0;
      top_freq_word <= 24'd0;
      top_freq_valid <= 1'b0;
      top_reg_ack <= 1'b0;
    end else begin
      desk_valid <= top_desk_valid;
      desk_align <= top_desk_align;
      tx_grant <= top_tx_grant;
      tx_ready <= top_tx_ready;
      rxa_valid <= top_rxa_valid;
      rxa_first <= top_rxa_first;
      rxa_last <= top_rxa_last;
      rxb_valid <= top_rxb_valid;
      rxb_first <= top_rxb_first;
      rxb_last <= top_rxb_last;
      reg_valid <= top_reg_valid;
      reg_write <= top_reg_write;
      top_link_valid <= link_valid;
      top_tx_request <= tx_request;
      top_tx_valid <= tx_valid;
      top_tx_first <= tx_first;
      top_tx_last <= tx_last;
      top_rxa_ready <= rxa_ready;
      top_rxb_ready <= rxb_ready;
      top_freq_word <= freq_word;
      top_freq_valid <= freq_valid;
      top_reg_ack <= reg_ack;
    end
  end

  // DATA
  always @(posedge clk) begin
    desk_data <= top_desk_data;
    rxa_data <= top_rxa_data;
    rxb_data <= top_rxb_data;
    media_time <= top_media_time;
    reg_addr <= top_reg_addr;
    reg_wdata <= top_reg_wdata;
    top_link_data <= link_data;
    top_tx_data <= tx_data;
    top_reg_rdata <= reg_rdata;
  end

endmodule
