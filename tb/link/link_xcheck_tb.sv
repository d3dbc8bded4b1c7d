// Four-state check that the link receiver and skew buffer drive no unknown control output after reset.
module link_xcheck_tb;
  import tpc_pkg::*;

  logic eclk = 1'b1, core_clk = 1'b1, word_clk;
  logic reset_request = 1'b1, core_reset_request = 1'b1;
  logic word_rst, core_rst;
  logic [3:0] lane = 4'b0;
  logic       ready, sync_lost, out_valid, hb_error;
  logic [3:0] crc_error;
  slot_t      slot;
  raw_group_t out_group;
  logic            data_we;
  logic [8:0]      data_addr;
  logic [39:0]     data;
  logic [3:0]      tag_we;
  logic [3:0][5:0] tag_addr;
  logic [3:0][9:0] tag_record;
  integer          cycles = 0, unknown = 0, ticks = 0;
  reg   [99:0]     frame;

  always #2.5 eclk = ~eclk;
  always #6.25 core_clk = ~core_clk;

  CLKDIVF u_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk));
  reset_sync u_word_reset (.clk(word_clk), .rst_in(reset_request), .rst_out(word_rst));
  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_reset_request), .rst_out(core_rst));

  link_rx u_rx (
    .eclk(eclk), .word_clk(word_clk), .word_rst(word_rst), .lane(lane), .epoch(1'b0),
    .ready(ready), .crc_error(crc_error), .sync_lost(sync_lost),
    .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
    .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record)
  );

  skew_buffer u_buffer (
    .word_clk(word_clk), .word_rst(word_rst),
    .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
    .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record),
    .core_clk(core_clk), .core_rst(core_rst), .slot(slot), .slot_stale(1'b0), .slot_epoch(1'b0),
    .out_valid(out_valid), .out_group(out_group), .hb_error(hb_error)
  );

  // SLOTS
  // A tick every 20 core cycles, the first in the cycle after the core reset ends.
  always @(posedge core_clk) begin
    slot <= '0;
    if (!core_reset_request && !u_core_reset.chain[0] && ticks % 20 == 0) begin
      slot.tick       <= 1'b1;
      slot.sample     <= (ticks == 0 && $test$plusargs("unknown_sample")) ? 'x : ticks / 20;
      slot.in_service <= 8'hFF;
    end
    ticks <= (core_reset_request || u_core_reset.chain[0]) ? 0 : ticks + 1;
  end

  // LANES
  // Ordinary frames on all four lanes at 400 Mb/s, so the receiver leaves its
  // idle states and writes.
  initial begin : lanes
    integer sample, i;
    frame = '0;
    for (sample = 0; ; sample = sample + 1) begin
      frame[99:96] = LANE_SYNC;
      frame[95:89] = sample[6:0];
      frame[88]    = 1'b0;
      frame[87:8]  = {8{sample[9:0]}};
      frame[7:0]   = crc8_lane(frame[95:8]);
      for (i = 99; i >= 0; i = i - 1) begin
        lane = {4{frame[i]}};
        #2.5;
      end
    end
  end

  // CHECKS
  always @(posedge word_clk)
    if (!word_rst && (^{ready, sync_lost, crc_error, data_we, tag_we} === 1'bx)) begin
      if (unknown < 5) $display("%t unknown word clock output", $realtime);
      unknown = unknown + 1;
    end

  always @(posedge core_clk) begin
    cycles = cycles + 1;
    if (!core_rst && (^{out_valid, hb_error} === 1'bx ||
                      (out_valid && ^{out_group.valid, out_group.first, out_group.last} === 1'bx))) begin
      if (unknown < 5) $display("%t unknown core clock output", $realtime);
      unknown = unknown + 1;
    end
  end

  integer ready_seen = 0;

  always @(posedge ready) ready_seen = ready_seen + 1;

  // Training ends within 100 us, then a core reset and a word reset follow
  // in traffic.
  initial begin
    #200 reset_request = 1'b0;
    core_reset_request = 1'b0;
    #100000 core_reset_request = 1'b1;
    #100 core_reset_request = 1'b0;
    #10000 reset_request = 1'b1;
    #100 reset_request = 1'b0;
    #10000;
    if (unknown != 0 || ready_seen == 0) begin
      $display("LINK XCHECK FAIL: %0d unknown outputs, link ready %0d times", unknown, ready_seen);
      $finish;
    end
    $display("LINK XCHECK PASS: %0d core cycles, link ready %0d times", cycles, ready_seen);
    $finish;
  end
endmodule
