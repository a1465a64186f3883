// Flop FIFO for one link ahead of the deskew, with an EAV mark on each word.
module deskew_fifo #(
  parameter DESKEW_DEPTH = 16       // 16 to 48
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        write,
  input  wire [19:0] write_data,
  input  wire        pop,
  output reg         head_valid,
  output reg         head_mark,
  output reg  [19:0] head_data,
  output reg         overflow
);

  function integer width_for;
    input integer value;
    begin
      width_for = 1;
      while ((1 << width_for) <= value)
        width_for = width_for + 1;
    end
  endfunction

  // The head register is one entry, so the storage holds DESKEW_DEPTH + 2.
  localparam STORAGE = DESKEW_DEPTH + 2;
  localparam POINTER_WIDTH = width_for(STORAGE - 1);
  localparam COUNT_WIDTH = width_for(STORAGE);
  localparam LAST_ENTRY = STORAGE - 1;
  localparam [POINTER_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[POINTER_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] FULL_COUNT = STORAGE[COUNT_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] POINTER_ONE = 1;
  localparam [COUNT_WIDTH-1:0] COUNT_ONE = 1;

  // EAV DETECTION
  // The mark goes on the XYZ word, the fourth word of an EAV (H bit set in
  // both halves), since only that word tells an EAV from an SAV.
  reg  after_ones;
  reg  after_ones_zero;
  reg  after_ones_zero_zero;
  wire word_ones;
  wire word_zero;
  wire word_mark;

  assign word_ones = (write_data == 20'hFFFFF);
  assign word_zero = (write_data == 20'h00000);
  assign word_mark = after_ones_zero_zero & write_data[16] & write_data[6];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_ones <= 1'b0;
      after_ones_zero <= 1'b0;
      after_ones_zero_zero <= 1'b0;
    end else if (write) begin
      after_ones <= word_ones;
      after_ones_zero <= after_ones & word_zero;
      after_ones_zero_zero <= after_ones_zero & word_zero;
    end
  end

  // STORAGE CONTROL
  reg  [20:0] storage [0:STORAGE-1];
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [COUNT_WIDTH-1:0]   count;
  reg         stored_any;
  reg         full;
  wire        bypass;
  wire        storage_write;
  wire        head_free;
  wire        take;
  wire        write_advance;
  wire        count_up;
  wire        count_down;

  // The storage entry is written whenever the word does not go straight to an
  // empty head. The pointer moves only if there was room, so the late pop
  // stays off the entry enables. A write into a full storage without a take
  // overwrites the oldest stored word, which the flush a cycle later discards.
  assign bypass = ~head_valid & ~stored_any;
  assign storage_write = write & ~bypass;
  assign head_free = ~head_valid | pop;
  assign take = head_free & stored_any;
  assign write_advance = storage_write & (~full | take);
  assign count_up = write_advance & ~take;
  assign count_down = take & ~write_advance;

  always @(posedge clk) begin
    if (storage_write)
      storage[write_pointer] <= {word_mark, write_data};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
      stored_any <= 1'b0;
      full <= 1'b0;
      overflow <= 1'b0;
    end else if (clear) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
      stored_any <= 1'b0;
      full <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (write_advance) begin
        if (write_pointer == LAST_INDEX)
          write_pointer <= {POINTER_WIDTH{1'b0}};
        else
          write_pointer <= write_pointer + POINTER_ONE;
      end

      if (take) begin
        if (read_pointer == LAST_INDEX)
          read_pointer <= {POINTER_WIDTH{1'b0}};
        else
          read_pointer <= read_pointer + POINTER_ONE;
      end

      if (count_up) begin
        count <= count + COUNT_ONE;
        stored_any <= 1'b1;
        full <= (count == FULL_COUNT - COUNT_ONE);
      end else if (count_down) begin
        count <= count - COUNT_ONE;
        stored_any <= (count != COUNT_ONE);
        full <= 1'b0;
      end

      overflow <= storage_write & full & ~take;
    end
  end

  // HEAD REGISTER
  wire [20:0] storage_head;

  assign storage_head = storage[read_pointer];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
    end else if (take) begin
      head_valid <= 1'b1;
      head_mark <= storage_head[20];
    end else if (bypass & write) begin
      head_valid <= 1'b1;
      head_mark <= word_mark;
    end else if (head_free) begin
      head_valid <= 1'b0;
      head_mark <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take)
      head_data <= storage_head[19:0];
    else if (bypass & write)
      head_data <= write_data;
  end

endmodule
