// Byte credit of one port, filled by a share of line rate.
module token_bucket #(
  parameter int CAPACITY = 81920             // bytes
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  share,                 // bytes per cycle, in 256ths
  input  logic        take,
  input  logic [16:0] take_bytes,
  output logic [16:0] tokens                 // whole bytes
);
  localparam logic [24:0] FULL = 25'(CAPACITY) << 8;

  logic [24:0] level;
  logic        near_full;
  logic        take_q;
  logic [16:0] full_less_q;                  // CAPACITY less the take bytes
  logic [16:0] minus_take_q;                 // the take bytes, negated

  // The take is applied a cycle late and the last byte is filled at once. Takes are at least a
  // packet header apart, so a late take is never overtaken.
  // The fill flag lags the level by a cycle, so a take clears it, or the next cycle would refill
  // the bucket over the take.
  // A take is a whole number of bytes, so the fill and the take add up without a carry into the
  // byte bits. Both sums are formed a cycle early, which leaves one carry chain per cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level        <= FULL;
      near_full    <= 1'b1;
      take_q       <= 1'b0;
      full_less_q  <= 17'(CAPACITY);
      minus_take_q <= '0;
    end else begin
      take_q       <= take;
      full_less_q  <= 17'(CAPACITY) - take_bytes;
      minus_take_q <= -take_bytes;
      near_full    <= level >= FULL - 25'd256 && !take_q;
      if (near_full) level <= take_q ? {full_less_q, 8'd0} : FULL;
      else           level <= level + {take_q ? minus_take_q : 17'd0, share};
    end

  assign tokens = level[24:8];
endmodule
