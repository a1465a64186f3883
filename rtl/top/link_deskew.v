// Link deskew: per-link FIFOs read in step within single, dual or quad groups.
module link_deskew #(
  parameter DESKEW_DEPTH = 16       // tolerated skew in words, 16 to 48
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  link_mode,     // 0 single, 1 dual, 2 or 3 quad
  input  wire [3:0]  rx_reset,      // link rx side in reset, synchronized
  input  wire [79:0] link_data,
  input  wire [3:0]  link_valid,
  output wire [79:0] desk_data,
  output wire [3:0]  desk_valid,
  output wire [3:0]  desk_align,
  output reg  [3:0]  aligned,
  output wire        flush_event
);

  // LINK FIFOS
  wire [3:0]  head_valid;
  wire [3:0]  head_mark;
  wire [3:0]  overflow;
  wire [3:0]  pop;
  wire [3:0]  flush;

  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : gen_link
      deskew_fifo #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (flush[link]),
        .write      (link_valid[link]),
        .write_data (link_data[20*link +: 20]),
        .pop        (pop[link]),
        .head_valid (head_valid[link]),
        .head_mark  (head_mark[link]),
        .head_data  (desk_data[20*link +: 20]),
        .overflow   (overflow[link])
      );
    end
  endgenerate

  // GROUPS
  // Each link sees the AND and the OR of a signal over the members of its own
  // group, so every member takes the same decision in the same cycle.
  reg  [1:0] mode_last;
  wire       quad;
  wire       dual;
  wire       mode_changed;

  assign quad = link_mode[1];
  assign dual = ~link_mode[1] & link_mode[0];
  assign mode_changed = (link_mode != mode_last);

  wire [3:0] marked;
  wire [3:0] fault;
  wire [3:0] group_valid;
  wire [3:0] group_marked;
  wire [3:0] group_no_mark;
  wire [3:0] group_all_mark;
  wire [3:0] group_clean;

  assign marked = head_valid & head_mark;
  assign fault = overflow | rx_reset;

  link_group_and u_group_valid (
    .quad   (quad),
    .dual   (dual),
    .member (head_valid),
    .result (group_valid)
  );

  link_group_and u_group_marked (
    .quad   (quad),
    .dual   (dual),
    .member (marked),
    .result (group_marked)
  );

  link_group_and u_group_all_mark (
    .quad   (quad),
    .dual   (dual),
    .member (head_mark),
    .result (group_all_mark)
  );

  link_group_and u_group_no_mark (
    .quad   (quad),
    .dual   (dual),
    .member (~head_mark),
    .result (group_no_mark)
  );

  link_group_and u_group_clean (
    .quad   (quad),
    .dual   (dual),
    .member (~fault),
    .result (group_clean)
  );

  // READ DECISION
  // A seeking member drops words until its head is an EAV, then waits. The
  // group starts when every head is an EAV. Once aligned, the group reads when
  // every member holds a word, and an EAV in some heads but not in all of them
  // stops the read and flushes the group.
  wire [3:0] mismatch;
  wire [3:0] start;
  wire [3:0] read;
  wire [3:0] discard;

  assign mismatch = group_valid & ~group_no_mark & ~group_all_mark;
  assign start = ~aligned & group_marked;
  assign read = aligned & group_valid & ~mismatch;
  assign discard = ~aligned & head_valid & ~head_mark;
  assign pop = start | read | discard;
  assign flush = ~group_clean | (aligned & mismatch) | {4{mode_changed}};

  assign desk_valid = (start | read) & ~flush;
  assign desk_align = start & ~flush;

  // GROUP STATE
  // Every group leaves core reset already flushed, so the rx reset levels
  // that the synchronizer shows for its first cycles count no flush.
  reg [3:0] flush_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_last <= 2'd0;
      aligned <= 4'd0;
      flush_last <= 4'hF;
    end else begin
      mode_last <= link_mode;
      aligned <= (aligned | start) & ~flush;
      flush_last <= flush;
    end
  end

  // A flush held by an rx reset counts once, and groups flushed in the same
  // cycle count as one event.
  assign flush_event = |(flush & ~flush_last);

endmodule
