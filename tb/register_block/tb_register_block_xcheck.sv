module tb_register_block_xcheck;
  import tpc_pkg::*;

  // CHECK BOOKKEEPING
  integer errors = 0;
  integer checks = 0;
  integer replies = 0;
  reg     x_input;

  initial x_input = $test$plusargs("x_input");

  // CLOCK, RESET AND TIMELINE
  reg          clk = 1'b0;
  reg          rst = 1'b1;
  integer      cycle_in_sample = 0;
  integer      sample_in_frame = 0;
  slot_t       slot;
  frame_info_t frame_info;

  always #6.25 clk = !clk;

  always @(posedge clk)
    if (rst) begin
      cycle_in_sample <= 0;
      sample_in_frame <= 0;
      slot            <= '0;
      frame_info      <= '0;
    end else begin
      slot.tick <= 1'b0;
      cycle_in_sample <= cycle_in_sample == 19 ? 0 : cycle_in_sample + 1;
      if (cycle_in_sample == 19) begin
        slot.tick                <= 1'b1;
        slot.sample              <= slot.sample + 1;
        slot.pos.frame_start     <= sample_in_frame == 15;
        slot.pos.sample_in_frame <= sample_in_frame == 15 ? 12'd0 : 12'(sample_in_frame + 1);
        sample_in_frame          <= sample_in_frame == 15 ? 0 : sample_in_frame + 1;
        if (sample_in_frame == 15) frame_info.heartbeat <= frame_info.heartbeat + 1;
      end
    end

  // DEVICE UNDER TEST
  reg  [2:0]          req_valid = '0;
  reg  [2:0][31:0]    req_data = '0;
  reg  [2:0]          req_last = '0;
  wire [2:0]          req_ready;
  wire [2:0]          rsp_valid;
  wire [2:0][31:0]    rsp_data;
  wire [2:0]          rsp_last;
  settings_t          settings_shadow;
  table_write_t [7:0] table_write;
  wire [31:0]         dest_ip, source_ip, return_stable;
  wire [47:0]         dest_mac;
  wire [15:0]         dest_port;
  wire [2:0]          port_enable;
  wire [7:0]          link_reset;
  wire [6:0]          domain_reset;
  reg  [77:0]         count_pulse = '0;
  wire [7:0]          inject_enable;
  wire [6:0]          inject_length;
  wire                pattern_we, packet_we, packet_request;
  wire [9:0]          pattern_addr;
  wire [19:0]         pattern_data;
  wire [8:0]          packet_addr;
  wire [31:0]         packet_data;
  wire [2:0]          send_mask;
  wire [10:0]         send_length;
  reg                 send_ack = 1'b0;

  // The TX side takes a send two cycles after its request and lets go two cycles after it ends.
  reg [1:0] ack_delay = 2'b00;

  always @(posedge clk) begin
    ack_delay <= {ack_delay[0], packet_request};
    send_ack  <= ack_delay[1];
  end

  register_block dut (
    .clk(clk), .rst(rst),
    .req_valid(req_valid), .req_data(req_data), .req_last(req_last), .req_ready(req_ready),
    .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_last(rsp_last), .rsp_ready(3'b111),
    .slot(slot), .frame_info(frame_info), .realignment(1'b0),
    .board_address(4'd3), .settings_shadow(settings_shadow), .table_write(table_write),
    .dest_ip(dest_ip), .dest_mac(dest_mac), .dest_port(dest_port), .source_ip(source_ip),
    .port_enable(port_enable), .return_stable(return_stable), .link_reset(link_reset), .domain_reset(domain_reset),
    .inject_enable(inject_enable), .inject_length(inject_length),
    .pattern_we(pattern_we), .pattern_addr(pattern_addr), .pattern_data(pattern_data),
    .packet_we(packet_we), .packet_addr(packet_addr), .packet_data(packet_data),
    .send_request(packet_request), .send_mask(send_mask), .send_length(send_length), .send_ack(send_ack),
    .count_pulse(count_pulse), .pedestal_pad(), .pedestal_value('0),
    .rx_delay(), .status_index(), .status_value(32'd0));

  always @(negedge clk) count_pulse <= {$random, $random, $random} & {$random, $random, $random};

  // UNKNOWN OUTPUTS
  // Every control output is known from the first cycle after each reset.
  always @(posedge clk)
    if (!rst) begin
      checks = checks + 1;
      if ($isunknown({req_ready, rsp_valid, rsp_last, settings_shadow, table_write, dest_ip, dest_mac,
                      dest_port, source_ip, port_enable, return_stable, link_reset, inject_enable,
                      inject_length, pattern_we, packet_we, packet_request, send_mask, send_length}) || $isunknown(domain_reset)) begin
        errors = errors + 1;
        if (errors < 10) $display("ERROR %0t unknown control output", $time);
      end
      if (rsp_valid[0]) begin
        checks = checks + 1;
        if ($isunknown(rsp_data[0])) begin
          errors = errors + 1;
          if (errors < 10) $display("ERROR %0t unknown reply word 0x%h", $time, rsp_data[0]);
        end
        if (rsp_last[0]) replies = replies + 1;
      end
    end

  // REQUEST ON PORT 0
  task send_request(input integer first);
    reg [31:0] words [0:14];
    integer i;
    begin
      words[0] = 32'h5A5A_0000 + first;
      words[1] = 32'h0100_0024;
      words[2] = 32'd0;
      words[3] = 32'h0200_1000 + 4 * first;
      words[4] = x_input ? 32'hxxxx_xxxx : 32'd33;
      words[5] = 32'h0300_2000;
      words[6] = 32'd0;
      words[7] = 32'h0200_0070;
      words[8] = 32'd1;
      words[9] = 32'h0200_4000 + 4 * first;
      words[10] = 32'h0123_0045;
      words[11] = 32'h0200_5000 + 4 * first;
      words[12] = 32'hCAFE_0000 + first;
      words[13] = 32'h0200_300C;
      words[14] = 32'd3;
      for (i = 0; i < 15; i = i + 1) begin
        req_valid[0] = 1'b1;
        req_data[0]  = words[i];
        req_last[0]  = i == 14;
        @(posedge clk);
        while (!req_ready[0]) @(posedge clk);
        #1;
      end
      req_valid[0] = 1'b0;
      req_last[0]  = 1'b0;
    end
  endtask

  task wait_reply(input integer count);
    integer limit;
    begin
      limit = 0;
      while (replies < count && limit < 4000) begin
        @(posedge clk);
        limit = limit + 1;
      end
      if (replies < count) begin
        errors = errors + 1;
        $display("ERROR no reply within 4000 cycles");
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    send_request(0);
    wait_reply(1);

    // Reset in mid-request, then a request in the first cycle after it
    fork
      send_request(1);
    join_none
    repeat (2) @(posedge clk);
    #1 rst = 1'b1;
    disable fork;
    req_valid = '0;
    req_last  = '0;
    repeat (2) @(posedge clk);
    #1 rst = 1'b0;
    send_request(2);
    wait_reply(2);

    $display("replies %0d, checks %0d", replies, checks);
    if (errors == 0) begin
      $display("PASS tb_register_block_xcheck");
      $finish;
    end else begin
      $display("FAIL tb_register_block_xcheck");
      $fatal(1);
    end
  end
endmodule
