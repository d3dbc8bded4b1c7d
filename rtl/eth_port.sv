// One gigabit Ethernet port with IPv4/UDP, ARP and the register request path.
module eth_port #(
  parameter int PORT = 0
) (
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        rx_domain_rst,            // reset of this port's rx_clk domain
  input  logic        rx_block,                 // asynchronous, ahead of a DOMAIN_RESET of the RX domain
  input  logic        watchdog_block,           // tx_clk, ahead of the watchdog's RX reset
  output logic        rx_stopped,               // tx_clk, RX clock watchdog
  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  input  logic        pkt_last,
  output logic        pkt_ready,
  output logic        pkt_sent,
  output logic        port_up,
  output logic        port_lost,                // tx_clk, link down or RX clock stopped
  input  logic [3:0]  board_address,            // TX clock copies of the network settings
  input  logic [31:0] source_ip,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,
  input  logic        stored_pending,           // stored test packet, TX side
  input  logic [10:0] stored_bytes,
  output logic        stored_rd_en,
  output logic [8:0]  stored_rd_addr,
  input  logic [31:0] stored_rd_data,
  output logic        stored_done,
  input  logic        stored_dropped,           // tx_clk, the stored send given up at a loss

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_block,               // asynchronous, ahead of a core reset
  input  logic        address_toggle,
  input  logic [35:0] address_hold,             // {source_ip, board_address}, held under the toggle
  output logic        req_valid,
  output logic [31:0] req_data,
  output logic        req_last,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,
  output logic        rsp_ready,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic [6:0]  rx_delay,                 // core clock, RX_DELAY of the port
  output logic [6:0]  rx_delay_setting,         // core clock, setting at the cells
  output logic        rx_delay_moving,
  output logic        rx_clock_running,         // tx_clk, status flags
  output logic        link_up_seen,

  output logic        count_frame,              // core_clk pulses
  output logic        count_fcs_error,
  output logic        count_request_dropped,
  output logic        count_port_dropped
);
  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // RESETS
  // The register path follows the core reset alone, so a TX reset never
  // cuts a request that the core is reading. The core reset reaches its RX
  // and TX sides as a level on their own clocks, because eth_rx and eth_tx
  // read that state while they run.
  logic rx_rst, rx_core_rst, tx_core_rst;

  reset_sync rx_reset (.clk(rx_clk), .rst_in(rx_domain_rst), .rst_out(rx_rst));
  reset_cross rx_core_reset (.clk(rx_clk), .rst_far(core_rst), .rst_out(rx_core_rst));
  reset_cross tx_core_reset (.clk(tx_clk), .rst_far(core_rst), .rst_out(tx_core_rst));

  // PINS
  logic [7:0] tx_data, rx_data;
  logic       tx_en, tx_er, rx_dv, rx_er, rx_preamble, rx_sfd, rx_status_good;

  logic rx_delay_loadn, rx_delay_move, rx_delay_direction;

  rx_delay_control delay_control (
    .clk(core_clk), .rst(core_rst), .target(rx_delay),
    .loadn(rx_delay_loadn), .move(rx_delay_move), .direction(rx_delay_direction),
    .setting(rx_delay_setting), .moving(rx_delay_moving));

  rgmii_io pins (
    .tx_clk, .tx_rst, .tx_data, .tx_en, .tx_er,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_rst, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_delay_loadn, .rx_delay_move, .rx_delay_direction,
    .rx_data, .rx_dv, .rx_er, .rx_preamble, .rx_sfd, .rx_status_good);

  // OWN ADDRESS
  // The receiver compares against its own copy, loaded on the RX clock after
  // the core side flips the toggle.
  logic [47:0] source_mac, own_mac;
  logic [31:0] own_ip;
  logic [3:0]  own_board;

  settings_copy #(.WIDTH(36)) address_copy (
    .clk(rx_clk), .rst(rx_rst), .toggle(address_toggle), .hold(address_hold), .copy({own_ip, own_board}));

  assign source_mac = {32'h0200_0000, 4'd0, board_address, 8'(PORT)};
  assign own_mac    = {32'h0200_0000, 4'd0, own_board, 8'(PORT)};

  // RECEIVER
  logic        link_up_rx, link_down_rx, stage_free, stage_wr_en;
  logic [7:0]  stage_wr_addr, request_words;
  logic [31:0] stage_wr_data;
  logic        request_accept, request_drop, arp_free, arp_accept;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [15:0] sender_port;
  logic        frame_good, frame_bad;

  eth_rx receiver (
    .clk(rx_clk), .rst(rx_rst),
    .rx_data, .rx_dv, .rx_er, .rx_preamble, .rx_sfd, .rx_status_good,
    .own_mac, .own_ip,
    .link_up(link_up_rx), .link_down(link_down_rx),
    .stage_free, .stage_wr_en, .stage_wr_addr, .stage_wr_data,
    .request_accept, .request_drop, .request_words,
    .arp_free, .arp_accept,
    .sender_mac, .sender_ip, .sender_port,
    .frame_good, .frame_bad);

  // LINK STATE
  // The port is up while the PHY reports a full-duplex gigabit link and its
  // RX clock runs. A stopped RX clock would otherwise freeze the status.
  // The port is lost only when the PHY has reported the link down or the RX
  // clock has stopped. A port that is down for its own TX or RX reset is not
  // lost, so it keeps a register reply until it is up again.
  logic       link_up_tx, link_down_tx, beat, beat_seen, beat_last, rx_blocked;
  logic [6:0] quiet;

  // The beat divider has no reset, so that no reset of the port can stop it
  // and make a running RX clock look stopped. It starts at the flops'
  // configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rx_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) rx_divider <= rx_divider + 1'b1;

  assign beat = rx_divider[3];

  sync_bit link_sync (.clk(tx_clk), .rst(tx_rst), .d(link_up_rx), .q(link_up_tx));
  sync_bit down_sync (.clk(tx_clk), .rst(tx_rst), .d(link_down_rx), .q(link_down_tx));
  sync_bit beat_sync (.clk(tx_clk), .rst(tx_rst), .d(beat), .q(beat_seen));
  sync_bit #(.RESET_VALUE(1'b1)) block_sync (.clk(tx_clk), .rst(tx_rst), .d(rx_block), .q(rx_blocked));

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      beat_last <= 1'b0;
      quiet     <= '0;
      port_up   <= 1'b0;
      port_lost <= 1'b0;
    end else begin
      beat_last <= beat_seen;
      if (beat_seen != beat_last) quiet <= '0;
      else if (!quiet[6])         quiet <= quiet + 1'b1;
      port_up   <= link_up_tx && !quiet[6] && !rx_blocked && !watchdog_block;
      port_lost <= link_down_tx || quiet[6];
    end

  assign rx_clock_running = !quiet[6];
  assign rx_stopped       = quiet[6];
  assign link_up_seen     = link_up_tx;

  // ARP REPLY HANDSHAKE
  // Both ends follow the core reset alone, as the register path does, so a
  // TX or RX reset of the port neither forgets a waiting reply nor invents
  // one. The TX end takes no reply while a reset of the RX side or of the
  // core is on its way.
  logic        arp_toggle, arp_ack, arp_ack_seen, arp_seen, arp_pending, arp_done, core_blocked;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  sync_bit arp_ack_sync (.clk(rx_clk), .rst(rx_core_rst), .d(arp_ack), .q(arp_ack_seen));
  sync_bit arp_sync     (.clk(tx_clk), .rst(tx_core_rst), .d(arp_toggle), .q(arp_seen));
  sync_bit #(.RESET_VALUE(1'b1)) core_block_sync (.clk(tx_clk), .rst(tx_core_rst), .d(core_block), .q(core_blocked));

  assign arp_free    = arp_toggle == arp_ack_seen;
  assign arp_pending = arp_seen != arp_ack && !core_blocked && !rx_blocked && !watchdog_block;

  always_ff @(posedge rx_clk or posedge rx_core_rst)
    if (rx_core_rst) begin
      arp_toggle <= 1'b0;
      arp_mac    <= '0;
      arp_ip     <= '0;
    end else if (arp_accept) begin
      arp_toggle <= !arp_toggle;
      arp_mac    <= sender_mac;
      arp_ip     <= sender_ip;
    end

  always_ff @(posedge tx_clk or posedge tx_core_rst)
    if (tx_core_rst)   arp_ack <= 1'b0;
    else if (arp_done) arp_ack <= arp_seen;

  // REGISTER PATH
  logic        reply_active, reply_done, reply_rd_en, reply_pending;
  logic [8:0]  reply_rd_addr, reply_words;
  logic [31:0] reply_rd_data, reply_ip;
  logic [47:0] reply_mac;
  logic [15:0] reply_port;

  eth_request request (
    .rx_clk, .rx_rst(rx_core_rst),
    .stage_wr_en, .stage_wr_addr, .stage_wr_data,
    .request_accept, .request_words, .sender_mac, .sender_ip, .sender_port,
    .stage_free,
    .core_clk, .core_rst, .core_block,
    .req_valid, .req_data, .req_last, .req_ready,
    .rsp_valid, .rsp_data, .rsp_last, .rsp_ready,
    .tx_clk, .tx_rst(tx_core_rst),
    .reply_active, .reply_done, .reply_rd_en, .reply_rd_addr, .reply_rd_data,
    .reply_pending, .reply_words, .reply_mac, .reply_ip, .reply_port);

  // TRANSMITTER
  eth_tx transmitter (
    .clk(tx_clk), .rst(tx_rst), .port_up, .port_lost,
    .pkt_valid, .pkt_data, .pkt_last, .pkt_ready, .pkt_sent,
    .source_mac, .source_ip, .dest_mac, .dest_ip, .dest_port,
    .arp_pending, .arp_mac, .arp_ip, .arp_done,
    .reply_pending, .reply_words, .reply_mac, .reply_ip, .reply_port,
    .reply_rd_en, .reply_rd_addr, .reply_rd_data, .reply_active, .reply_done,
    .stored_pending, .stored_bytes, .stored_rd_en, .stored_rd_addr, .stored_rd_data, .stored_done,
    .tx_data, .tx_en, .tx_er);

  // DROPS AT A PORT LOSS
  // A loss can drop the reply, the ARP reply and the stored send in one
  // cycle, so the drops are owed on tx_clk and cross one at a time as a
  // count.
  logic       reply_dropped, arp_dropped;
  logic [2:0] drops_owed;

  assign reply_dropped = reply_pending && !port_up && port_lost;
  assign arp_dropped   = arp_pending && !port_up && port_lost;

  always_ff @(posedge tx_clk or posedge tx_core_rst)
    if (tx_core_rst) drops_owed <= '0;
    else             drops_owed <= drops_owed + 3'(reply_dropped) + 3'(arp_dropped) + 3'(stored_dropped)
                                   - 3'(drops_owed != 0);

  event_sync drop_sync (
    .src_clk(tx_clk), .src_event(drops_owed != 0),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(count_port_dropped));

  // COUNTER EVENTS
  // Events are at least one frame apart, so a toggle crosses each of them.
  logic [2:0] event_rx, event_toggle, event_seen, event_last, event_pulse;

  assign event_rx = {request_drop, frame_bad, frame_good};

  always_ff @(posedge rx_clk or posedge rx_core_rst)
    if (rx_core_rst) event_toggle <= '0;
    else             event_toggle <= event_toggle ^ event_rx;

  for (genvar i = 0; i < 3; i++) begin : g_event
    sync_bit event_sync (.clk(core_clk), .rst(core_rst), .d(event_toggle[i]), .q(event_seen[i]));
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      event_last  <= '0;
      event_pulse <= '0;
    end else begin
      event_last  <= event_seen;
      event_pulse <= event_seen ^ event_last;
    end

  assign {count_request_dropped, count_fcs_error, count_frame} = event_pulse;
endmodule
