// Top register bank and the register buses to the four channels.
module top_regs (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         access_valid,
  input  wire         access_write,
  input  wire [3:0]   access_target,
  input  wire [9:0]   access_index,
  input  wire [31:0]  access_wdata,
  output reg          access_done,
  output reg  [31:0]  access_rdata,
  output reg          access_refused,

  output reg  [1:0]   link_mode,
  output reg  [31:0]  media_rate,
  output wire         media_load,
  output wire [31:0]  media_load_value,
  input  wire [31:0]  media_time,
  input  wire [3:0]   deskew_aligned,
  input  wire         deskew_flush_event,
  output reg  [127:0] match_a_ip,
  output reg  [67:0]  match_a_port,
  output reg  [127:0] match_b_ip,
  output reg  [67:0]  match_b_port,
  input  wire         unmatched_a_event,
  input  wire         unmatched_b_event,
  input  wire         dropped_reset_a_event,
  input  wire         dropped_reset_b_event,
  input  wire         grant_event,

  output wire [3:0]   reg_valid,
  output wire         reg_write,
  output wire [7:0]   reg_address,
  output wire [31:0]  reg_wdata,
  input  wire [3:0]   reg_ack,
  input  wire [127:0] reg_rdata
);

  localparam [31:0] TOP_ID = 32'h53444754;
  localparam [31:0] MEDIA_RATE_RESET = 32'h3C1AB68A;   // 27/115 of a tick

  // DECODE
  wire [3:0] target;
  wire [9:0] index;
  wire       top_access;
  wire       top_write;
  wire [3:0] channel_access;

  assign target = access_target;
  assign index = access_index;
  assign top_access = access_valid & (target == 4'd0);
  assign top_write = top_access & access_write;

  assign channel_access[0] = access_valid & (target == 4'd1) & (index[9:8] == 2'd0);
  assign channel_access[1] = access_valid & (target == 4'd2) & (index[9:8] == 2'd0);
  assign channel_access[2] = access_valid & (target == 4'd3) & (index[9:8] == 2'd0);
  assign channel_access[3] = access_valid & (target == 4'd4) & (index[9:8] == 2'd0);

  // CHANNEL BUSES
  // A channel answers exactly three cycles after reg_valid at its pins, which
  // with the port registers on both sides is five cycles after the access.
  // No acknowledge in that cycle means the channel is in reset.
  reg [4:0] channel_wait;
  reg [3:0] channel_waiting;

  assign reg_valid = channel_access;
  assign reg_write = access_write;
  assign reg_address = index[7:0];
  assign reg_wdata = access_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_wait <= 5'd0;
      channel_waiting <= 4'd0;
    end else begin
      channel_wait <= {channel_wait[3:0], |channel_access};
      if (|channel_access)
        channel_waiting <= channel_access;
    end
  end

  // CONFIGURATION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_mode <= 2'd0;
      media_rate <= MEDIA_RATE_RESET;
      match_a_ip <= 128'd0;
      match_a_port <= 68'd0;
      match_b_ip <= 128'd0;
      match_b_port <= 68'd0;
    end else if (top_write) begin
      case (index)
        10'h001: link_mode <= access_wdata[1:0];
        10'h002: media_rate <= access_wdata;
        10'h008: match_a_ip[31:0] <= access_wdata;
        10'h009: match_a_port[16:0] <= access_wdata[16:0];
        10'h00A: match_a_ip[63:32] <= access_wdata;
        10'h00B: match_a_port[33:17] <= access_wdata[16:0];
        10'h00C: match_a_ip[95:64] <= access_wdata;
        10'h00D: match_a_port[50:34] <= access_wdata[16:0];
        10'h00E: match_a_ip[127:96] <= access_wdata;
        10'h00F: match_a_port[67:51] <= access_wdata[16:0];
        10'h010: match_b_ip[31:0] <= access_wdata;
        10'h011: match_b_port[16:0] <= access_wdata[16:0];
        10'h012: match_b_ip[63:32] <= access_wdata;
        10'h013: match_b_port[33:17] <= access_wdata[16:0];
        10'h014: match_b_ip[95:64] <= access_wdata;
        10'h015: match_b_port[50:34] <= access_wdata[16:0];
        10'h016: match_b_ip[127:96] <= access_wdata;
        10'h017: match_b_port[67:51] <= access_wdata[16:0];
        default: ;
      endcase
    end
  end

  assign media_load = top_write & (index == 10'h003);
  assign media_load_value = access_wdata;

  // COUNTERS
  wire [31:0] deskew_flushes;
  wire [31:0] unmatched_a;
  wire [31:0] unmatched_b;
  wire [31:0] dropped_reset_a;
  wire [31:0] dropped_reset_b;
  wire [31:0] grants;

  status_counter u_deskew_flushes (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h005)),
    .event_pulse (deskew_flush_event),
    .count       (deskew_flushes)
  );

  status_counter u_unmatched_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h018)),
    .event_pulse (unmatched_a_event),
    .count       (unmatched_a)
  );

  status_counter u_unmatched_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h019)),
    .event_pulse (unmatched_b_event),
    .count       (unmatched_b)
  );

  status_counter u_dropped_reset_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h01A)),
    .event_pulse (dropped_reset_a_event),
    .count       (dropped_reset_a)
  );

  status_counter u_dropped_reset_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h01B)),
    .event_pulse (dropped_reset_b_event),
    .count       (dropped_reset_b)
  );

  status_counter u_grants (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (top_write & (index == 10'h01C)),
    .event_pulse (grant_event),
    .count       (grants)
  );

  // READ
  reg [31:0] top_rdata;

  always @(*) begin
    case (index)
      10'h000: top_rdata = TOP_ID;
      10'h001: top_rdata = {30'd0, link_mode};
      10'h002: top_rdata = media_rate;
      10'h003: top_rdata = media_time;
      10'h004: top_rdata = {28'd0, deskew_aligned};
      10'h005: top_rdata = deskew_flushes;
      10'h008: top_rdata = match_a_ip[31:0];
      10'h009: top_rdata = {15'd0, match_a_port[16:0]};
      10'h00A: top_rdata = match_a_ip[63:32];
      10'h00B: top_rdata = {15'd0, match_a_port[33:17]};
      10'h00C: top_rdata = match_a_ip[95:64];
      10'h00D: top_rdata = {15'd0, match_a_port[50:34]};
      10'h00E: top_rdata = match_a_ip[127:96];
      10'h00F: top_rdata = {15'd0, match_a_port[67:51]};
      10'h010: top_rdata = match_b_ip[31:0];
      10'h011: top_rdata = {15'd0, match_b_port[16:0]};
      10'h012: top_rdata = match_b_ip[63:32];
      10'h013: top_rdata = {15'd0, match_b_port[33:17]};
      10'h014: top_rdata = match_b_ip[95:64];
      10'h015: top_rdata = {15'd0, match_b_port[50:34]};
      10'h016: top_rdata = match_b_ip[127:96];
      10'h017: top_rdata = {15'd0, match_b_port[67:51]};
      10'h018: top_rdata = unmatched_a;
      10'h019: top_rdata = unmatched_b;
      10'h01A: top_rdata = dropped_reset_a;
      10'h01B: top_rdata = dropped_reset_b;
      10'h01C: top_rdata = grants;
      default: top_rdata = 32'd0;
    endcase
  end

  // RESPONSE
  // Top registers answer in the next cycle. Unmapped targets read as zero
  // and ignore writes.
  reg  [31:0] channel_rdata;
  wire        channel_answer;

  always @(*) begin
    case (channel_waiting)
      4'b0001: channel_rdata = reg_rdata[31:0];
      4'b0010: channel_rdata = reg_rdata[63:32];
      4'b0100: channel_rdata = reg_rdata[95:64];
      default: channel_rdata = reg_rdata[127:96];
    endcase
  end

  assign channel_answer = channel_wait[4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_refused <= 1'b0;
      access_rdata <= 32'd0;
    end else if (channel_answer) begin
      access_done <= 1'b1;
      access_refused <= ~(|(reg_ack & channel_waiting));
      access_rdata <= channel_rdata;
    end else if (access_valid & (channel_access == 4'd0)) begin
      access_done <= 1'b1;
      access_refused <= 1'b0;
      access_rdata <= top_access ? top_rdata : 32'd0;
    end else begin
      access_done <= 1'b0;
      access_refused <= 1'b0;
    end
  end

endmodule
