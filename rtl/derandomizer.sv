// Frame buffer between the core and TX clocks, two 32-bit banks written side by side.
module derandomizer #(
  parameter int ROWS = 10240,
  localparam int RBITS = $clog2(ROWS)
) (
  input  logic                  wr_clk,
  input  logic [1:0]            wr_en,      // per bank, bank 0 holds even words
  input  logic [1:0][RBITS-1:0] wr_row,
  input  logic [1:0][31:0]      wr_data,

  input  logic                  rd_clk,
  input  logic                  rd_en,
  input  logic [RBITS-1:0]      rd_row,
  input  logic                  rd_half,
  output logic [31:0]           rd_data     // one cycle after rd_en
);
  logic [1:0][31:0] bank_data;
  logic             half_q;

  // The write is registered once more beside the banks, because their enables and addresses spread
  // over 40 blocks and would otherwise pull the writer's decision logic across the device. The TX
  // side reads a row only after its descriptor has crossed, many cycles later.
  logic [1:0]            write_en;
  logic [1:0][RBITS-1:0] write_row;
  logic [1:0][31:0]      write_data;

  always_ff @(posedge wr_clk) begin
    write_en   <= wr_en;
    write_row  <= wr_row;
    write_data <= wr_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdp_ram #(.WIDTH(32), .DEPTH(ROWS)) bank (
      .wr_clk (wr_clk),
      .wr_en  (write_en[b]),
      .wr_addr(write_row[b]),
      .wr_data(write_data[b]),
      .rd_clk (rd_clk),
      .rd_en  (rd_en),
      .rd_addr(rd_row),
      .rd_data(bank_data[b])
    );
  end

  always_ff @(posedge rd_clk)
    if (rd_en) half_q <= rd_half;

  assign rd_data = bank_data[half_q];
endmodule
