// Top level of the TPC readout board image.
module tpc_top
  import tpc_pkg::*;
#(
  parameter settings_t RESET_SETTINGS = SETTINGS_DEFAULT,
  parameter int        RETURN_STABLE  = 40000,       // reset value of the register, oscillator cycles
  parameter logic [31:0] BUILD_COMMIT = 32'd0,       // set by the synthesis flow
  parameter logic [1:0]  BUILD_FLAGS  = 2'b10
) (
  // TIMING SYSTEM AND OSCILLATOR
  input  logic            ref_clk_in,          // LVDS
  input  logic            timing_data_in,      // LVDS
  input  logic            osc_clk_in,          // LVCMOS25

  // FRONT-END ASICS
  input  logic [31:0]     lane_in,             // LVDS, lane 4a+k of ASIC a
  output logic [1:0]      asic_clk_out,        // LVDS, [0] ASICs 0 to 3, [1] ASICs 4 to 7
  output logic [1:0]      asic_cmd_out,        // LVDS

  // ETHERNET PHYS
  output logic [2:0]      rgmii_txc,           // LVCMOS25
  output logic [2:0][3:0] rgmii_txd,
  output logic [2:0]      rgmii_tx_ctl,
  input  logic [2:0]      rgmii_rxc,
  input  logic [2:0][3:0] rgmii_rxd,
  input  logic [2:0]      rgmii_rx_ctl,
  output logic            mdc,
  inout  wire             mdio,
  output logic            phy_reset_n,

  // BOARD
  input  logic [3:0]      board_address,       // LVCMOS33 straps
  output logic [3:0]      leds                 // LVCMOS33
);
  // CLOCKS
  logic core_clk, tx_clk, eclk_left, eclk_right, word_clk_left, word_clk_right, word_clk_ready;
  logic ref_locked, osc_locked, ref_tx_locked, osc_tx_locked;
  logic use_local;

  board_clocks clocks (
    .ref_clk(ref_clk_in), .osc_clk(osc_clk_in), .use_local(use_local),
    .core_clk(core_clk), .tx_clk(tx_clk), .eclk_left(eclk_left), .eclk_right(eclk_right),
    .word_clk_left(word_clk_left), .word_clk_right(word_clk_right), .word_clk_ready(word_clk_ready),
    .ref_locked(ref_locked), .osc_locked(osc_locked),
    .ref_tx_locked(ref_tx_locked), .osc_tx_locked(osc_tx_locked));

  // PHY MANAGEMENT
  // The PHYs are strapped for RGMII with internal delays, so MDIO stays released. The release
  // is written as a tristate with an enable, because read_slang turns a constant z into x and
  // the pin would then be driven.
  logic mdio_drive;

  assign mdc = 1'b0;
  assign mdio_drive = 1'b0;
  assign mdio = mdio_drive ? 1'b0 : 1'bz;

`ifdef TPC_CLOCKING_ONLY
  // STAND-IN LOADS
  // Every clock gets a small load so that synthesis keeps the whole clock tree.
  logic word_rst_left, word_rst_right, core_rst, tx_rst;
  logic [1:0] side_parity, side_parity_core;
  logic [2:0] rx_parity, rx_parity_core;
  logic       timing_sample, timing_sample_core, asic_toggle;
  logic [3:0] tx_count;

  assign use_local = board_address[3];

  // Each TX lock is synchronized alone and the two are ORed in a flop, so the
  // TX reset sees no glitch of the OR.
  logic [1:0] tx_lock_core;
  logic       tx_locked_core;

  sync_bit ref_tx_lock_sync (.clk(core_clk), .rst(1'b0), .d(ref_tx_locked), .q(tx_lock_core[0]));
  sync_bit osc_tx_lock_sync (.clk(core_clk), .rst(1'b0), .d(osc_tx_locked), .q(tx_lock_core[1]));

  always_ff @(posedge core_clk) tx_locked_core <= |tx_lock_core;

  reset_sync core_reset (.clk(core_clk), .rst_in(!word_clk_ready), .rst_out(core_rst));
  reset_sync tx_reset (.clk(tx_clk), .rst_in(!tx_locked_core), .rst_out(tx_rst));
  reset_sync left_reset (.clk(word_clk_left), .rst_in(!word_clk_ready), .rst_out(word_rst_left));
  reset_sync right_reset (.clk(word_clk_right), .rst_in(!word_clk_ready), .rst_out(word_rst_right));

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [15:0][3:0] words;
    logic             eclk, word_clk, word_rst;

    assign eclk = side == 0 ? eclk_left : eclk_right;
    assign word_clk = side == 0 ? word_clk_left : word_clk_right;
    assign word_rst = side == 0 ? word_rst_left : word_rst_right;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      IDDRX2F capture (
        .D(lane_in[16 * side + lane]), .SCLK(word_clk), .ECLK(eclk), .RST(word_rst), .ALIGNWD(1'b0),
        .Q3(words[lane][3]), .Q2(words[lane][2]), .Q1(words[lane][1]), .Q0(words[lane][0]));
    end

    always_ff @(posedge word_clk or posedge word_rst)
      if (word_rst) side_parity[side] <= 1'b0;
      else          side_parity[side] <= side_parity[side] ^ (^words);

    sync_bit parity_sync (.clk(core_clk), .rst(core_rst), .d(side_parity[side]), .q(side_parity_core[side]));
  end

  always_ff @(posedge ref_clk_in) timing_sample <= timing_data_in;

  sync_bit timing_sync (.clk(core_clk), .rst(core_rst), .d(timing_sample), .q(timing_sample_core));

  for (genvar port = 0; port < 3; port++) begin : g_port
    always_ff @(posedge rgmii_rxc[port])
      rx_parity[port] <= rx_parity[port] ^ rgmii_rx_ctl[port] ^ (^rgmii_rxd[port]);

    sync_bit rx_sync (.clk(core_clk), .rst(core_rst), .d(rx_parity[port]), .q(rx_parity_core[port]));

    ODDRX1F txc_out (.SCLK(tx_clk), .RST(tx_rst), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[port]));
    ODDRX1F ctl_out (.SCLK(tx_clk), .RST(tx_rst), .D0(tx_count[0]), .D1(tx_count[1]), .Q(rgmii_tx_ctl[port]));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      ODDRX1F txd_out (
        .SCLK(tx_clk), .RST(tx_rst), .D0(tx_count[bit_index]), .D1(tx_count[3 - bit_index]),
        .Q(rgmii_txd[port][bit_index]));
    end
  end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) tx_count <= '0;
    else        tx_count <= tx_count + 1'b1;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) asic_toggle <= 1'b0;
    else          asic_toggle <= !asic_toggle;

  for (genvar group = 0; group < 2; group++) begin : g_asic_group
    ODDRX1F clk_out (.SCLK(core_clk), .RST(1'b0), .D0(asic_toggle), .D1(asic_toggle), .Q(asic_clk_out[group]));
    ODDRX1F cmd_out (
      .SCLK(core_clk), .RST(1'b0), .D0(side_parity_core[group]), .D1(side_parity_core[group]),
      .Q(asic_cmd_out[group]));
  end

  always_ff @(posedge core_clk) begin
    leds[0] <= ref_locked && osc_locked;
    leds[1] <= ^side_parity_core;
    leds[2] <= ^rx_parity_core;
    leds[3] <= timing_sample_core ^ board_address[0] ^ board_address[1] ^ board_address[2];
  end

  assign phy_reset_n = !tx_rst;
`else
  // TIMING, RESETS AND SEQUENCING
  logic               core_rst, tx_rst;
  logic [7:0]         link_rst, link_ready, link_out_of_sync;
  logic [7:0][5:0]    link_loss_slot;
  logic [1:0]         asic_cmd;
  logic               asic_clk_toggle;
  settings_t          settings_shadow, settings;
  table_write_t [7:0] table_write_in, table_write;
  slot_t              slot;
  frame_info_t        frame_info;
  logic               slot_stale, slot_epoch, epoch;
  logic [7:0]         link_reset;
  logic [31:0]        return_stable;
  logic               neighbour_exclusion;
  logic [3:0]         board_address_core;
  logic               timing_crc_error, timing_type_error, realignment, gap_event, restart_event;
  logic               clock_switch, slot_clock_switch, command_accept;
  logic               osc_rst, word_rst_left, word_rst_right;
  logic [2:0]         rx_rst;
  logic [7:0]         inject_enable;
  logic [6:0]         domain_reset;
  logic               timing_started, message_valid;
  logic [31:0]        message_count;

  // An injected link counts as ready, so it enters service and its engine
  // learns the pattern like a link that has just trained.

  // RESET COPIES
  // Every unit takes its own copy of its domain resets, so no reset net spans
  // the device.
  logic core_request, tx_request, word_request_left, word_request_right;
  logic [6:0] domain_block;
  logic [2:0] watchdog_block, rx_stopped;

  timing_core #(.RESET_SETTINGS(RESET_SETTINGS), .RETURN_STABLE(RETURN_STABLE)) timing (
    .main_locked({osc_locked, ref_locked}), .tx_locked({osc_tx_locked, ref_tx_locked}),
    .word_clk_ready(word_clk_ready), .domain_reset(domain_reset),
    .core_clk(core_clk), .osc_clk(osc_clk_in), .ref_clk(ref_clk_in),
    .word_clk_left(word_clk_left), .word_clk_right(word_clk_right), .tx_clk(tx_clk), .rx_clk(rgmii_rxc),
    .link_reset(link_reset), .return_stable(return_stable),
    .core_rst(core_rst), .osc_rst(osc_rst), .word_rst_left(word_rst_left), .word_rst_right(word_rst_right),
    .link_rst(link_rst), .tx_rst(tx_rst), .rx_rst(rx_rst),
    .core_request(core_request), .tx_request(tx_request),
    .word_request_left(word_request_left), .word_request_right(word_request_right),
    .rx_stopped(rx_stopped), .domain_block(domain_block), .watchdog_block(watchdog_block),
    .timing_data(timing_data_in), .use_local(use_local),
    .link_ready(link_ready), .link_out_of_sync(link_out_of_sync), .link_loss_slot(link_loss_slot),
    .link_injected(inject_enable), .settings_shadow(settings_shadow), .settings(settings),
    .table_write_in(table_write_in), .table_write(table_write),
    .slot(slot), .frame_info(frame_info), .slot_clock_switch(slot_clock_switch),
    .slot_stale(slot_stale), .slot_epoch(slot_epoch), .epoch(epoch),
    .command_valid(1'b0), .command_opcode(3'd0), .command_address(4'd0), .command_argument(7'd0),
    .command_accept(command_accept), .asic_cmd(asic_cmd), .asic_clk_toggle(asic_clk_toggle),
    .timing_crc_error(timing_crc_error), .timing_type_error(timing_type_error), .realignment(realignment),
    .gap_event(gap_event), .restart_event(restart_event), .clock_switch(clock_switch),
    .started(timing_started), .message_valid(message_valid), .message_count(message_count));

  // REGISTER BLOCK
  logic [31:0]      dest_ip, source_ip;
  logic [47:0]      dest_mac;
  logic [15:0]      dest_port;
  logic [2:0]       port_enable;
  logic [2:0]       req_valid, req_last, req_ready, rsp_valid, rsp_last, rsp_ready;
  logic [2:0][31:0] req_data, rsp_data;
  logic [77:0]      count_pulse;
  logic [6:0]       inject_length;
  logic             pattern_we, packet_we, send_request, send_ack;
  logic [9:0]       pattern_addr;
  logic [19:0]      pattern_data;
  logic [8:0]       packet_addr;
  logic [31:0]      packet_data;
  logic [2:0]       send_mask;
  logic [10:0]      send_length;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_strap
    sync_bit strap_sync (.clk(core_clk), .rst(core_rst), .d(board_address[bit_index]),
                         .q(board_address_core[bit_index]));
  end

  logic registers_rst;
  logic [4:0]       pedestal_pad;
  logic [7:0][10:0] pedestal_value;

  reset_local registers_reset (.clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(registers_rst));

  logic [2:0][6:0]  rx_delay, rx_delay_setting;
  logic [2:0]       rx_delay_moving;
  logic [5:0]       status_index;
  logic [31:0]      status_value;

  register_block #(
    .RESET_SETTINGS(RESET_SETTINGS), .RESET_RETURN_STABLE(32'(RETURN_STABLE)),
    .BUILD_COMMIT(BUILD_COMMIT), .BUILD_FLAGS(BUILD_FLAGS)
  ) registers (
    .clk(core_clk), .rst(registers_rst),
    .req_valid(req_valid), .req_data(req_data), .req_last(req_last), .req_ready(req_ready),
    .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_last(rsp_last), .rsp_ready(rsp_ready),
    .slot(slot), .frame_info(frame_info), .realignment(realignment),
    .board_address(board_address_core), .settings_shadow(settings_shadow), .table_write(table_write_in),
    .dest_ip(dest_ip), .dest_mac(dest_mac), .dest_port(dest_port), .source_ip(source_ip),
    .port_enable(port_enable), .return_stable(return_stable), .link_reset(link_reset), .domain_reset(domain_reset),
    .neighbour_exclusion(neighbour_exclusion), .inject_enable(inject_enable), .inject_length(inject_length),
    .pattern_we(pattern_we), .pattern_addr(pattern_addr), .pattern_data(pattern_data),
    .packet_we(packet_we), .packet_addr(packet_addr), .packet_data(packet_data),
    .send_request(send_request), .send_mask(send_mask), .send_length(send_length), .send_ack(send_ack),
    .count_pulse(count_pulse), .pedestal_pad(pedestal_pad), .pedestal_value(pedestal_value),
    .rx_delay(rx_delay), .status_index(status_index), .status_value(status_value));

  // ASIC CHAINS
  logic [7:0][2:0]      zs_avail;
  logic [7:0][1:0]      zs_take;
  zs_word_t [7:0][1:0][1:0] zs_lane;
  logic [7:0][15:0]     zs_done_passes;
  logic [7:0]           zs_loss_valid, zs_loss_take;
  logic [7:0][6:0]      zs_loss_frame;
  logic [7:0]           zs_overflow, hb_error, sync_lost;
  logic [7:0][3:0]      crc_error;
  logic [7:0]           skew_valid, engine_valid;
  logic [7:0][3:0][17:0] lane_status;
  raw_group_t [7:0]     skew_group, engine_group;

  for (genvar asic = 0; asic < ASICS; asic++) begin : g_asic
    localparam bit LEFT = asic < 4;
    logic             word_clk, word_rst, eclk;
    logic             buf_data_we;
    logic [8:0]       buf_data_addr;
    logic [39:0]      buf_data;
    logic [3:0]       buf_tag_we;
    logic [3:0][5:0]  buf_tag_addr;
    logic [3:0][9:0]  buf_tag_record;
    logic             corrected_valid;
    cm_group_t        corrected_group;

    assign eclk = LEFT ? eclk_left : eclk_right;
    assign word_clk = LEFT ? word_clk_left : word_clk_right;
    logic             chain_rst;

    reset_local word_reset (
      .clk(word_clk), .rst_request(LEFT ? word_request_left : word_request_right),
      .rst_domain(link_rst[asic]), .rst(word_rst));
    reset_local chain_reset (.clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(chain_rst));

    // Settings change only in the cycle after a boundary tick, and the engine
    // and suppressor take them at the first group of a frame, several cycles
    // later. A registered copy per chain keeps the settings nets short, and it
    // is kept, because Yosys would merge the eight copies into one.
    settings_t chain_settings;
    logic      chain_neighbours;

    (* keep *)
    always_ff @(posedge core_clk) begin
      chain_settings   <= settings;
      chain_neighbours <= neighbour_exclusion;
    end

    link_rx #(.ASIC(asic)) link (
      .eclk(eclk), .word_clk(word_clk), .word_rst(word_rst), .lane(lane_in[4 * asic +: 4]), .epoch(epoch),
      .ready(link_ready[asic]), .crc_error(crc_error[asic]), .sync_lost(sync_lost[asic]),
      .out_of_sync(link_out_of_sync[asic]), .loss_slot(link_loss_slot[asic]),
      .lane_status(lane_status[asic]),
      .buf_data_we(buf_data_we), .buf_data_addr(buf_data_addr), .buf_data(buf_data),
      .buf_tag_we(buf_tag_we), .buf_tag_addr(buf_tag_addr), .buf_tag_record(buf_tag_record));

    skew_buffer #(.ASIC(asic)) skew (
      .word_clk(word_clk), .word_rst(word_rst),
      .buf_data_we(buf_data_we), .buf_data_addr(buf_data_addr), .buf_data(buf_data),
      .buf_tag_we(buf_tag_we), .buf_tag_addr(buf_tag_addr), .buf_tag_record(buf_tag_record),
      .core_clk(core_clk), .core_rst(chain_rst), .slot(slot), .slot_stale(slot_stale), .slot_epoch(slot_epoch),
      .out_valid(skew_valid[asic]), .out_group(skew_group[asic]), .hb_error(hb_error[asic]));

    cm_engine #(.ASIC(asic)) engine (
      .clk(core_clk), .rst(chain_rst), .settings(chain_settings),
      .neighbour_exclusion(chain_neighbours), .table_write(table_write[asic]),
      .in_valid(engine_valid[asic]), .in_group(engine_group[asic]),
      .out_valid(corrected_valid), .out_group(corrected_group),
      .pedestal_pad(pedestal_pad), .pedestal_value(pedestal_value[asic]));

    zero_suppressor #(.ASIC(asic)) suppressor (
      .clk(core_clk), .rst(chain_rst), .settings(chain_settings),
      .in_valid(corrected_valid), .in_group(corrected_group),
      .out_avail(zs_avail[asic]), .out_lane(zs_lane[asic]), .out_take(zs_take[asic]),
      .done_passes(zs_done_passes[asic]), .overflow(zs_overflow[asic]),
      .loss_valid(zs_loss_valid[asic]), .loss_frame(zs_loss_frame[asic]), .loss_take(zs_loss_take[asic]));
  end

  // TEST DATA INJECTION
  // The pattern replaces the skew buffer output, which keeps the pattern
  // memory in the core domain.
  test_injector injector (
    .clk(core_clk), .rst(core_rst), .slot(slot),
    .inject_enable(inject_enable), .inject_length(inject_length),
    .pattern_we(pattern_we), .pattern_addr(pattern_addr), .pattern_data(pattern_data),
    .in_valid(skew_valid), .in_group(skew_group), .out_valid(engine_valid), .out_group(engine_group));

  // FRAME BUILDER
  logic [2:0]       pkt_valid, pkt_last, pkt_ready, pkt_sent, port_up, port_enable_tx;
  logic [2:0][31:0] pkt_data;
  logic             frame_sent, frame_overflow, packet_resent, owed_refused;

  // Each enable bit reaches the dispatcher through one synchronizer, so all
  // its readers see a change in the same cycle.
  for (genvar port = 0; port < 3; port++) begin : g_enable_sync
    sync_bit #(.RESET_VALUE(1'b1)) enable_sync (
      .clk(tx_clk), .rst(tx_rst), .d(port_enable[port]), .q(port_enable_tx[port]));
  end

  logic builder_core_rst, builder_tx_rst;

  reset_local builder_core_reset (
    .clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(builder_core_rst));
  reset_local builder_tx_reset (.clk(tx_clk), .rst_request(tx_request), .rst_domain(tx_rst), .rst(builder_tx_rst));

  frame_builder builder (
    .core_clk(core_clk), .core_rst(builder_core_rst), .settings(settings), .slot(slot), .frame_info(frame_info),
    .clock_switch(slot_clock_switch), .zs_avail(zs_avail), .zs_lane(zs_lane), .zs_take(zs_take), .zs_done_passes(zs_done_passes),
    .zs_loss_valid(zs_loss_valid), .zs_loss_frame(zs_loss_frame), .zs_loss_take(zs_loss_take),
    .owed_refused(owed_refused), .core_block(domain_block[2]), .tx_clk(tx_clk), .tx_rst(builder_tx_rst), .tx_block(domain_block[3]),
    .pkt_valid(pkt_valid), .pkt_data(pkt_data), .pkt_last(pkt_last), .pkt_ready(pkt_ready),
    .pkt_sent(pkt_sent), .port_up(port_up), .port_enable(port_enable_tx),
    .frame_sent(frame_sent), .frame_overflow(frame_overflow), .packet_resent(packet_resent));

  // ETHERNET PORTS
  logic [2:0]       count_frame, count_fcs_error, count_request_dropped, count_port_dropped;
  logic [2:0]       port_lost, stored_dropped;
  logic             packet_core_rst;
  logic [2:0]       rx_clock_running, link_up_seen;
  logic [2:0]       stored_pending, stored_rd_en, stored_done;
  logic [2:0][8:0]  stored_rd_addr;
  logic [10:0]      stored_bytes;
  logic [31:0]      stored_rd_data;

  // The TX side of the stored send follows the core reset alone.
  reset_cross packet_core_reset (.clk(tx_clk), .rst_far(core_rst), .rst_out(packet_core_rst));

  test_packet stored_packet (
    .core_clk(core_clk), .core_rst(core_rst),
    .write_enable(packet_we), .write_addr(packet_addr), .write_data(packet_data),
    .send_request(send_request), .send_mask(send_mask), .send_length(send_length), .send_ack(send_ack),
    .tx_clk(tx_clk), .tx_rst(packet_core_rst), .port_up(port_up), .port_lost(port_lost),
    .stored_dropped(stored_dropped), .stored_pending(stored_pending), .stored_bytes(stored_bytes),
    .stored_rd_en(stored_rd_en), .stored_rd_addr(stored_rd_addr), .stored_rd_data(stored_rd_data),
    .stored_done(stored_done));

  // NETWORK SETTINGS
  // The port address is summed on the core side, and the settings reach the
  // TX clock and each RX clock as copies loaded through a toggle.
  logic        network_core_rst, network_tx_rst, address_toggle;
  logic [35:0] address_hold;
  logic [47:0] tx_dest_mac;
  logic [31:0] tx_dest_ip, tx_source_ip;
  logic [15:0] tx_dest_port;
  logic [3:0]  tx_board_address;

  reset_local network_core_reset (
    .clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(network_core_rst));
  reset_local network_tx_reset (.clk(tx_clk), .rst_request(tx_request), .rst_domain(tx_rst), .rst(network_tx_rst));

  network_settings network (
    .core_clk(core_clk), .core_rst(network_core_rst),
    .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_port(dest_port), .source_ip(source_ip),
    .board_address(settings.board_address), .address_toggle(address_toggle), .address_hold(address_hold),
    .tx_clk(tx_clk), .tx_rst(network_tx_rst),
    .tx_dest_mac(tx_dest_mac), .tx_dest_ip(tx_dest_ip), .tx_dest_port(tx_dest_port),
    .tx_source_ip(tx_source_ip), .tx_board_address(tx_board_address));

  for (genvar port = 0; port < 3; port++) begin : g_port
    logic port_core_rst, port_tx_rst;

    reset_local core_reset (.clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(port_core_rst));
    reset_local tx_reset (.clk(tx_clk), .rst_request(tx_request), .rst_domain(tx_rst), .rst(port_tx_rst));

    eth_port #(.PORT(port)) port_unit (
      .tx_clk(tx_clk), .tx_rst(port_tx_rst), .rx_domain_rst(rx_rst[port]),
      .rx_block(domain_block[4 + port]), .watchdog_block(watchdog_block[port]), .rx_stopped(rx_stopped[port]),
      .pkt_valid(pkt_valid[port]), .pkt_data(pkt_data[port]), .pkt_last(pkt_last[port]),
      .pkt_ready(pkt_ready[port]), .pkt_sent(pkt_sent[port]), .port_up(port_up[port]),
      .port_lost(port_lost[port]), .board_address(tx_board_address), .source_ip(tx_source_ip),
      .dest_mac(tx_dest_mac), .dest_ip(tx_dest_ip), .dest_port(tx_dest_port),
      .stored_pending(stored_pending[port]), .stored_bytes(stored_bytes),
      .stored_rd_en(stored_rd_en[port]), .stored_rd_addr(stored_rd_addr[port]),
      .stored_rd_data(stored_rd_data), .stored_done(stored_done[port]),
      .stored_dropped(stored_dropped[port]),
      .core_clk(core_clk), .core_rst(port_core_rst), .core_block(domain_block[2]),
      .address_toggle(address_toggle), .address_hold(address_hold),
      .req_valid(req_valid[port]), .req_data(req_data[port]), .req_last(req_last[port]),
      .req_ready(req_ready[port]),
      .rsp_valid(rsp_valid[port]), .rsp_data(rsp_data[port]), .rsp_last(rsp_last[port]),
      .rsp_ready(rsp_ready[port]),
      .rgmii_txc(rgmii_txc[port]), .rgmii_txd(rgmii_txd[port]), .rgmii_tx_ctl(rgmii_tx_ctl[port]),
      .rgmii_rxc(rgmii_rxc[port]), .rgmii_rxd(rgmii_rxd[port]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .rx_delay(rx_delay[port]), .rx_delay_setting(rx_delay_setting[port]),
      .rx_delay_moving(rx_delay_moving[port]),
      .rx_clock_running(rx_clock_running[port]), .link_up_seen(link_up_seen[port]),
      .count_frame(count_frame[port]), .count_fcs_error(count_fcs_error[port]),
      .count_request_dropped(count_request_dropped[port]), .count_port_dropped(count_port_dropped[port]));
  end

  // BOARD STATUS
  logic status_rst, status_word_rst_left, status_word_rst_right;

  reset_local status_reset (.clk(core_clk), .rst_request(core_request), .rst_domain(core_rst), .rst(status_rst));
  reset_local status_left_reset (
    .clk(word_clk_left), .rst_request(word_request_left), .rst_domain(word_rst_left), .rst(status_word_rst_left));
  reset_local status_right_reset (
    .clk(word_clk_right), .rst_request(word_request_right), .rst_domain(word_rst_right), .rst(status_word_rst_right));

  board_status status (
    .core_clk(core_clk), .core_rst(status_rst),
    .word_clk_left(word_clk_left), .word_clk_right(word_clk_right),
    .word_rst_left(status_word_rst_left), .word_rst_right(status_word_rst_right),
    .lane_status(lane_status), .link_ready(link_ready), .link_enable(settings.link_enable), .slot(slot),
    .use_local(use_local), .pll_locked({osc_tx_locked, ref_tx_locked, osc_locked, ref_locked}),
    .started(timing_started), .message_valid(message_valid), .message_count(message_count),
    .port_enable(port_enable), .rx_clock_running(rx_clock_running), .link_up(link_up_seen), .port_up(port_up),
    .rx_delay_setting(rx_delay_setting), .rx_delay_moving(rx_delay_moving),
    .read_index(status_index), .read_value(status_value));

  // ASIC CLOCK AND COMMAND OUTPUTS
  // A command bit leaves on the falling core edge, half a cycle after the clock edge that the
  // ASIC samples, so its hold time does not rest on the skew between the two pins.
  // The output cells have no reset, because a core reset is asserted between core edges and
  // would cut short the clock pulse or command bit on the pins. The flops in front of them
  // clear instead, so the pins still change only on core edges and stop low.
  logic [1:0] asic_cmd_last;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) asic_cmd_last <= '0;
    else          asic_cmd_last <= asic_cmd;

  for (genvar group = 0; group < 2; group++) begin : g_asic_group
    ODDRX1F clk_out (
      .SCLK(core_clk), .RST(1'b0), .D0(asic_clk_toggle), .D1(asic_clk_toggle), .Q(asic_clk_out[group]));
    ODDRX1F cmd_out (
      .SCLK(core_clk), .RST(1'b0), .D0(asic_cmd_last[group]), .D1(asic_cmd[group]), .Q(asic_cmd_out[group]));
  end

  // STATUS LEDS
  // The three port_up bits are ORed in a TX flop, so the synchronizer sees no glitch of the OR.
  logic local_core, ports_up_tx, ports_up_core;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) ports_up_tx <= 1'b0;
    else        ports_up_tx <= |port_up;

  sync_bit local_led_sync (.clk(core_clk), .rst(core_rst), .d(use_local), .q(local_core));
  sync_bit port_led_sync (.clk(core_clk), .rst(core_rst), .d(ports_up_tx), .q(ports_up_core));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) leds <= 4'b0000;
    else if (slot.tick) leds <= {1'b1, ports_up_core, slot.in_service == settings.link_enable, !local_core};

  // COUNTER EVENTS
  // Link events reach the counters through toggle synchronizers. The dispatcher can retire a
  // frame every second TX cycle, faster than a toggle can follow, so its events cross as
  // Gray-coded counts.
  logic [7:0][3:0] crc_error_core;
  logic [7:0]      sync_lost_core;
  logic            frame_sent_core, frame_overflow_core, packet_resent_core;

  for (genvar asic = 0; asic < ASICS; asic++) begin : g_link_events
    localparam bit LEFT = asic < 4;
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      pulse_sync crc_event (
        .src_clk(LEFT ? word_clk_left : word_clk_right),
        .src_pulse(crc_error[asic][lane]), .dst_clk(core_clk), .dst_rst(core_rst),
        .dst_pulse(crc_error_core[asic][lane]));
    end
    pulse_sync sync_event (
      .src_clk(LEFT ? word_clk_left : word_clk_right),
      .src_pulse(sync_lost[asic]), .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(sync_lost_core[asic]));
  end

  event_sync sent_event (.src_clk(tx_clk), .src_event(frame_sent),
                         .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(frame_sent_core));
  event_sync overflow_event (.src_clk(tx_clk), .src_event(frame_overflow),
                             .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(frame_overflow_core));
  event_sync resent_event (.src_clk(tx_clk), .src_event(packet_resent),
                           .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(packet_resent_core));

  assign count_pulse = {owed_refused, count_port_dropped, count_request_dropped, count_fcs_error, count_frame,
                        packet_resent_core, frame_overflow_core, frame_sent_core,
                        clock_switch, restart_event, gap_event, realignment, timing_type_error, timing_crc_error,
                        zs_overflow, hb_error, sync_lost_core, crc_error_core};

  // The word clock crossings take no block yet, see the interface specification's disagreements.
  logic unused_status;
  assign unused_status = command_accept ^ domain_block[0] ^ domain_block[1];

  // PHY RESET
  // The release waits 2**19 oscillator cycles (13 ms) to cover the reset pulse that common
  // gigabit PHYs need (10 ms assumed).
  logic [19:0] phy_reset_count;

  always_ff @(posedge osc_clk_in or posedge osc_rst)
    if (osc_rst) phy_reset_count <= '0;
    else if (!phy_reset_count[19]) phy_reset_count <= phy_reset_count + 1'b1;

  assign phy_reset_n = phy_reset_count[19];
`endif
endmodule
