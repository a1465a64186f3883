// Jitter buffer: four striped banks shared by writer A, writer B and the reader in a fixed rotation.
module jitter_buffer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        a_write,
  input  wire [2:0]  a_slot,
  input  wire [7:0]  a_index,
  input  wire [63:0] a_data,

  input  wire        b_write,
  input  wire [2:0]  b_slot,
  input  wire [7:0]  b_index,
  input  wire [63:0] b_data,

  input  wire        read,
  input  wire [2:0]  read_slot,
  input  wire [7:0]  read_index,
  output reg         read_valid,
  output reg  [63:0] read_data,

  output reg  [1:0]  a_bank,             // bank each requester owns in the next cycle
  output reg  [1:0]  b_bank,
  output reg  [1:0]  read_bank
);

  // BANK ROTATION
  // In the cycle with phase p, bank p belongs to writer A, bank p+1 to
  // writer B, bank p+2 to the reader and bank p+3 is spare. Word k of a slot
  // is in bank k mod 4, so each requester steps through the banks at one
  // word per cycle. The one-hot selects are kept as registers.
  reg [3:0] select_a;
  reg [3:0] select_b;
  reg [3:0] select_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a    <= 4'b0001;
      select_b    <= 4'b0010;
      select_read <= 4'b0100;
      a_bank      <= 2'd1;
      b_bank      <= 2'd2;
      read_bank   <= 2'd3;
    end else begin
      select_a    <= {select_a[2:0], select_a[3]};
      select_b    <= {select_b[2:0], select_b[3]};
      select_read <= {select_read[2:0], select_read[3]};
      a_bank      <= a_bank + 2'd1;
      b_bank      <= b_bank + 2'd1;
      read_bank   <= read_bank + 2'd1;
    end
  end

  // BANK REQUESTS
  // A request outside its owner's phase is ignored.
  reg [3:0]  bank_access;
  reg [3:0]  bank_write;
  reg [8:0]  bank_addr  [0:3];
  reg [63:0] bank_wdata [0:3];
  integer    k;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      bank_access[k] = (select_a[k] & a_write & (a_index[1:0] == k[1:0])) |
                       (select_b[k] & b_write & (b_index[1:0] == k[1:0])) |
                       (select_read[k] & read & (read_index[1:0] == k[1:0]));
      bank_write[k]  = ~select_read[k];
      if (select_a[k]) begin
        bank_addr[k]  = {a_slot, a_index[7:2]};
        bank_wdata[k] = a_data;
      end else if (select_b[k]) begin
        bank_addr[k]  = {b_slot, b_index[7:2]};
        bank_wdata[k] = b_data;
      end else begin
        bank_addr[k]  = {read_slot, read_index[7:2]};
        bank_wdata[k] = b_data;
      end
    end
  end

  // BANKS
  wire [63:0] bank_rdata [0:3];

  sram_512x64 u_bank0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .access (bank_access[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .access (bank_access[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  sram_512x64 u_bank2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .access (bank_access[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  sram_512x64 u_bank3 (
    .clk    (clk),
    .rst_n  (rst_n),
    .access (bank_access[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // READ RETURN
  // The wrapper's output register holds the word three cycles after the
  // request, and one more register selects the bank.
  reg [1:0] read_bank_delay [0:2];
  reg [2:0] read_valid_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_delay <= 3'd0;
      read_valid       <= 1'b0;
    end else begin
      read_valid_delay <= {read_valid_delay[1:0], read & select_read[read_index[1:0]]};
      read_valid       <= read_valid_delay[2];
    end
  end

  always @(posedge clk) begin
    read_bank_delay[0] <= read_index[1:0];
    read_bank_delay[1] <= read_bank_delay[0];
    read_bank_delay[2] <= read_bank_delay[1];
    read_data          <= bank_rdata[read_bank_delay[2]];
  end

endmodule
