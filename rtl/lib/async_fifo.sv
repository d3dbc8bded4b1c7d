// First-word-fall-through FIFO between two clocks, gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,                  // power of two, 4 or more
  parameter bit SPLIT = 1'b0,                // even and odd words in two LUT RAMs
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             wr_block,         // asynchronous, set ahead of a read-side reset

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             rd_block          // asynchronous, set ahead of a write-side reset
);
  initial assert (DEPTH >= 4 && (DEPTH & (DEPTH - 1)) == 0) else $fatal(1, "async_fifo: DEPTH must be a power of two, 4 or more");

  logic [WIDTH-1:0] read_word;
  logic [ABITS:0]   wr_bin, wr_gray, rd_gray_wr;
  logic [ABITS:0]   rd_bin, rd_gray, wr_gray_rd;
  logic             rd_rst_wr, wr_rst_rd, wr_blocked, rd_blocked;

  // WRITE SIDE

  sync_bit #(.RESET_VALUE(1'b1)) rd_reset_to_wr (.clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_rst_wr));
  sync_bit #(.RESET_VALUE(1'b1)) wr_block_sync (.clk(wr_clk), .rst(wr_rst), .d(wr_block), .q(wr_blocked));

  for (genvar i = 0; i <= ABITS; i++) begin : g_rd_ptr_sync
    sync_bit #(.STAGES(3)) rd_ptr_bit (.clk(wr_clk), .rst(wr_rst), .d(rd_gray[i]), .q(rd_gray_wr[i]));
  end

  // Full while either side is in reset, so no write is accepted then. A reset that the board
  // starts sets the block well ahead of the read side's reset and clears it after the release,
  // so the writer never takes a word in the two edges that the reset synchronizer lags. Both
  // synchronized flags are set by the own reset as well, so the flag takes no reset net as data.
  assign wr_full = rd_rst_wr || wr_blocked || (wr_gray == {~rd_gray_wr[ABITS:ABITS-1], rd_gray_wr[ABITS-2:0]});

  // STORAGE
  // A split store reads through a LUT that picks the bank. A flip-flop that takes a LUT RAM
  // output straight from another clock is packed into the RAM's slice by nextpnr-ecp5, which
  // holds one clock, and no site then accepts it.
  if (SPLIT) begin : g_split
    logic [1:0][WIDTH-1:0] bank_word;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [WIDTH-1:0] mem [DEPTH / 2];

      always_ff @(posedge wr_clk)
        if (wr_en && !wr_full && wr_bin[0] == 1'(b)) mem[wr_bin[ABITS-1:1]] <= wr_data;

      assign bank_word[b] = mem[rd_bin[ABITS-1:1]];
    end

    assign read_word = bank_word[rd_bin[0]];
  end else begin : g_single
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en && !wr_full) mem[wr_bin[ABITS-1:0]] <= wr_data;

    assign read_word = mem[rd_bin[ABITS-1:0]];
  end

  // Either side's reset empties the FIFO on both sides. The pointers are
  // synchronized one stage later than the resets, so the other side sees the
  // reset before it sees the pointer jump back to zero.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (rd_rst_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end

  // READ SIDE

  sync_bit #(.RESET_VALUE(1'b1)) wr_reset_to_rd (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_rst_rd));
  sync_bit #(.RESET_VALUE(1'b1)) rd_block_sync (.clk(rd_clk), .rst(rd_rst), .d(rd_block), .q(rd_blocked));

  for (genvar i = 0; i <= ABITS; i++) begin : g_wr_ptr_sync
    sync_bit #(.STAGES(3)) wr_ptr_bit (.clk(rd_clk), .rst(rd_rst), .d(wr_gray[i]), .q(wr_gray_rd[i]));
  end

  assign rd_empty = wr_rst_rd || rd_blocked || (rd_gray == wr_gray_rd);
  assign rd_data  = read_word;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (wr_rst_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end
endmodule
