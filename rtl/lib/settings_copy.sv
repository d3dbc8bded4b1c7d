// Copy of a held bus, loaded on the destination clock after its toggle flips.
module settings_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             toggle,              // source clock
  input  logic [WIDTH-1:0] hold,                // source clock, changes a source cycle ahead of each flip
  output logic [WIDTH-1:0] copy
);
  logic       seen, seen_last, load;
  logic [2:0] start;

  sync_bit toggle_sync (.clk, .rst, .d(toggle), .q(seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen_last <= 1'b0;
      start     <= '0;
      load      <= 1'b0;
    end else begin
      seen_last <= seen;
      start     <= {start[1:0], 1'b1};
      load      <= start == 3'b011 || (start[2] && seen != seen_last);
    end

  // The load after reset waits until the synchronizer holds a toggle sampled
  // after the release, because a hold register that changes at that moment
  // is only safe to copy once its flip has been seen. A flip that comes too
  // late for the first load is taken as a change and loads again. The load
  // itself is registered, because the copy lies beside its readers across the
  // device and the enable must reach it straight from a flip-flop.
  always_ff @(posedge clk)
    if (load) copy <= hold;
endmodule
