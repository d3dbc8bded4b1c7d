// Timing reference loss and return detector, run on the local oscillator.
module clock_monitor #(
  parameter int LOSS_CYCLES = 8,
  parameter int RESET_RETURN_STABLE = 40000,
  parameter int GAP_CYCLES = 4                   // no toggle for this long breaks a clean run
) (
  input  logic        ref_clk,
  input  logic        osc_clk,
  input  logic        osc_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [31:0] return_stable,             // core domain, from registers
  output logic        use_local
);
  localparam int STABLE_BITS = $clog2(LOSS_CYCLES + 1);

  logic                   ref_toggle;
  logic                   toggle_osc;
  logic                   toggle_last;
  logic                   changed;
  logic [STABLE_BITS-1:0] stable_cycles;         // oscillator cycles since the last change
  logic [STABLE_BITS-1:0] stable_next;
  logic [31:0]            clean_cycles;
  logic [31:0]            return_limit;
  logic [31:0]            return_sent;
  logic                   limit_toggle, limit_toggle_osc, limit_toggle_last;

  // RETURN LIMIT
  // A new register value toggles a flag, and the oscillator side takes the
  // value on the synchronized edge. The value is held until the next heartbeat
  // boundary, far longer than the two oscillator cycles the flag needs, so
  // every bit has settled when it is taken.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      return_sent  <= '0;
      limit_toggle <= 1'b0;
    end else begin
      return_sent <= return_stable;
      if (return_stable != return_sent) limit_toggle <= !limit_toggle;
    end

  sync_bit limit_sync (.clk(osc_clk), .rst(osc_rst), .d(limit_toggle), .q(limit_toggle_osc));

  always_ff @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
      limit_toggle_last <= 1'b0;
      return_limit      <= 32'(RESET_RETURN_STABLE);
    end else begin
      limit_toggle_last <= limit_toggle_osc;
      if (limit_toggle_osc != limit_toggle_last) return_limit <= return_stable;
    end

  // REFERENCE TOGGLE
  // Free-running, with no reset: only its changes are seen on the oscillator side, so its value
  // at any reset does not matter, and the ref_clk domain needs no reset of its own.
  initial ref_toggle = 1'b0;

  always_ff @(posedge ref_clk)
    ref_toggle <= !ref_toggle;

  sync_bit toggle_sync (.clk(osc_clk), .rst(osc_rst), .d(ref_toggle), .q(toggle_osc));

  // GAP DETECTION
  assign changed = toggle_osc != toggle_last;

  always_comb
    if (changed)                                      stable_next = STABLE_BITS'(1);
    else if (stable_cycles == STABLE_BITS'(LOSS_CYCLES)) stable_next = stable_cycles;
    else                                              stable_next = stable_cycles + 1'b1;

  // SELECT
  always_ff @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
      toggle_last   <= 1'b0;
      stable_cycles <= '0;
      clean_cycles  <= '0;
      use_local     <= 1'b0;
    end else begin
      toggle_last   <= toggle_osc;
      stable_cycles <= stable_next;

      if (!use_local) begin
        clean_cycles <= '0;
        if (stable_next == STABLE_BITS'(LOSS_CYCLES)) use_local <= 1'b1;
      end else if (stable_cycles >= STABLE_BITS'(GAP_CYCLES)) begin
        clean_cycles <= '0;
      end else if (clean_cycles + 1'b1 >= return_limit) begin
        clean_cycles <= '0;
        use_local    <= 1'b0;
      end else begin
        clean_cycles <= clean_cycles + 1'b1;
      end
    end
endmodule
