// Pattern samples in place of the skew buffer output of the injected links.
module test_injector
  import tpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  slot_t               slot,
  input  logic [7:0]          inject_enable,     // in force from a boundary
  input  logic [6:0]          inject_length,

  // PATTERN WRITES
  input  logic                pattern_we,
  input  logic [9:0]          pattern_addr,      // {sample, pad pair}
  input  logic [19:0]         pattern_data,      // {odd pad, even pad}

  // GROUP STREAMS
  input  logic [7:0]          in_valid,
  input  raw_group_t [7:0]    in_group,
  output logic [7:0]          out_valid,
  output raw_group_t [7:0]    out_group
);
  // PATTERN MEMORY
  // Pads 0 and 1 of every group sit in the low half, pads 2 and 3 in the
  // high half, both at {sample, group}.
  logic             read_enable;
  logic [8:0]       read_addr;
  logic [1:0][19:0] read_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sdp_ram #(.WIDTH(20), .DEPTH(512)) pattern_ram (
      .wr_clk(clk), .wr_en(pattern_we && pattern_addr[0] == 1'(half)),
      .wr_addr({pattern_addr[9:4], pattern_addr[3:1]}), .wr_data(pattern_data),
      .rd_clk(clk), .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_data[half]));
  end

  // READ SEQUENCE
  // The steps follow the skew buffer's own: reads at steps 2 to 9, so the
  // registered pattern meets its groups at steps 4 to 11.
  logic [3:0]       step;
  logic             reading;
  logic [5:0]       index;                     // pattern sample of this board sample
  logic [7:0]       serving;
  logic [3:0][9:0]  pattern;

  assign read_enable = reading && step >= 4'd2 && step <= 4'd9 && inject_enable != 0;
  assign read_addr   = {index, 3'(step - 4'd2)};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step    <= '0;
      reading <= 1'b0;
      index   <= '0;
      serving <= '0;
    end else if (slot.tick) begin
      step    <= 4'd1;
      reading <= 1'b1;
      serving <= slot.in_service;
      if (slot.pos.frame_start || 7'(index) + 7'd1 >= inject_length) index <= '0;
      else                                                           index <= index + 1'b1;
    end else if (reading) begin
      step <= step + 1'b1;
      if (step == 4'd10) reading <= 1'b0;
    end

  always_ff @(posedge clk) pattern <= read_data;

  // OUTPUT
  always_comb
    for (int asic = 0; asic < ASICS; asic++) begin
      out_valid[asic] = in_valid[asic];
      out_group[asic] = in_group[asic];
      if (inject_enable[asic]) begin
        out_group[asic].raw   = pattern;
        out_group[asic].valid = {4{serving[asic]}};
      end
    end

  logic unused;
  assign unused = ^{slot.sample, slot.service_start};

`ifndef SYNTHESIS
  logic       aligned_valid;
  logic [2:0] aligned_group;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned_valid <= 1'b0;
      aligned_group <= '0;
    end else begin
      aligned_valid <= reading && step >= 4'd3 && step <= 4'd10;
      aligned_group <= 3'(step - 4'd3);
    end

  always @(posedge clk)
    if (!rst && inject_enable != 0 && (in_valid[0] != aligned_valid ||
                                       (in_valid[0] && in_group[0].group != aligned_group)))
      $error("test_injector: pattern out of step with the skew buffer groups");
`endif
endmodule
