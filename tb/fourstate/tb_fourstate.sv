// Four-state run of the whole board with clocks, heartbeats, ASIC lanes and PHYs.
module tb_fourstate;
  import tpc_pkg::*;

  localparam int      HB_PERIOD = 32;              // samples, as in fourstate_board
  localparam realtime REF_PERIOD = 25.0;
  localparam int      PORTS = 9;

  // BOARD PINS
  logic            ref_clk, timing_data, osc_clk;
  logic [31:0]     lane;
  logic [1:0]      asic_clk_out, asic_cmd_out;
  logic [2:0]      rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [2:0][3:0] rgmii_txd, rgmii_rxd;
  logic            mdc, phy_reset_n;
  wire             mdio;
  logic [3:0]      board_address, leds;

  assign board_address = 4'd0;

  // The board carries a pull-up on MDIO, so a released pin reads high and a driven x still shows.
  pullup (mdio);

  fourstate_board dut (
    .ref_clk_in(ref_clk), .timing_data_in(timing_data), .osc_clk_in(osc_clk), .lane_in(lane),
    .asic_clk_out(asic_clk_out), .asic_cmd_out(asic_cmd_out),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .board_address(board_address), .leds(leds));

  // DOMAIN CLOCKS AND RESETS
  wire core_clk = dut.board.core_clk;
  wire core_rst = dut.board.core_rst;
  wire tx_clk   = dut.board.tx_clk;
  wire tx_rst   = dut.board.tx_rst;
  wire osc_rst  = dut.board.osc_rst;

  // TIMING SYSTEM
  // A heartbeat message ends TIMING_BOUNDARY_DELAY reference cycles before each boundary.
  localparam int FIRST_BOUNDARY = 400;              // reference cycles, 10 us
  localparam int BOUNDARY_CYCLES = HB_PERIOD * REF_CYCLES_PER_SAMPLE;

  integer      ref_cycle = 0;
  integer      boundaries = 0;
  logic [44:0] message;

  function automatic logic [44:0] heartbeat_message(input logic [31:0] count);
    logic [7:0] crc;
    logic [44:0] bits;
    bits = {1'b1, TIMING_TYPE_HEARTBEAT, count, 8'h00};
    crc = CRC8_INIT;
    for (int i = 43; i >= 8; i--) crc = crc8_step(crc, bits[i]);
    bits[7:0] = crc;
    return bits;
  endfunction

  initial begin
    ref_clk = 1'b0;
    timing_data = 1'b0;
    forever begin
      integer offset, next_boundary;
      next_boundary = ref_cycle < FIRST_BOUNDARY ? FIRST_BOUNDARY
                    : FIRST_BOUNDARY + ((ref_cycle - FIRST_BOUNDARY) / BOUNDARY_CYCLES + 1) * BOUNDARY_CYCLES;
      offset = next_boundary - TIMING_BOUNDARY_DELAY - ref_cycle;
      message = heartbeat_message(32'((next_boundary - FIRST_BOUNDARY) / BOUNDARY_CYCLES + 1));
      ref_clk = 1'b1;
      timing_data = (offset >= 0 && offset < TIMING_MESSAGE_BITS) ? message[offset] : 1'b0;
      if (ref_cycle >= FIRST_BOUNDARY && (ref_cycle - FIRST_BOUNDARY) % BOUNDARY_CYCLES == 0)
        boundaries = boundaries + 1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0);
      ref_cycle = ref_cycle + 1;
    end
  end

  // The local oscillator runs 50 ppm fast and starts out of phase with the reference.
  initial begin
    osc_clk = 1'b0;
    #3.3;
    forever #(REF_PERIOD / 2.0 / (1.0 + 50.0e-6)) osc_clk = ~osc_clk;
  end

  // ASICS
  for (genvar asic = 0; asic < ASICS; asic++) begin : g_asic
    fourstate_asic #(.ASIC(asic)) model (
      .asic_clk(asic_clk_out[asic / 4]), .command(asic_cmd_out[asic / 4]), .lane(lane[4 * asic +: 4]));
  end

  // PHYS
  // The receive side sends in-band status for a 1000 Mb/s full-duplex link between request
  // frames, and RXC leaves 2 ns after the data.
  localparam int REQUEST_BYTES = 72;               // preamble, 60 bytes and the FCS

  logic [7:0] request_byte [0:2][0:REQUEST_BYTES-1];
  integer     request_length [0:2];
  integer     request_place [0:2];
  integer     requests_sent = 0;

  initial
    for (int port = 0; port < 3; port++) begin
      request_length[port] = 0;
      request_place[port] = 0;
    end

  for (genvar port = 0; port < 3; port++) begin : g_phy
    logic       rx_clock = 1'b0;
    logic       sending = 1'b0;
    logic [7:0] current;

    initial begin
      #(1.7 * (port + 1));
      forever #(4.0 / (1.0 + (port - 1) * 100.0e-6)) rx_clock = ~rx_clock;
    end

    always @(posedge rx_clock) begin
      sending = request_place[port] < request_length[port];
      if (sending) begin
        current = request_byte[port][request_place[port]];
        request_place[port] = request_place[port] + 1;
      end
      rgmii_rx_ctl[port] <= sending;
      rgmii_rxd[port]    <= sending ? current[3:0] : 4'b1101;
    end

    always @(negedge rx_clock) begin
      rgmii_rx_ctl[port] <= sending;
      rgmii_rxd[port]    <= sending ? current[7:4] : 4'b1101;
    end

    // 2 ns of PHY delay and 2.25 ns for the device's RXC insertion.
    logic rxc_pin;

    assign #2.0 rxc_pin = rx_clock;
    assign #2.25 rgmii_rxc[port] = rxc_pin;
  end

  // REGISTER REQUESTS
  // One command per request, to the board's own MAC and IP address on the port (board address 0).
  function automatic logic [31:0] ethernet_crc(input int port, input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) begin
      crc = crc ^ {24'd0, request_byte[port][i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send_request(input int port, input logic [31:0] sequence_number, input logic [7:0] opcode,
                              input logic [15:0] address, input logic [31:0] data, input bit bad_fcs);
    logic [42*8-1:0] header;
    logic [31:0]     sum, fcs;

    // Ethernet, IPv4 with its checksum still zero, UDP without a checksum
    header = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, port[7:0], 8'h02, 8'h00, 8'h00, 8'h00, 8'h99, 8'h01,
              8'h08, 8'h00,
              8'h45, 8'h00, 8'h00, 8'd40, 8'h00, sequence_number[7:0], 8'h40, 8'h00, 8'd64, 8'd17,
              8'h00, 8'h00, 8'd10, 8'd0, 8'd0, 8'd1, 8'd10, 8'd0, 8'd0, 8'd16,
              8'h54, 8'h51, 8'h54, 8'h51, 8'h00, 8'd20, 8'h00, 8'h00};

    request_length[port] = 0;
    for (int i = 0; i < 7; i++) request_byte[port][i] = 8'h55;
    request_byte[port][7] = 8'hD5;
    for (int i = 0; i < 42; i++) request_byte[port][8 + i] = header[8 * (41 - i) +: 8];
    sum = 0;
    for (int i = 22; i < 42; i += 2) sum = sum + {request_byte[port][i], request_byte[port][i + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    request_byte[port][32] = ~sum[15:8];
    request_byte[port][33] = ~sum[7:0];
    for (int i = 0; i < 4; i++) begin
      request_byte[port][50 + i] = sequence_number[31 - 8 * i -: 8];
      request_byte[port][54 + i] = {opcode, 8'h00, address} >> (24 - 8 * i);
      request_byte[port][58 + i] = data[31 - 8 * i -: 8];
    end
    for (int i = 62; i < 68; i++) request_byte[port][i] = 8'h00;
    fcs = ethernet_crc(port, 8, 67);
    if (bad_fcs) fcs = ~fcs;
    for (int i = 0; i < 4; i++) request_byte[port][68 + i] = fcs[8 * i +: 8];
    request_place[port] = 0;
    request_length[port] = REQUEST_BYTES;
    requests_sent = requests_sent + 1;
    $display("%0t ns: request %0d on port %0d, opcode %0d address %04h data %08h, FCS %0s", $realtime,
             sequence_number, port, opcode, address, data, bad_fcs ? "wrong" : "right");
  endtask

  // CHECKS
  // Each port is sampled 1 ns after both edges of its domain clock, so the
  // high and the low half of the DDR outputs are both seen.
  string  port_name [0:PORTS-1];
  integer checked [0:PORTS-1];
  integer checked_again [0:PORTS-1];              // after the core reset
  integer unknown [0:PORTS-1];
  logic   core_released = 1'b0, tx_released = 1'b0, osc_released = 1'b0;
  realtime core_reset_at = -1.0, core_back_at = -1.0;  // DOMAIN_RESET of the core

  initial begin
    port_name[0] = "asic_clk_out";
    port_name[1] = "asic_cmd_out";
    port_name[2] = "leds";
    port_name[3] = "mdc";
    port_name[4] = "mdio";
    port_name[5] = "rgmii_txc";
    port_name[6] = "rgmii_txd";
    port_name[7] = "rgmii_tx_ctl";
    port_name[8] = "phy_reset_n";
    for (int i = 0; i < PORTS; i++) begin
      checked[i] = 0;
      checked_again[i] = 0;
      unknown[i] = 0;
    end
  end

  task automatic check_port(input int index, input logic is_unknown);
    checked[index] = checked[index] + 1;
    if (core_back_at >= 0) checked_again[index] = checked_again[index] + 1;
    if (is_unknown) begin
      if (unknown[index] < 3) $display("ERROR %0t ns: %s is unknown", $realtime, port_name[index]);
      unknown[index] = unknown[index] + 1;
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    #1;
    if (core_rst === 1'b0) begin
      core_released = 1'b1;
      check_port(0, $isunknown(asic_clk_out));
      check_port(1, $isunknown(asic_cmd_out));
      check_port(2, $isunknown(leds));
      check_port(3, $isunknown(mdc));
      check_port(4, $isunknown(mdio));
    end
  end

  always @(posedge tx_clk or negedge tx_clk) begin
    #1;
    if (tx_rst === 1'b0) begin
      tx_released = 1'b1;
      check_port(5, $isunknown(rgmii_txc));
      check_port(6, $isunknown(rgmii_txd));
      check_port(7, $isunknown(rgmii_tx_ctl));
    end
  end

  always @(posedge osc_clk) begin
    #1;
    if (osc_rst === 1'b0) begin
      osc_released = 1'b1;
      check_port(8, $isunknown(phy_reset_n));
    end
  end

  // TRAFFIC SEEN
  // Every frame on a TX port is taken in as the PHY would, 2 ns after each edge of TXC, and
  // sorted by its UDP source port into data packets and register replies.
  localparam int MAX_COUNT = 64;                   // heartbeat counts of a run

  integer     tx_frames = 0, data_packets = 0, replies = 0, frames_bad = 0;
  bit         count_sent [0:MAX_COUNT-1];
  integer     reply_port [0:3];

  initial begin
    for (int c = 0; c < MAX_COUNT; c++) count_sent[c] = 1'b0;
    for (int r = 0; r < 4; r++) reply_port[r] = -1;
  end

  for (genvar port = 0; port < 3; port++) begin : g_capture
    logic [7:0] bytes [0:1599];
    logic [3:0] low;
    logic       enable = 1'b0, in_frame = 1'b0;
    integer     length = 0;

    always @(posedge rgmii_txc[port]) begin
      #2.0;
      low = rgmii_txd[port];
      enable = rgmii_tx_ctl[port] === 1'b1;
      if (!enable && in_frame) begin
        in_frame = 1'b0;
        take_frame();
        length = 0;
      end
    end

    always @(negedge rgmii_txc[port]) begin
      #2.0;
      if (enable) begin
        in_frame = 1'b1;
        if (length < 1600) bytes[length] = {rgmii_txd[port], low};
        length = length + 1;
      end
    end

    task automatic take_frame;
      logic [31:0] crc, count, sequence_number;
      logic [15:0] source_port;

      tx_frames = tx_frames + 1;
      if (length < 8 + 64 || length > 1600 || bytes[7] !== 8'hD5 || {bytes[0], bytes[1], bytes[2], bytes[3]} !== 32'h5555_5555
          || {bytes[4], bytes[5], bytes[6]} !== 24'h55_5555) begin
        frames_bad = frames_bad + 1;
        $display("ERROR %0t ns: port %0d sent a frame of %0d bytes without preamble or too short", $realtime, port, length);
        return;
      end
      crc = 32'hFFFF_FFFF;
      for (int i = 8; i <= length - 5; i++) begin
        crc = crc ^ {24'd0, bytes[i]};
        for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      if (~crc !== {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]}) begin
        frames_bad = frames_bad + 1;
        $display("ERROR %0t ns: port %0d sent a frame with a bad FCS", $realtime, port);
        return;
      end
      if ({bytes[20], bytes[21]} != 16'h0800 || bytes[31] != 8'd17) return;
      source_port = {bytes[42], bytes[43]};
      if (source_port == 16'h5450) begin
        count = {bytes[54], bytes[55], bytes[56], bytes[57]};
        data_packets = data_packets + 1;
        if (count < MAX_COUNT) count_sent[count] = 1'b1;
        if (data_packets <= 400)
          $display("%0t ns: port %0d packet count %0d index %0d flags %02h", $realtime, port, count,
                   {bytes[58], bytes[59]}, bytes[60]);
      end else if (source_port == 16'h5451) begin
        sequence_number = {bytes[50], bytes[51], bytes[52], bytes[53]};
        replies = replies + 1;
        $display("%0t ns: port %0d reply to request %0d", $realtime, port, sequence_number);
        if (sequence_number < 4) reply_port[sequence_number] = port;
      end
    endtask
  end

  // REQUESTS AND THE CORE RESET
  // A read before the core reset, a DOMAIN_RESET of the core, whose reply is dropped with it, and a
  // read after it, each on its own port. With +bad_ports the first request disables every port
  // instead, and with +bad_request its FCS is wrong, so it is never answered.
  localparam realtime FIRST_REQUEST = 40_000.0;
  localparam realtime RESET_REQUEST = 110_000.0;
  localparam realtime LAST_REQUEST = 150_000.0;
  localparam realtime REPLY_TIME = 30_000.0;        // two heartbeat frames and the port
  localparam realtime FRAME_LATENCY = 8_000.0;      // from the end of a frame to its last packet

  initial begin
    #(FIRST_REQUEST);
    if ($test$plusargs("bad_ports")) send_request(0, 1, 8'd2, 16'h006C, 32'h0, 1'b0);
    else                             send_request(0, 1, 8'd1, 16'h0000, 32'h0, $test$plusargs("bad_request"));
    #(RESET_REQUEST - FIRST_REQUEST);
    send_request(1, 2, 8'd2, 16'h0074, 32'h4, 1'b0);
    #(LAST_REQUEST - RESET_REQUEST);
    send_request(2, 3, 8'd1, 16'h0000, 32'h0, 1'b0);
  end

  always @(posedge core_rst) if (core_released && core_reset_at < 0) core_reset_at = $realtime;
  always @(negedge core_rst) if (core_reset_at >= 0 && core_back_at < 0) core_back_at = $realtime;

  // PLANTED FAULT
  // With +bad_register the ASIC clock toggle register is forced to x for one core cycle after its reset.
  initial if ($test$plusargs("bad_register")) begin
    wait (core_released);
    repeat (100) @(posedge core_clk);
    force dut.board.timing.heartbeat.asic_clk_toggle = 1'bx;
    @(posedge core_clk);
    release dut.board.timing.heartbeat.asic_clk_toggle;
  end

  // RUN
  initial begin
    integer run_us, errors, ports_bad, missing, expected;
    string  summary;

    if (!$value$plusargs("run_us=%d", run_us)) run_us = 200;
    repeat (run_us) #1000;

    errors = 0;
    ports_bad = 0;
    summary = "";
    for (int i = 0; i < PORTS; i++) begin
      summary = {summary, $sformatf(" %s %0d/%0d", port_name[i], unknown[i], checked[i])};
      if (unknown[i] != 0 || checked[i] == 0) ports_bad = ports_bad + 1;
    end
    if (!core_released) $display("ERROR core_rst never released");
    if (!tx_released) $display("ERROR tx_rst never released");
    if (!osc_released) $display("ERROR osc_rst never released");
    if (!core_released || !tx_released || !osc_released) errors = errors + 1;

    // replies
    if (run_us * 1000.0 >= FIRST_REQUEST + REPLY_TIME && reply_port[1] != 0) begin
      $display("ERROR no reply to request 1 on port 0");
      errors = errors + 1;
    end
    if (reply_port[2] != -1) begin
      $display("ERROR request 2 reset the core and was answered on port %0d", reply_port[2]);
      errors = errors + 1;
    end
    if (run_us * 1000.0 >= LAST_REQUEST + REPLY_TIME && reply_port[3] != 2) begin
      $display("ERROR no reply to request 3 on port 2");
      errors = errors + 1;
    end

    // core reset, and every port checked after it
    if (run_us * 1000.0 >= RESET_REQUEST + REPLY_TIME) begin
      if (core_back_at < 0) begin
        $display("ERROR the core was not reset and released after request 2");
        errors = errors + 1;
      end
      for (int i = 0; i < PORTS; i++)
        if (checked_again[i] == 0) begin
          $display("ERROR %s never checked after the core reset", port_name[i]);
          errors = errors + 1;
        end
    end

    // data frames
    missing = 0;
    expected = 0;
    for (int count = 1; count < MAX_COUNT; count++) begin
      realtime frame_start, frame_end;
      frame_start = (FIRST_BOUNDARY + (count - 1) * BOUNDARY_CYCLES) * REF_PERIOD;
      frame_end = frame_start + BOUNDARY_CYCLES * REF_PERIOD;
      if (frame_end + FRAME_LATENCY > run_us * 1000.0) break;
      // a frame whose packet is not out when the core reset comes is dropped with it
      if (core_reset_at >= 0 && frame_end + FRAME_LATENCY > core_reset_at && frame_start < core_back_at) continue;
      expected = expected + 1;
      if (!count_sent[count]) begin
        missing = missing + 1;
        $display("ERROR no packet of heartbeat count %0d, frame %.1f to %.1f us", count, frame_start / 1000.0,
                 frame_end / 1000.0);
      end
    end
    if (missing != 0) errors = errors + 1;

    // leds from bit 3 down: running, a port up, every enabled link in service, reference clock
    $display("heartbeats %0d, Ethernet frames %0d (data packets %0d, replies %0d, bad %0d), frames with a packet %0d of %0d, leds %b, ports unknown/checked:%s",
             boundaries, tx_frames, data_packets, replies, frames_bad, expected - missing, expected, leds, summary);
    summary = "";
    for (int i = 0; i < PORTS; i++) summary = {summary, $sformatf(" %0d", checked_again[i])};
    $display("core reset %.1f to %.1f us, samples after it:%s", core_reset_at / 1000.0, core_back_at / 1000.0, summary);
    if (frames_bad != 0) errors = errors + 1;
    if (errors == 0 && ports_bad == 0)
      $display("PASS tb_fourstate: %0d of %0d ports never unknown after reset, %0d of %0d frames sent, every reply right in %0d us",
               PORTS, PORTS, expected, expected, run_us);
    else
      $display("FAIL tb_fourstate: %0d of %0d ports unknown or unchecked after reset, %0d other errors in %0d us",
               ports_bad, PORTS, errors, run_us);
    $finish;
  end
endmodule

// ASIC model: command decoder, sample clock and four lanes at 400 Mb/s.
module fourstate_asic #(
  parameter int ASIC = 0
) (
  input  logic       asic_clk,
  input  logic       command,
  output logic [3:0] lane
);
  import tpc_pkg::*;

  localparam realtime LATENCY = 150.0;

  logic [15:0] shift;
  integer      bits_left = 0, sync_countdown = 0, phase = 0;
  integer      sample = 0;
  logic [6:0]  sync_tag, tag = 7'(ASIC * 13), sent_tag;
  logic        training = 1'b0;
  event        sample_start;

  initial lane = 4'b0;

  // COMMAND DECODER
  always @(posedge asic_clk) begin
    if (sync_countdown == 1 || phase == REF_CYCLES_PER_SAMPLE - 1) begin
      phase = 0;
      sent_tag = tag;
      tag = sync_countdown == 1 ? sync_tag : tag + 1'b1;
      -> sample_start;
    end else begin
      phase = phase + 1;
    end
    if (sync_countdown > 0) sync_countdown = sync_countdown - 1;

    if (bits_left == 0) begin
      if (command === 1'b1) begin
        shift = 16'h0001;
        bits_left = 15;
      end
    end else begin
      shift = {shift[14:0], command};
      bits_left = bits_left - 1;
      if (bits_left == 0 && ^shift[15:1] == shift[0] && (shift[11:8] == 4'(ASIC) || shift[11:8] == CMD_BROADCAST)) begin
        if (shift[14:12] == CMD_SYNC) begin
          sync_tag = shift[7:1];
          sync_countdown = 10;
        end
        if (shift[14:12] == CMD_TRAIN) training = shift[1];
      end
    end
  end

  // LANES
  // Quiet pads near 300 counts with a pulse of 200 counts on one pad every 16 samples.
  function automatic logic [99:0] lane_frame(input logic [6:0] frame_tag, input integer lane_index, input integer number);
    logic [87:0] body;
    body[87:81] = frame_tag;
    body[80] = 1'b0;
    for (int pad = 0; pad < PADS_PER_LANE; pad++)
      body[79 - 10 * pad -: 10] = training ? 10'b1010101010
                                : 10'(300 + (number * 7 + pad * 3 + lane_index) % 5
                                      + ((number % 16 == 0 && pad == ASIC) ? 200 : 0));
    return {LANE_SYNC, body, crc8_lane(body)};
  endfunction

  // Every bit of a frame is scheduled at once with a delayed nonblocking assignment, because
  // Icarus loses the argument of an automatic task in a forked block once the task returns.
  always @(sample_start) begin
    logic [99:0] bits;
    for (int k = 0; k < LANES; k++) begin
      bits = lane_frame(sent_tag, k, sample);
      for (int b = LANE_FRAME_BITS - 1; b >= 0; b--)
        lane[k] <= #(LATENCY + 0.4 * k + 0.3 * ASIC + 2.5 * (LANE_FRAME_BITS - 1 - b)) bits[b];
    end
    sample = sample + 1;
  end
endmodule
