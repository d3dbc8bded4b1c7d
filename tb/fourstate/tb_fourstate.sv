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
  // Idle receive side with in-band status for a 1000 Mb/s full-duplex link, RXC 2 ns after the data.
  for (genvar port = 0; port < 3; port++) begin : g_phy
    logic rx_clock = 1'b0;

    initial begin
      #(1.7 * (port + 1));
      forever #(4.0 / (1.0 + (port - 1) * 100.0e-6)) rx_clock = ~rx_clock;
    end

    always @(rx_clock) begin
      rgmii_rxd[port]    <= 4'b1101;
      rgmii_rx_ctl[port] <= 1'b0;
    end

    // 2 ns of PHY delay and 2.25 ns for the device's RXC insertion.
    logic rxc_pin;

    assign #2.0 rxc_pin = rx_clock;
    assign #2.25 rgmii_rxc[port] = rxc_pin;
  end

  // CHECKS
  // Each port is sampled 1 ns after both edges of its domain clock, so the
  // high and the low half of the DDR outputs are both seen.
  string  port_name [0:PORTS-1];
  integer checked [0:PORTS-1];
  integer unknown [0:PORTS-1];
  logic   core_released = 1'b0, tx_released = 1'b0, osc_released = 1'b0;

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
      unknown[i] = 0;
    end
  end

  task automatic check_port(input int index, input logic is_unknown);
    checked[index] = checked[index] + 1;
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
  integer tx_frames = 0;

  for (genvar port = 0; port < 3; port++) begin : g_count
    always @(posedge rgmii_tx_ctl[port]) tx_frames = tx_frames + 1;
  end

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
    integer run_us, errors, ports_bad;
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

    // leds from bit 3 down: running, a port up, every enabled link in service, reference clock
    $display("heartbeats %0d, Ethernet frames started %0d, leds %b, ports unknown/checked:%s",
             boundaries, tx_frames, leds, summary);
    if (errors == 0 && ports_bad == 0)
      $display("PASS tb_fourstate: %0d of %0d ports never unknown after reset in %0d us", PORTS, PORTS, run_us);
    else
      $display("FAIL tb_fourstate: %0d of %0d ports unknown or unchecked after reset in %0d us", ports_bad, PORTS, run_us);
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
