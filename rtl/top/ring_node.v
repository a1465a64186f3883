// Register ring node: fixed-latency pass-through and a handshake into core_clk.
module ring_node #(
  parameter [5:0] NODE_ADDRESS = 6'd1
) (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  input  wire        ring_in_first,
  output wire [15:0] ring_out_data,
  output wire        ring_out_valid,
  output wire        ring_out_first,
  input  wire        core_clk,
  input  wire        core_rst_n,
  output reg         access_valid,
  output reg         access_write,
  output reg  [3:0]  access_target,
  output reg  [9:0]  access_index,
  output reg  [31:0] access_wdata,
  input  wire        access_done,
  input  wire [31:0] access_rdata,
  input  wire        access_refused   // target did not answer
);

  localparam [7:0] STATUS_OK = 8'd0;
  localparam [7:0] STATUS_BUSY = 8'd1;
  localparam [7:0] STATUS_RESET = 8'd2;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] CAPTURE = 2'd1;
  localparam [1:0] REQUEST = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  // CROSSINGS INTO RING_CLK
  reg         request;               // ring side, held with its data
  reg         acknowledge;           // core side, held with its data
  reg  [31:0] rdata_held;
  reg         access_refused_held;
  reg         request_seen_last;
  reg         pending;
  wire        request_seen;
  wire        acknowledge_seen;
  wire        core_running;

  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // RING PIPELINE
  // Four stages give the fixed latency. Requests are taken or answered in
  // place between stages 1 and 2, responses are inserted between 3 and 4.
  reg  [17:0] stage1;                // {valid, first, data}
  reg  [17:0] stage2;
  reg  [17:0] stage3;
  reg  [17:0] stage4;

  assign ring_out_valid = stage4[17];
  assign ring_out_first = stage4[16];
  assign ring_out_data = stage4[15:0];

  // FRAME TRACKING
  reg  [1:0]  state;
  reg         last_slot_passing;     // the request's last slot is in stage 2
  reg         in_frame;
  reg  [1:0]  word_index;
  reg         taking;
  wire        word_valid;
  wire        word_first;
  wire        word_later;
  wire        for_this_node;
  wire        can_take;
  wire        take_frame;
  wire        refuse_frame;
  wire [7:0]  refuse_status;

  assign word_valid = stage1[17];
  assign word_first = stage1[16];
  assign word_later = word_valid & ~word_first & in_frame;
  assign for_this_node = word_valid & word_first
                       & (stage1[15:10] == NODE_ADDRESS) & ~stage1[8];

  // A request cut short by a new first word is abandoned, so capture counts
  // as idle for the next request.
  assign can_take = ((state == IDLE) | (state == CAPTURE)) & ~acknowledge_seen & core_running;
  assign take_frame = for_this_node & can_take;
  assign refuse_frame = for_this_node & ~can_take;
  assign refuse_status = core_running ? STATUS_BUSY : STATUS_RESET;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      word_index <= 2'd0;
      taking <= 1'b0;
    end else if (word_valid & word_first) begin
      in_frame <= 1'b1;
      word_index <= 2'd1;
      taking <= take_frame;
    end else if (word_later) begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        in_frame <= 1'b0;
        taking <= 1'b0;
      end
    end
  end

  // RESPONSE INSERTION
  // The response needs four empty slots in a row outside any frame: stage 3,
  // stage 2, stage 1 and the word now at the input pins.
  reg  [1:0]  insert_index;
  reg         inserting;
  reg         response_write;
  reg  [7:0]  response_status;
  reg  [31:0] response_data;
  reg  [15:0] request_address;
  reg  [31:0] request_data;
  wire        window;
  wire        insert_now;
  reg  [15:0] insert_word;

  assign window = ~stage3[17] & ~stage2[17] & ~stage1[17] & ~ring_in_valid & ~in_frame;
  assign insert_now = inserting | ((state == RESPOND) & window);

  always @(*) begin
    case (insert_index)
      2'd0: insert_word = {NODE_ADDRESS, response_write, 1'b1, response_status};
      2'd1: insert_word = request_address;
      2'd2: insert_word = response_data[31:16];
      default: insert_word = response_data[15:0];
    endcase
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage1 <= 18'd0;
      stage2 <= 18'd0;
      stage3 <= 18'd0;
      stage4 <= 18'd0;
    end else begin
      stage1 <= {ring_in_valid, ring_in_first, ring_in_data};

      if (take_frame | (word_later & taking))
        stage2 <= 18'd0;
      else if (refuse_frame)
        stage2 <= {stage1[17:9], 1'b1, refuse_status};
      else
        stage2 <= stage1;

      stage3 <= stage2;

      if (insert_now)
        stage4 <= {1'b1, (insert_index == 2'd0), insert_word};
      else
        stage4 <= stage3;
    end
  end

  // REQUEST STATE
  // A core reset seen in the first REQUEST cycle waits one cycle, because the
  // window would otherwise open on the request's own last slot, still empty
  // in stage 3, and the response would leave in that slot.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      last_slot_passing <= 1'b0;
      request <= 1'b0;
      inserting <= 1'b0;
      insert_index <= 2'd0;
      response_write <= 1'b0;
      response_status <= STATUS_OK;
    end else begin
      last_slot_passing <= word_later & taking & (word_index == 2'd3);

      case (state)
        IDLE, CAPTURE: begin
          if (take_frame) begin
            state <= CAPTURE;
            response_write <= stage1[9];
          end else if (word_valid & word_first) begin
            state <= IDLE;
          end else if (word_later & taking & (word_index == 2'd3)) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            response_status <= access_refused_held ? STATUS_RESET : STATUS_OK;
          end else if (~core_running & ~last_slot_passing) begin
            state <= RESPOND;
            request <= 1'b0;
            response_status <= STATUS_RESET;
          end
        end
        default: begin
          if (insert_now) begin
            inserting <= (insert_index != 2'd3);
            insert_index <= insert_index + 2'd1;
            if (insert_index == 2'd3)
              state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields stay still from the end of capture until the response
  // has gone, which is what the core side relies on.
  always @(posedge ring_clk) begin
    if (word_later & taking) begin
      case (word_index)
        2'd1: request_address <= stage1[15:0];
        2'd2: request_data[31:16] <= stage1[15:0];
        default: request_data[15:0] <= stage1[15:0];
      endcase
    end

    if (word_later & taking & (word_index == 2'd3))
      response_data <= {request_data[31:16], stage1[15:0]};
    else if ((state == REQUEST) & acknowledge_seen & ~response_write & ~access_refused_held)
      response_data <= rdata_held;
  end

  // CORE SIDE
  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_last <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      access_refused_held <= 1'b0;
    end else begin
      request_seen_last <= request_seen;
      access_valid <= request_seen & ~request_seen_last;
      if (request_seen & ~request_seen_last)
        pending <= 1'b1;
      else if (access_done)
        pending <= 1'b0;

      if (pending & access_done) begin
        acknowledge <= 1'b1;
        access_refused_held <= access_refused;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The request fields are held by the ring side, so they are sampled here
  // without a synchronizer once the request has been seen.
  always @(posedge core_clk) begin
    if (request_seen & ~request_seen_last) begin
      access_write <= response_write;
      access_target <= request_address[15:12];
      access_index <= request_address[11:2];
      access_wdata <= request_data;
    end

    if (pending & access_done)
      rdata_held <= access_rdata;
  end

endmodule
