// Saturating 32-bit event counters in block RAM with a read and a read-and-clear port.
module counter_bank #(
  parameter int COUNT = 77,
  localparam int IBITS = $clog2(COUNT)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [COUNT-1:0] increment,
  input  logic             access,           // read counter `index`, or read and clear it
  input  logic [IBITS-1:0] index,
  input  logic             clear,
  output logic [31:0]      value             // three cycles after the access, before its clear
);
  localparam int PENDING_BITS = 4;

  // PENDING EVENTS
  // Each counter gathers its events in a small counter, and a scan adds them
  // into the RAM one counter per cycle. An access takes the scan's place for
  // its counter. The pending count of the counter being drained restarts with
  // the event of that cycle, so an event in the cycle of a clear is kept.
  // Exact counts need at most 15 events per counter while the scan comes
  // round, which is COUNT cycles plus one request of counter commands.
  logic [COUNT-1:0][PENDING_BITS-1:0] pending;
  logic [IBITS-1:0]                   scan_index, drain_index, access_index;
  logic                               sweeping;   // first pass after reset zeroes the RAM
  logic                               access_q, clear_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_q     <= 1'b0;
      clear_q      <= 1'b0;
      access_index <= '0;
    end else begin
      access_q     <= access;
      clear_q      <= clear;
      access_index <= index;
    end

  assign drain_index = access_q ? access_index : scan_index;

  for (genvar i = 0; i < COUNT; i++) begin : g_pending
    always_ff @(posedge clk or posedge rst)
      if (rst)                                   pending[i] <= '0;
      else if (drain_index == IBITS'(i))         pending[i] <= PENDING_BITS'(increment[i]);
      else if (increment[i] && pending[i] != '1) pending[i] <= pending[i] + 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_index <= '0;
      sweeping   <= 1'b1;
    end else if (!access_q) begin
      if (int'(scan_index) == COUNT - 1) begin
        scan_index <= '0;
        sweeping   <= 1'b0;
      end else begin
        scan_index <= scan_index + 1'b1;
      end
    end

  // PENDING COUNT CHOICE
  // The pending counts lie beside their event sources all over the device, so the choice of the
  // drained one is split over the two cycles before the add, eight counters a group first.
  localparam int GROUPS = (COUNT + 7) / 8;
  logic [GROUPS-1:0][PENDING_BITS-1:0] group_1;
  logic [GROUPS*8-1:0][PENDING_BITS-1:0] pending_padded;

  assign pending_padded = (GROUPS*8*PENDING_BITS)'(pending);

  always_ff @(posedge clk or posedge rst)
    if (rst) group_1 <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        group_1[g] <= pending_padded[g * 8 + int'(drain_index[2:0])];

  // READ, ADD, WRITE
  // The RAM output is registered before the add. Three drains before this one
  // have not reached the RAM word that was read, so their results are
  // passed along, selected by flags formed a cycle ahead.
  logic                    zero_1, clear_1, zero_2, clear_2;
  logic                    after_1, after_2, after_3;
  logic [IBITS-1:0]        index_1, index_2, index_3, index_4;
  logic [PENDING_BITS-1:0] drained_2;
  logic [31:0]             stored, stored_2, base, written_3, written_4, written_5;
  logic [32:0]             sum;

  sdp_ram #(.WIDTH(32), .DEPTH(2 ** IBITS)) counter_ram (
    .wr_clk(clk), .wr_en(1'b1), .wr_addr(index_3), .wr_data(written_3),
    .rd_clk(clk), .rd_en(drain_index != index_3), .rd_addr(drain_index), .rd_data(stored));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index_1   <= '0;
      zero_1    <= 1'b0;
      clear_1   <= 1'b0;
      index_2   <= '0;
      drained_2 <= '0;
      zero_2    <= 1'b0;
      clear_2   <= 1'b0;
      stored_2  <= '0;
      after_1   <= 1'b0;
      after_2   <= 1'b0;
      after_3   <= 1'b0;
    end else begin
      index_1   <= drain_index;
      zero_1    <= sweeping && !access_q;
      clear_1   <= access_q && clear_q;

      index_2   <= index_1;
      drained_2 <= group_1[index_1[IBITS-1:3]];
      zero_2    <= zero_1;
      clear_2   <= clear_1;
      stored_2  <= stored;
      after_1   <= index_1 == index_2;
      after_2   <= index_1 == index_3;
      after_3   <= index_1 == index_4;
    end

  always_comb begin
    base = stored_2;
    if (after_3) base = written_5;
    if (after_2) base = written_4;
    if (after_1) base = written_3;
    if (zero_2)  base = '0;
  end

  assign sum   = {1'b0, base} + 33'(drained_2);
  assign value = sum[32] ? '1 : sum[31:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index_3   <= '0;
      index_4   <= '0;
      written_3 <= '0;
      written_4 <= '0;
      written_5 <= '0;
    end else begin
      index_3   <= index_2;
      index_4   <= index_3;
      written_3 <= clear_2 ? 32'd0 : value;
      written_4 <= written_3;
      written_5 <= written_4;
    end
endmodule
