// Sample-aligned buffer of one ASIC between its link and the core.
module skew_buffer #(
  parameter int ASIC = 0
) (
  // WORD CLOCK SIDE
  input  logic                 word_clk,
  input  logic                 word_rst,
  input  logic                 buf_data_we,
  input  logic [8:0]           buf_data_addr,
  input  logic [39:0]          buf_data,
  input  logic [3:0]           buf_tag_we,
  input  logic [3:0][5:0]      buf_tag_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][9:0]      buf_tag_record,     // bits 5:0 repeat the slot address
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  tpc_pkg::slot_t       slot,
  input  logic                 slot_stale,
  input  logic                 slot_epoch,
  output logic                 out_valid,
  output tpc_pkg::raw_group_t  out_group,
  output logic                 hb_error
);
  import tpc_pkg::*;

  // PADS
  // Slot s holds the eight groups of sample s mod 64 at {s, group}.

  logic             read_enable;
  logic [8:0]       read_addr;
  logic [39:0]      read_data;
  logic [5:0]       read_slot;

  sdp_ram #(.WIDTH(40), .DEPTH(512)) u_pads (
    .wr_clk(word_clk), .wr_en(buf_data_we && !word_rst), .wr_addr(buf_data_addr), .wr_data(buf_data),
    .rd_clk(core_clk), .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_data)
  );

  // TAG RECORDS
  // Written on the word clock and read without a clock into tag_capture.
  // This is the only crossing, and it has no synchronizer. A record is
  // written one word cycle after its pads and sampled one core cycle before
  // the first pad read, so a record that reads new has its pads in place as
  // long as the record path (word clock edge to tag_capture) is no more than
  // 22.5 ns shorter than the pad write path. The pad writes close within the
  // 10 ns word clock period, so any record path meets this.
  //
  // A record is always written at the slot of its own tag, so only the good
  // bit, the mark, the epoch and tag bit 6 are kept. A record read during its
  // own write can mix the old and new values of these bits, and its pads are
  // then already in place. A mix can only make a match out of the new
  // record's pads, or read the mark old and give one false hb_error. A bad
  // frame keeps the tag bit that the slot already holds, so it cannot mix
  // into a match.

  logic [3:0][3:0] tag_read, tag_capture, tag_sync;   // good, mark, epoch, tag bit 6

  for (genvar k = 0; k < 4; k++) begin : g_tag
    logic [3:0] records [SKEW_SLOTS];

    // The LUT RAM is zero after configuration, and the sweep clears it only
    // 800 word cycles after a reset, so the model starts from zero as well.
    initial
      for (int slot_index = 0; slot_index < SKEW_SLOTS; slot_index++) records[slot_index] = '0;

    always_ff @(posedge word_clk)
      if (buf_tag_we[k] && !word_rst) records[buf_tag_addr[k]] <= buf_tag_record[k][9:6];

    assign tag_read[k] = records[read_slot];
  end

  // READ SEQUENCE
  // tick at step 0, records captured at step 1 and retimed at step 2, pad
  // reads at steps 2 to 9, groups out at steps 4 to 11. The pads of a stale
  // sample are not read: its slot can be the one that the link is writing
  // after a repeated count, and its pads go out invalid whatever the RAM
  // holds.

  logic [3:0]  step;
  logic        reading;
  logic [31:0] sample;
  sample_pos_t pos;
  logic        in_service, service_start;
  logic        stale, epoch;
  logic [3:0]  lane_ok, mark_bad;
  logic [2:0]  out_index;

  assign read_slot   = sample[5:0];
  assign read_enable = reading && !stale && step >= 4'd2 && step <= 4'd9;
  assign read_addr   = {read_slot, 3'(step - 4'd2)};
  assign out_index   = 3'(step - 4'd3);

  for (genvar k = 0; k < 4; k++) begin : g_check
    logic current;

    assign current     = in_service && !stale && tag_sync[k][3] && tag_sync[k][1] == epoch &&
                         tag_sync[k][0] == sample[6];
    assign mark_bad[k] = current && tag_sync[k][2] != pos.frame_start;
    assign lane_ok[k]  = current && !mark_bad[k];
  end

  // Every buffer keeps its own sequence registers. Yosys would otherwise merge
  // the identical registers of the eight buffers into one copy that drives
  // all of them across the device.
  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      step    <= '0;
      reading <= 1'b0;
    end else if (slot.tick) begin
      step    <= 4'd1;
      reading <= 1'b1;
    end else if (reading) begin
      step <= step + 1'b1;
      if (step == 4'd10) reading <= 1'b0;
    end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (slot.tick) begin
      sample        <= slot.sample;
      pos           <= slot.pos;
      in_service    <= slot.in_service[ASIC];
      service_start <= slot.service_start[ASIC];
      stale         <= slot_stale;
      epoch         <= slot_epoch;
    end
    if (reading && step == 4'd1) tag_capture <= tag_read;
    if (reading && step == 4'd2) tag_sync <= tag_capture;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      out_valid <= 1'b0;
      out_group <= '0;
      hb_error  <= 1'b0;
    end else begin
      out_valid <= reading && step >= 4'd3 && step <= 4'd10;
      hb_error  <= reading && step == 4'd3 && |mark_bad;
      if (reading && step >= 4'd3 && step <= 4'd10) begin
        out_group.first         <= out_index == 3'd0;
        out_group.last          <= out_index == 3'd7;
        out_group.group         <= out_index;
        out_group.sample        <= sample;
        out_group.pos           <= pos;
        out_group.service_start <= service_start;
        out_group.valid         <= {4{lane_ok[out_index[2:1]]}};
        out_group.raw           <= read_data;
      end
    end
endmodule
