module tb_eth;
  import tb_eth_pkg::*;

  localparam logic [47:0] OWN_MAC   = 48'h02_00_00_00_01_01;
  localparam logic [31:0] OWN_IP    = 32'h0A_00_00_11;
  localparam logic [31:0] SOURCE_IP = 32'h0A_00_00_10;
  localparam logic [3:0]  BOARD     = 4'd1;
  localparam logic [47:0] DEST_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [31:0] DEST_IP   = 32'h0A_00_00_01;
  localparam logic [15:0] DEST_PORT = 16'h5450;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_99;
  localparam logic [31:0] HOST_IP   = 32'h0A_00_00_32;
  localparam logic [47:0] OTHER_MAC = 48'h02_00_00_00_00_98;    // asks for addresses no longer in force
  localparam logic [31:0] OTHER_IP  = 32'h0A_00_00_33;
  localparam int SLOT_WORDS = 368;

  // CLOCKS
  logic tx_clk = 1'b0;
  logic core_clk = 1'b0;

  always #4.0  tx_clk = !tx_clk;
  always #6.25 core_clk = !core_clk;

  // DEVICE UNDER TEST
  logic        tx_rst = 1'b1, core_rst = 1'b1, rx_domain_rst = 1'b1;
  logic        pkt_valid = 1'b0, pkt_last = 1'b0;
  logic [31:0] pkt_data = '0;
  logic        pkt_ready, pkt_sent, port_up;
  logic        req_valid, req_last, req_ready = 1'b0;
  logic [31:0] req_data;
  logic        rsp_valid = 1'b0, rsp_last = 1'b0, rsp_ready;
  logic [31:0] rsp_data = '0;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        count_frame, count_fcs_error, count_request_dropped, count_port_dropped;
  logic        port_lost, rx_stopped;
  logic [6:0]  rx_delay = 7'd90, rx_delay_setting;
  logic        rx_delay_moving, rx_clock_running, link_up_seen;
  logic        stored_pending = 1'b0, stored_rd_en, stored_done;
  logic [8:0]  stored_rd_addr;
  logic [31:0] stored_rd_data;

  // Network settings as the register block drives them, changed only at a core clock edge.
  logic [47:0] net_dest_mac = DEST_MAC;
  logic [31:0] net_dest_ip = DEST_IP, net_source_ip = SOURCE_IP;
  logic [15:0] net_dest_port = DEST_PORT;
  logic [3:0]  net_board = BOARD;
  logic        address_toggle;
  logic [35:0] address_hold;
  logic [47:0] tx_dest_mac;
  logic [31:0] tx_dest_ip, tx_source_ip;
  logic [15:0] tx_dest_port;
  logic [3:0]  tx_board_address;

  network_settings network (
    .core_clk, .core_rst,
    .dest_mac(net_dest_mac), .dest_ip(net_dest_ip), .dest_port(net_dest_port), .source_ip(net_source_ip),
    .board_address(net_board), .address_toggle, .address_hold,
    .tx_clk, .tx_rst, .tx_dest_mac, .tx_dest_ip, .tx_dest_port, .tx_source_ip, .tx_board_address);

  // STORED PACKET UNIT
  // The unit of the top level, wired as there, for the sends that must outlive the port's own
  // resets. Port 1 is the only port of its mask.
  logic            unit_write = 1'b0, unit_request = 1'b0, unit_ack, unit_core_rst;
  logic [8:0]      unit_addr = '0;
  logic [2:0]      unit_pending, unit_dropped;
  logic [10:0]     unit_bytes;
  logic [31:0]     unit_rd_data;

  reset_cross unit_core_reset (.clk(tx_clk), .rst_far(core_rst), .rst_out(unit_core_rst));

  test_packet unit (
    .core_clk, .core_rst, .write_enable(unit_write), .write_addr(unit_addr), .write_data(32'h88B5_88B5),
    .send_request(unit_request), .send_mask(3'b010), .send_length(11'd60), .send_ack(unit_ack),
    .tx_clk, .tx_rst(unit_core_rst), .port_up({1'b0, port_up, 1'b0}), .port_lost({1'b1, port_lost, 1'b1}),
    .stored_dropped(unit_dropped),
    .stored_pending(unit_pending), .stored_bytes(unit_bytes),
    .stored_rd_en({1'b0, stored_rd_en, 1'b0}), .stored_rd_addr({9'd0, stored_rd_addr, 9'd0}),
    .stored_rd_data(unit_rd_data), .stored_done({1'b0, stored_done, 1'b0}));

  eth_port #(.PORT(1)) dut (
    .tx_clk, .tx_rst, .rx_domain_rst,
    .rx_block(1'b0), .watchdog_block(1'b0), .rx_stopped, .core_block(1'b0),
    .pkt_valid, .pkt_data, .pkt_last, .pkt_ready, .pkt_sent, .port_up, .port_lost,
    .board_address(tx_board_address), .source_ip(tx_source_ip),
    .dest_mac(tx_dest_mac), .dest_ip(tx_dest_ip), .dest_port(tx_dest_port),
    .core_clk, .core_rst, .address_toggle, .address_hold,
    .req_valid, .req_data, .req_last, .req_ready,
    .rsp_valid, .rsp_data, .rsp_last, .rsp_ready,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_delay, .rx_delay_setting, .rx_delay_moving, .rx_clock_running, .link_up_seen,
    .stored_pending(stored_pending || unit_pending[1]), .stored_bytes(unit_pending[1] ? unit_bytes : 11'd60),
    .stored_rd_en, .stored_rd_addr, .stored_rd_data(unit_pending[1] ? unit_rd_data : stored_rd_data), .stored_done,
    .stored_dropped(unit_dropped[1]),
    .count_frame, .count_fcs_error, .count_request_dropped, .count_port_dropped);

  // STORED PACKET
  // Every word reads 0x88B588B5, so the frame's EtherType is 0x88B5 and the checker tells it
  // from the port's own frames. The send is held until the port reports it done.
  int stored_expected = 0, stored_checked = 0, stored_done_count = 0;

  always_ff @(posedge tx_clk) if (stored_rd_en) stored_rd_data <= 32'h88B5_88B5;

  always @(posedge tx_clk)
    if (stored_done && stored_pending) begin
      stored_pending <= 1'b0;
      stored_done_count++;
    end

  tb_eth_phy phy (.*);

  // SCOREBOARD
  Packet  data_expected[$];
  Reply   reply_expected[$];
  Reply   arp_expected[$];
  words_t request_expected[$];
  words_t request_seen[$];
  Packet  write_queue[$];

  int  data_written = 0, data_checked = 0, sent_count = 0, replies_checked = 0, arps_checked = 0;
  int  aborts_expected = 0, aborts_seen = 0, frames_seen = 0;
  int  frames_good_sent = 0, frames_bad_sent = 0, drops_expected = 0;
  int  frame_pulses = 0, fcs_pulses = 0, drop_pulses = 0, port_drop_pulses = 0;
  bit  ident_known = 1'b0;
  logic [15:0] last_ident;
  bit  corrupt_expected = 1'b0;
  bit  writer_busy = 1'b0;

  // DATA PACKET WRITER
  // Inputs change at the falling edge, and a word counts as taken when
  // valid and ready are both high there, ahead of the rising edge.
  initial begin : writer
    Packet packet;
    int    index;
    bit    abandoned;
    forever begin
      @(negedge tx_clk);
      writer_busy = 1'b0;
      if (write_queue.size() == 0) continue;
      writer_busy = 1'b1;
      packet    = write_queue.pop_front();
      index     = 0;
      abandoned = 1'b0;
      while (index < packet.words.size()) begin
        if (index > 0 && !port_up) begin
          abandoned = 1'b1;
          break;
        end
        pkt_valid = $urandom_range(0, 3) != 0;
        pkt_data  = packet.words[index];
        pkt_last  = index == packet.words.size() - 1;
        if (tx_rst) check(!pkt_ready, "pkt_ready high in reset");
        if (pkt_valid && pkt_ready) index++;
        @(negedge tx_clk);
      end
      pkt_valid = 1'b0;
      pkt_last  = 1'b0;
      if (!abandoned) begin
        data_expected.push_back(packet);
        data_written++;
      end
    end
  end

  always @(negedge tx_clk) if (pkt_sent) sent_count++;

  // A port that goes down keeps only the packets already reported sent.
  bit port_up_last = 1'b0;

  int data_dropped = 0;

  always @(negedge tx_clk) begin
    if (port_up_last && !port_up) begin
      while (data_expected.size() > sent_count - data_checked) begin
        void'(data_expected.pop_back());
        data_dropped++;
      end
      ident_known = 1'b0;
    end
    if (data_written - sent_count - data_dropped > 2) check(1'b0, "more than two packets held");
    if (!port_up) check(!pkt_sent && !pkt_ready, "port down but pkt_ready or pkt_sent high");
    port_up_last = port_up;
  end

  // CORE SIDE
  bit     core_hold = 1'b0;
  int     reply_hold = 0;
  bit     reply_gate_closed = 1'b0;
  bit     reply_busy = 1'b0;
  words_t partial;

  initial begin : request_reader
    forever begin
      @(negedge core_clk);
      if (core_rst) begin
        check(!req_valid, "req_valid high in core reset");
        req_ready = 1'b0;
        partial.delete();
        continue;
      end
      req_ready = !core_hold && $urandom_range(0, 3) != 0;
      if (req_valid && req_ready) begin
        partial.push_back(req_data);
        if (req_last) begin
          request_seen.push_back(partial);
          partial = {};
        end
      end
    end
  end

  initial begin : reply_writer
    words_t request, expected, reply;
    Reply   entry;
    int     index;
    forever begin
      @(negedge core_clk);
      if (core_rst || request_seen.size() == 0) continue;
      request = request_seen.pop_front();
      check(request_expected.size() != 0, "request with none expected");
      if (request_expected.size() != 0) begin
        expected = request_expected.pop_front();
        check(same_words(request, expected), $sformatf("request of %0d words differs from the %0d sent",
                                             request.size(), expected.size()));
      end

      reply = {request[0], 32'h0000_0100 + request.size()};
      for (int i = 1; i < request.size(); i++) reply.push_back(request[i] ^ 32'h00FF_0000);

      // Sequence number 113 asks for an overlong reply, which leaves cut to 368 words.
      entry = new;
      if (request[0][15:0] == 16'd113) begin
        while (reply.size() < 400) reply.push_back($urandom);
        entry.words = reply[0:SLOT_WORDS-1];
      end else begin
        entry.words = reply;
      end
      entry.mac   = HOST_MAC;
      entry.ip    = HOST_IP;
      entry.port  = 16'hC000 | request[0][15:0];
      reply_expected.push_back(entry);

      repeat (reply_hold) @(negedge core_clk);
      while (reply_gate_closed) @(negedge core_clk);
      reply_busy = 1'b1;

      index = 0;
      while (index < reply.size()) begin
        @(negedge core_clk);
        if (core_rst) begin
          void'(reply_expected.pop_back());
          break;
        end
        rsp_valid = $urandom_range(0, 2) != 0;
        rsp_data  = reply[index];
        rsp_last  = index == reply.size() - 1;
        if (rsp_valid && rsp_ready) index++;
      end
      @(negedge core_clk);
      rsp_valid  = 1'b0;
      rsp_last   = 1'b0;
      reply_busy = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    if (count_frame) frame_pulses++;
    if (count_fcs_error) fcs_pulses++;
    if (count_request_dropped) drop_pulses++;
    if (count_port_dropped) port_drop_pulses++;
  end

  // NETWORK SETTINGS
  // Each set is kept with the boundary tick from which it is in force. A
  // frame that starts 0.2 us or more after a tick carries that set, and one
  // that starts earlier carries it or the set before, whole in either case.
  localparam realtime SETTLE = 200.0;           // ns

  Network network_history[$];
  int     network_carried = 0;                  // newest set seen on the wire
  int     network_frames[2];                    // frames checked with the older and the newer set

  function automatic Network network_set(input logic [47:0] dest_mac, input logic [31:0] dest_ip,
                                         input logic [15:0] dest_port, input logic [31:0] source_ip,
                                         input logic [3:0] board, input realtime boundary);
    Network entry = new;
    entry.boundary  = boundary;
    entry.dest_mac  = dest_mac;
    entry.dest_ip   = dest_ip;
    entry.dest_port = dest_port;
    entry.own_ip    = source_ip + 32'(board);
    entry.own_mac   = {32'h0200_0000, 8'(board), 8'd1};
    return entry;
  endfunction

  function automatic bit network_matches(input bytes_t body, input logic [15:0] kind,
                                         input Network entry);
    bit match = get48(body, 6) == entry.own_mac;
    if (kind == 16'h0806)
      match &= get48(body, 22) == entry.own_mac && get32(body, 28) == entry.own_ip;
    if (kind == 16'h0800)
      match &= get32(body, 26) == entry.own_ip;
    if (kind == 16'h0800 && get16(body, 34) == 16'h5450)
      match &= get48(body, 0) == entry.dest_mac && get32(body, 30) == entry.dest_ip &&
               get16(body, 36) == entry.dest_port;
    return match;
  endfunction

  function automatic void check_network(input Capture capture, input bytes_t body, input logic [15:0] kind);
    int newest = 0;
    int carried = -1;
    while (newest + 1 < network_history.size() && network_history[newest + 1].boundary <= capture.start)
      newest++;

    if (network_matches(body, kind, network_history[newest]))
      carried = newest;
    else if (newest > 0 && capture.start < network_history[newest].boundary + SETTLE &&
             network_matches(body, kind, network_history[newest - 1]))
      carried = newest - 1;

    check(carried >= 0, $sformatf("frame at %0.1f ns carries neither set %0d whole nor, within 0.2 us of its boundary, set %0d",
                                  capture.start, newest, newest - 1));
    if (carried < 0) return;
    check(carried >= network_carried, $sformatf("frame at %0.1f ns carries set %0d after set %0d was sent",
                                               capture.start, carried, network_carried));
    if (carried > network_carried) network_carried = carried;
    if (newest > 0 && capture.start < network_history[newest].boundary + SETTLE)
      network_frames[carried == newest]++;
  endfunction

  // FRAME CHECKER
  task automatic check_capture(input Capture capture);
    bytes_t      body;
    logic [31:0] fcs;
    logic [15:0] kind, source_port, ident;
    int          length, payload_bytes, expected_length;
    Packet       packet;
    Reply        reply;
    bytes_t      expected_payload;

    frames_seen++;
    if (frames_seen > 1) check(capture.gap >= 12, $sformatf("gap of %0d bytes", capture.gap));

    body = capture.data[8:$];
    length = body.size();
    fcs = length >= 4 ? {body[length-1], body[length-2], body[length-3], body[length-4]} : 32'h0;

    if (capture.error || length < 64 || crc32(body[0:length-5]) != fcs) begin
      if (aborts_seen < aborts_expected) begin
        aborts_seen++;
      end else begin
        check(1'b0, $sformatf("frame %0d of %0d bytes has a bad FCS or TX_ER", frames_seen, length));
      end
      return;
    end

    for (int i = 0; i < 7; i++) check(capture.data[i] == 8'h55, "preamble byte");
    check(capture.data[7] == 8'hD5, "SFD");
    kind = get16(body, 12);
    if (kind == 16'h88B5) begin
      check(stored_expected != 0, "unexpected stored packet");
      if (stored_expected != 0) stored_expected--;
      stored_checked++;
      check(length == 64, "stored packet length");
      return;
    end
    check_network(capture, body, kind);

    if (kind == 16'h0806) begin
      check(arp_expected.size() != 0, "unexpected ARP reply");
      if (arp_expected.size() == 0) return;
      reply = arp_expected.pop_front();
      arps_checked++;
      check(length == 64, "ARP frame length");
      check(get48(body, 0) == reply.mac, "ARP destination MAC");
      check(get32(body, 14) == 32'h0001_0800 && get32(body, 18) == 32'h0604_0002, "ARP fixed fields");
      check(get48(body, 32) == reply.mac && get32(body, 38) == reply.ip, "ARP target");
      for (int i = 42; i < 60; i++) check(body[i] == 8'h00, "ARP padding");
      return;
    end

    check(kind == 16'h0800, $sformatf("ethertype %h", kind));
    if (kind != 16'h0800) return;

    // IPV4 AND UDP
    check(body[14] == 8'h45 && body[15] == 8'h00, "IPv4 version and length");
    check(get16(body, 20) == 16'h4000, "DF set, no fragment");
    check(body[22] == 8'd64 && body[23] == 8'd17, "TTL and protocol");
    check(ones_sum(body, 14, 20) == 16'hFFFF, "IPv4 header checksum");
    ident = get16(body, 18);
    if (ident_known) check(ident == last_ident + 16'd1, $sformatf("identification %0d after %0d", ident, last_ident));
    ident_known = 1'b1;
    last_ident  = ident;

    payload_bytes = int'(get16(body, 38)) - 8;
    check(int'(get16(body, 16)) == payload_bytes + 28, "IPv4 total length");
    check(get16(body, 40) == 16'h0000, "UDP checksum zero");
    expected_length = (42 + payload_bytes < 60 ? 60 : 42 + payload_bytes) + 4;
    check(length == expected_length, $sformatf("frame length %0d for %0d payload bytes", length, payload_bytes));
    for (int i = 42 + payload_bytes; i < length - 4; i++) check(body[i] == 8'h00, "padding");
    source_port = get16(body, 34);

    if (source_port == 16'h5450) begin
      check(data_expected.size() != 0, "unexpected data packet");
      if (data_expected.size() == 0) return;
      packet = data_expected.pop_front();
      data_checked++;
      expected_payload = words_to_bytes(packet.words);
      if (corrupt_expected && data_checked == 3) expected_payload[0] ^= 8'h01;
      check(payload_bytes == expected_payload.size(),
            $sformatf("data payload of %0d bytes, %0d written", payload_bytes, expected_payload.size()));
      if (payload_bytes == expected_payload.size())
        check(same_bytes(body[42:42+payload_bytes-1], expected_payload), $sformatf("data payload %0d differs", data_checked));
    end else begin
      check(source_port == 16'h5451, $sformatf("source port %h", source_port));
      check(reply_expected.size() != 0, "unexpected register reply");
      if (reply_expected.size() == 0) return;
      reply = reply_expected.pop_front();
      replies_checked++;
      expected_payload = words_to_bytes(reply.words);
      check(get48(body, 0) == reply.mac && get32(body, 30) == reply.ip && get16(body, 36) == reply.port,
            "reply addresses");
      check(payload_bytes == expected_payload.size() &&
            same_bytes(body[42:42+payload_bytes-1], expected_payload), "reply payload");
    end
  endtask

  initial begin : frame_checker
    forever begin
      @(negedge tx_clk);
      while (phy.frames.size() != 0) check_capture(phy.frames.pop_front());
    end
  end

  // STIMULUS
  function automatic void queue_packet(input int words);
    Packet packet = new;
    for (int i = 0; i < words; i++) packet.words.push_back($urandom);
    write_queue.push_back(packet);
  endfunction

  // Fault: 1 bad FCS, 2 RX_ER in the payload, 3 bad IPv4 header checksum.
  function automatic void send_frame(input Frame frame, input int fault);
    if (fault == 3) frame.data[24] ^= 8'h01;
    frame.close(fault == 1);
    phy.send(frame.data, fault == 2 ? 44 : -1);
    if (fault == 1 || fault == 2) frames_bad_sent++;
    else                          frames_good_sent++;
  endfunction

  function automatic void send_arp(input logic [31:0] target, input bit expect_reply,
                                   input logic [47:0] host_mac = HOST_MAC, input logic [31:0] host_ip = HOST_IP);
    Frame frame = new;
    Reply entry = new;
    frame.ethernet(48'hFFFF_FFFF_FFFF, host_mac, 16'h0806);
    frame.arp_request(host_mac, host_ip, target);
    send_frame(frame, 0);
    entry.mac = host_mac;
    entry.ip  = host_ip;
    if (expect_reply) arp_expected.push_back(entry);
  endfunction

  // Outcome: 0 delivered, 1 dropped and counted, 2 ignored.
  function automatic void send_request(input int commands, input logic [15:0] sequence_number,
                                       input int outcome, input int fault,
                                       input logic [47:0] mac = OWN_MAC, input logic [31:0] ip = OWN_IP);
    Frame   frame = new;
    words_t words;
    words.push_back({16'h0000, sequence_number});
    for (int i = 0; i < commands; i++) begin
      words.push_back({8'd1, 8'd0, 16'(4 * i)});
      words.push_back($urandom);
    end
    frame.ethernet(mac, HOST_MAC, 16'h0800);
    frame.udp(HOST_IP, ip, 16'hC000 | sequence_number, 16'h5451, sequence_number,
              words_to_bytes(words));
    send_frame(frame, fault);
    if (outcome == 0) request_expected.push_back(words);
    if (outcome == 1) drops_expected++;
  endfunction

  task automatic wait_tx(input int cycles);
    repeat (cycles) @(negedge tx_clk);
  endtask

  task automatic wait_drained(input int limit_us);
    int waited = 0;
    while ((write_queue.size() != 0 || writer_busy || data_expected.size() != 0 || reply_expected.size() != 0 ||
            arp_expected.size() != 0 || request_expected.size() != 0 || !phy.idle()) &&
           waited < limit_us * 125) begin
      @(negedge tx_clk);
      waited++;
    end
    check(waited < limit_us * 125, $sformatf("traffic not drained: %0d writes, %0d data, %0d replies, %0d ARP, %0d requests",
                                             write_queue.size(), data_expected.size(), reply_expected.size(),
                                             arp_expected.size(), request_expected.size()));
    wait_tx(200);
  endtask

  // The port keeps one ARP reply pending and ignores requests meanwhile.
  task automatic wait_arp_answered();
    while (arp_expected.size() != 0) @(negedge tx_clk);
  endtask

  // The host sends a request only after the reply to its last one.
  task automatic wait_request_closed();
    while (request_expected.size() != 0 || reply_expected.size() != 0) @(negedge tx_clk);
  endtask

  // Waits until a frame from this UDP source port is this many bytes onto the wire.
  task automatic wait_frame(input logic [15:0] source_port, input int position);
    int waited = 0;
    while (!(phy.frame_source_port() == source_port && phy.bytes_in_frame() >= position) && waited < 200000) begin
      @(negedge tx_clk);
      waited++;
    end
    check(waited < 200000, $sformatf("no frame from UDP port %h on the wire", source_port));
  endtask

  task automatic wait_data_frame(input int position);
    wait_frame(16'h5450, position);
  endtask

  // Waits until the frame on the wire, of any kind, is this many bytes on.
  task automatic wait_wire(input int position);
    int waited = 0;
    while (phy.bytes_in_frame() < position && waited < 200000) begin
      @(negedge tx_clk);
      waited++;
    end
    check(waited < 200000, $sformatf("no frame %0d bytes onto the wire", position));
  endtask

  task automatic wait_port_up(input bit level);
    int waited = 0;
    while (port_up != level && waited < 10000) begin
      @(negedge tx_clk);
      waited++;
    end
    check(port_up == level, $sformatf("port_up did not become %0d", level));
  endtask

  // The register block changes the settings in the cycle after a boundary
  // tick, so the tick is one core period before the edge that takes them.
  task automatic change_network(input logic [47:0] dest_mac, input logic [31:0] dest_ip,
                                input logic [15:0] dest_port, input logic [31:0] source_ip,
                                input logic [3:0] board);
    @(negedge core_clk);
    net_dest_mac  = dest_mac;
    net_dest_ip   = dest_ip;
    net_dest_port = dest_port;
    net_source_ip = source_ip;
    net_board     = board;
    @(posedge core_clk);
    network_history.push_back(network_set(dest_mac, dest_ip, dest_port, source_ip, board, $realtime - 12.5));
  endtask

  function automatic Network network_now();
    return network_history[network_history.size() - 1];
  endfunction

  // PORT DOWN FOR ITS OWN RESET
  // Scenarios of +resets_new. A port down for its own reset keeps a register reply, an ARP
  // reply and a stored packet send, however long the reset lasts while the RX clock runs.
  task automatic reset_outcomes();
    int waited;
    int long_reset = 100;

    // The send machinery alone, with the port up
    $display("%0t stored packet with the port up", $time);
    @(negedge tx_clk);
    stored_pending = 1'b1;
    stored_expected++;
    waited = 0;
    while (stored_pending && waited < 2000) begin
      @(negedge tx_clk);
      waited++;
    end
    wait_tx(200);
    check(stored_checked == 1 && stored_expected == 0, "stored packet not sent with the port up");
    stored_pending = 1'b0;
    stored_expected = 0;
    stored_checked = 0;
    stored_done_count = 0;

    // 100 RX cycles are 800 ns, against the 64 TX cycles (512 ns) of a stopped RX clock.
    // +long_reset=20 gives the length of a DOMAIN_RESET, which must pass on any revision.
    void'($value$plusargs("long_reset=%d", long_reset));
    $display("%0t RX reset of %0d RX cycles with a reply ready", $time, long_reset);
    reply_gate_closed = 1'b1;
    send_request(1, 16'd140, 0, 0);
    waited = 0;
    while (request_expected.size() != 0 && waited < 20000) begin
      @(negedge tx_clk);
      waited++;
    end
    check(request_expected.size() == 0, "request not delivered before the long RX reset");
    rx_domain_rst = 1'b1;
    wait_port_up(1'b0);
    reply_gate_closed = 1'b0;
    waited = 0;
    while (!dut.reply_pending && waited < 40) begin
      @(negedge tx_clk);
      waited++;
    end
    check(dut.reply_pending && !port_up, "reply not ready while the port is down for the long RX reset");
    repeat (long_reset) @(posedge rgmii_rxc);
    rx_domain_rst = 1'b0;
    wait_port_up(1'b1);
    wait_drained(200);
    check(replies_checked == 1, $sformatf("reply dropped by an RX reset of %0d RX cycles", long_reset));
    reply_expected.delete();

    // The reply of a 64-command request holds the wire while the ARP request arrives.
    $display("%0t RX reset with an ARP reply waiting", $time);
    send_request(64, 16'd141, 0, 0);
    wait_frame(16'h5451, 40);
    send_arp(OWN_IP, 1'b1);
    waited = 0;
    while (dut.arp_accept !== 1'b1 && waited < 20000) begin
      @(posedge rgmii_rxc);
      waited++;
    end
    check(dut.arp_accept === 1'b1 && phy.frame_source_port() == 16'h5451, "ARP request not taken while the reply is on the wire");
    @(posedge rgmii_rxc);
    check(dut.arp_pending || dut.arp_toggle != dut.arp_ack_seen, "ARP reply not waiting at the RX reset");
    aborts_expected++;
    rx_domain_rst = 1'b1;
    wait_port_up(1'b0);
    repeat (20) @(posedge rgmii_rxc);
    rx_domain_rst = 1'b0;
    wait_port_up(1'b1);
    wait_drained(200);
    check(arps_checked == 1, "ARP reply dropped by an RX reset of 20 RX cycles");
    check(aborts_seen == aborts_expected, "reply frame cut by the RX reset");
    arp_expected.delete();

    // The TX side takes the send while the port is down for its receiver reset.
    $display("%0t RX reset with the stored packet waiting", $time);
    rx_domain_rst = 1'b1;
    wait_port_up(1'b0);
    @(negedge tx_clk);
    stored_pending = 1'b1;
    stored_expected++;
    wait_tx(40);
    check(stored_done_count == 0, "stored packet send ended while the port is down for its own reset");
    repeat (20) @(posedge rgmii_rxc);
    rx_domain_rst = 1'b0;
    wait_port_up(1'b1);
    waited = 0;
    while (stored_pending && waited < 2000) begin
      @(negedge tx_clk);
      waited++;
    end
    wait_tx(200);
    check(stored_checked == 1 && stored_expected == 0, "stored packet not sent once the port is up");
    stored_pending = 1'b0;
    wait_drained(200);
    stored_checked = 0;

    own_reset_handshakes();
    lost_port_drops();
  endtask

  task automatic wait_unit_ack(input bit level);
    int waited = 0;
    while (unit_ack !== level && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    check(unit_ack === level, $sformatf("stored send acknowledge did not become %0d", level));
  endtask

  // The stored send of the unit, taken while a reply frame holds the wire.
  task automatic take_unit_send();
    for (int word = 0; word < 15; word++) begin
      @(negedge core_clk);
      unit_write = 1'b1;
      unit_addr  = 9'(word);
    end
    @(negedge core_clk) unit_write = 1'b0;
    unit_request = 1'b1;
    wait_unit_ack(1'b1);
    unit_request = 1'b0;
    wait_tx(4);
    check(unit_pending[1] === 1'b1, "stored send not taken by the TX side");
  endtask

  task automatic wait_arp_taken();
    int waited = 0;
    while (dut.arp_accept !== 1'b1 && waited < 20000) begin
      @(posedge rgmii_rxc);
      waited++;
    end
    check(dut.arp_accept === 1'b1, "ARP request not taken");
    repeat (4) @(negedge tx_clk);
  endtask

  // HANDSHAKES ACROSS THE PORT'S OWN RESETS
  // The ARP and stored-send state must follow the core reset alone: an RX reset after an
  // answered request invents no reply, and a TX reset neither forgets a second ARP request
  // that waits nor a stored send that the TX side has taken.
  task automatic own_reset_handshakes();
    int arps_before;

    $display("%0t RX reset after an answered ARP request", $time);
    wait_arp_answered();
    if (dut.arp_toggle !== 1'b1) begin
      send_arp(OWN_IP, 1'b1);
      wait_arp_answered();
    end
    wait_tx(100);
    check(dut.arp_toggle === 1'b1 && dut.arp_ack === 1'b1, "ARP handshake not at toggle 1, acknowledge 1");
    arps_before = arps_checked;
    rx_domain_rst = 1'b1;
    wait_port_up(1'b0);
    repeat (20) @(posedge rgmii_rxc);
    rx_domain_rst = 1'b0;
    wait_port_up(1'b1);
    wait_tx(2000);
    wait_drained(200);
    check(arps_checked == arps_before, "ARP reply sent after an RX reset with no request waiting");

    $display("%0t TX reset with a second ARP reply waiting", $time);
    send_request(64, 16'd142, 0, 0);
    wait_frame(16'h5451, 40);
    send_arp(OWN_IP, 1'b1);
    wait_arp_taken();
    check(dut.arp_toggle === 1'b0 && dut.arp_ack === 1'b1 && phy.frame_source_port() == 16'h5451,
          "second ARP request not waiting behind the reply frame at toggle 0, acknowledge 1");
    arps_before = arps_checked;
    aborts_expected++;
    @(negedge tx_clk) tx_rst = 1'b1;
    wait_tx(20);
    tx_rst = 1'b0;
    wait_port_up(1'b1);
    wait_drained(200);
    check(arps_checked == arps_before + 1, "ARP reply forgotten at a TX reset");
    check(aborts_seen == aborts_expected, "reply frame cut by the TX reset not seen");
    arp_expected.delete();

    $display("%0t TX reset with a taken stored send waiting", $time);
    send_request(64, 16'd143, 0, 0);
    wait_frame(16'h5451, 40);
    take_unit_send();
    stored_expected++;
    aborts_expected++;
    @(negedge tx_clk) tx_rst = 1'b1;
    wait_tx(20);
    tx_rst = 1'b0;
    wait_port_up(1'b1);
    wait_drained(200);
    wait_unit_ack(1'b0);
    wait_tx(200);
    check(stored_checked == 1 && stored_expected == 0, "taken stored send lost at a TX reset");
    stored_expected = 0;
    stored_checked = 0;
  endtask

  // DROPS AT A PORT LOSS
  // A reply, an ARP reply and a stored send that wait when the PHY reports the link down are
  // dropped and counted once each in counter 74 + n.
  task automatic lost_port_drops();
    int pulses_before;

    $display("%0t link lost with a reply, an ARP reply and a stored send waiting", $time);
    wait_tx(400);
    pulses_before = port_drop_pulses;
    send_request(64, 16'd145, 0, 0);
    wait_frame(16'h5451, 40);
    send_arp(OWN_IP, 1'b1);
    wait_arp_taken();
    take_unit_send();
    check(dut.arp_pending && dut.reply_pending === 1'b1, "ARP reply and register reply not both waiting");
    aborts_expected++;
    phy.link_up = 1'b0;
    wait_port_up(1'b0);
    wait_tx(2000);
    check(!dut.arp_pending && !unit_pending[1], "ARP reply or stored send kept by a lost port");
    check(port_drop_pulses - pulses_before == 3,
          $sformatf("%0d drops counted at the port loss, 3 expected", port_drop_pulses - pulses_before));
    arp_expected.delete();
    reply_expected.delete();
    stored_expected = 0;
    phy.link_up = 1'b1;
    wait_port_up(1'b1);
    wait_drained(200);
    check(aborts_seen == aborts_expected, "reply frame cut by the link loss not seen");
    check(stored_checked == 0, "stored send sent after the port loss");

    $display("%0t stored send taken while the port is lost", $time);
    pulses_before = port_drop_pulses;
    phy.link_up = 1'b0;
    wait_port_up(1'b0);
    wait_tx(200);
    for (int word = 0; word < 15; word++) begin
      @(negedge core_clk);
      unit_write = 1'b1;
      unit_addr  = 9'(word);
    end
    @(negedge core_clk) unit_write = 1'b0;
    unit_request = 1'b1;
    wait_unit_ack(1'b1);
    unit_request = 1'b0;
    wait_unit_ack(1'b0);
    wait_tx(100);
    check(port_drop_pulses - pulses_before == 1,
          $sformatf("%0d drops counted for a send taken while lost, 1 expected", port_drop_pulses - pulses_before));
    phy.link_up = 1'b1;
    wait_port_up(1'b1);
    wait_tx(2000);
    check(stored_checked == 0, "stored send sent on a port lost when it was taken");
  endtask

  initial begin : scenario
    int corrupt_wire;
    int sent_before;
    Network old_set, new_set;

    if ($value$plusargs("corrupt_wire=%d", corrupt_wire)) phy.corrupt_frame = corrupt_wire;
    network_history.push_back(network_set(DEST_MAC, DEST_IP, DEST_PORT, SOURCE_IP, BOARD, 0.0));
    if ($test$plusargs("corrupt_expected")) corrupt_expected = 1'b1;

    begin
      Frame  known = new;
      string text = "123456789";
      for (int i = 0; i < text.len(); i++) known.add8(text[i]);
      check(crc32(known.data) == 32'hCBF43926, "CRC-32 known answer");
    end

    // RESET AND LINK
    // The pins hold power-up values until the first tx_clk edge in reset.
    #40 phy.listening = 1'b1;
    #60;
    @(negedge tx_clk) begin
      tx_rst        = 1'b0;
      rx_domain_rst = 1'b0;
    end
    @(negedge core_clk) core_rst = 1'b0;
    wait_tx(50);
    check(!port_up, "port up before the PHY reports a link");
    phy.link_up = 1'b1;
    wait_port_up(1'b1);

    if ($test$plusargs("resets_new")) begin
      reset_outcomes();
      $display("eth: %0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "eth port testbench failed");
      $finish;
    end

    // DATA WITH ARP AND REGISTER TRAFFIC
    $display("%0t data packets with ARP and register requests", $time);
    for (int i = 0; i < 30; i++) queue_packet(i < 4 ? i + 1 : $urandom_range(1, SLOT_WORDS));
    queue_packet(SLOT_WORDS);
    for (int i = 0; i < 6; i++) begin
      wait_tx($urandom_range(500, 3000));
      wait_arp_answered();
      send_arp(OWN_IP, 1'b1);
      wait_tx($urandom_range(100, 2000));
      wait_request_closed();
      send_request($urandom_range(0, 64), 16'(i), 0, 0);
    end
    wait_drained(2000);
    check(sent_count == data_written, $sformatf("%0d packets reported sent, %0d written", sent_count, data_written));

    // DATA WRITTEN BESIDE OTHER FRAMES
    // With no data packet held, a packet is written while a register reply, an ARP reply or the
    // stored packet is on the wire. Each starts at several byte positions, so that the writes
    // overtake the words read for that frame, and the slot RAM's check must see no read and
    // write of one address in one cycle.
    $display("%0t data packets written beside replies, ARP replies and stored packets", $time);
    for (int i = 0; i < 8; i++) begin
      send_request(64, 16'(200 + i), 0, 0);
      wait_wire(52 + 40 * i);
      queue_packet(SLOT_WORDS);
      wait_drained(200);
    end
    for (int i = 0; i < 8; i++) begin
      send_arp(OWN_IP, 1'b1);
      wait_wire(44 + 2 * i);
      queue_packet(SLOT_WORDS);
      wait_drained(200);
    end
    for (int i = 0; i < 8; i++) begin
      stored_pending = 1'b1;
      stored_expected++;
      wait_wire(8 + 4 * i);
      queue_packet(SLOT_WORDS);
      wait_drained(200);
      check(!stored_pending && stored_expected == 0, "stored packet not sent beside a data packet");
    end
    stored_checked = 0;
    stored_done_count = 0;
    check(sent_count == data_written, $sformatf("%0d packets reported sent, %0d written", sent_count, data_written));

    // REQUESTS THAT ARE DROPPED OR IGNORED
    $display("%0t dropped and ignored frames", $time);
    send_request(2, 16'd100, 2, 1);                             // bad FCS
    send_request(2, 16'd108, 2, 2);                             // RX_ER
    send_request(2, 16'd109, 2, 3);                             // bad IPv4 checksum
    send_request(65, 16'd101, 1, 0);                            // larger than the largest request
    send_request(64, 16'd102, 0, 0);                            // the largest request
    send_request(1, 16'd103, 2, 0, 48'h02_00_00_00_01_02);      // another MAC
    send_request(1, 16'd104, 2, 0, OWN_MAC, OWN_IP + 1);        // another IP
    send_arp(OWN_IP + 1, 1'b0);
    phy.send_raw('{8'h55, 8'h55, 8'h55});                      // preamble alone
    phy.send_raw('{8'h55, 8'h55, 8'h57, 8'hD5, 8'h00});        // broken preamble
    phy.send_raw('{8'hD5, 8'h00, 8'h00});                      // no preamble
    frames_bad_sent += 3;
    wait_drained(200);

    queue_packet(SLOT_WORDS);
    wait_data_frame(100);
    send_arp(OWN_IP, 1'b1);
    send_arp(OWN_IP, 1'b0);                                     // while the first reply waits
    wait_drained(200);

    reply_hold = 2000;
    send_request(3, 16'd105, 0, 0);
    wait_tx(1000);
    send_request(3, 16'd106, 1, 0);                             // while the first is open
    wait_drained(200);
    reply_hold = 0;
    send_request(3, 16'd107, 0, 0);
    wait_drained(200);
    send_request(1, 16'd113, 0, 0);
    wait_drained(200);

    // LINK DROP IN MID-FRAME
    $display("%0t link drop in mid-frame", $time);
    check(port_drop_pulses == 0, $sformatf("%0d port-loss drops counted before any loss", port_drop_pulses));
    reply_gate_closed = 1'b1;
    send_request(2, 16'd111, 0, 0);
    for (int i = 0; i < 6; i++) queue_packet(SLOT_WORDS);
    wait_data_frame(300);
    aborts_expected++;
    sent_before = sent_count;
    phy.link_up = 1'b0;
    wait_port_up(1'b0);
    wait_tx(2000);
    check(sent_count == sent_before, "packet reported sent after the link went down");
    check(data_expected.size() == 0, "packets held after the link went down");

    // A reply that comes while the port is down is dropped and closes its request.
    check(request_expected.size() == 0, "request not delivered before the link went down");
    reply_gate_closed = 1'b0;
    wait_tx(20);
    while (reply_busy) @(negedge tx_clk);
    wait_tx(100);
    void'(reply_expected.pop_back());
    wait_tx(100);
    check(port_drop_pulses == 1, $sformatf("%0d drops counted for the reply of a lost port, 1 expected", port_drop_pulses));
    phy.link_up = 1'b1;
    wait_port_up(1'b1);
    send_request(2, 16'd112, 0, 0);
    for (int i = 0; i < 4; i++) queue_packet($urandom_range(1, SLOT_WORDS));
    wait_drained(500);
    check(aborts_seen == aborts_expected, $sformatf("%0d aborted frames, %0d expected", aborts_seen, aborts_expected));

    // RX CLOCK LOSS
    $display("%0t RX clock stopped", $time);
    phy.clock_stopped = 1'b1;
    wait_port_up(1'b0);
    wait_tx(500);
    phy.clock_stopped = 1'b0;
    wait_port_up(1'b1);
    queue_packet(20);
    send_arp(OWN_IP, 1'b1);
    wait_drained(100);

    // TX RESET ALONE
    // A request is open across the reset, and its reply must still leave.
    $display("%0t TX reset in mid-frame", $time);
    reply_hold = 3000;
    send_request(4, 16'd110, 0, 0);
    for (int i = 0; i < 4; i++) queue_packet(SLOT_WORDS);
    wait_data_frame(500);
    aborts_expected++;
    tx_rst = 1'b1;
    wait_tx(5);
    check(!port_up && !pkt_ready && !pkt_sent, "TX interface active in reset");
    @(negedge tx_clk);
    tx_rst = 1'b0;
    check(!pkt_ready, "pkt_ready in the first cycle after TX reset");
    wait_port_up(1'b1);
    queue_packet(7);
    wait_drained(500);
    reply_hold = 0;
    check(aborts_seen == aborts_expected, "frame cut by the TX reset");

    // TX RESET JUST AFTER A SENT REPORT
    // A packet reported sent must leave whole, so a reset one to three cycles after pkt_sent
    // may not cut it. The packet is alone on the port, so no other frame can be cut.
    for (int delay = 1; delay <= 3; delay++) begin
      int checked_before;
      $display("%0t TX reset %0d cycles after pkt_sent", $time, delay);
      checked_before = data_checked;
      queue_packet($urandom_range(20, SLOT_WORDS));
      while (!pkt_sent) @(negedge tx_clk);
      wait_tx(delay - 1);
      tx_rst = 1'b1;
      wait_tx(5);
      @(negedge tx_clk);
      tx_rst = 1'b0;
      wait_port_up(1'b1);
      wait_drained(200);
      check(data_checked == checked_before + 1,
            $sformatf("packet reported sent did not arrive whole after a TX reset %0d cycles after pkt_sent", delay));

      // a packet lost here would shift every later comparison
      data_expected.delete();
    end

    // RX RESET ALONE
    // The port is down while its receiver is reset, but an open request stays
    // open. A reply cut on the wire by the reset, and a reply that becomes
    // ready while the port is down for the reset, must both leave whole once
    // the port is up. The reset lasts about 25 RX cycles, like one from
    // DOMAIN_RESET, well short of the 64 TX cycles that take a port with a
    // quiet RX clock down as lost.
    $display("%0t RX reset with a reply on the wire", $time);
    send_request(30, 16'd130, 0, 0);
    wait_frame(16'h5451, 100);
    aborts_expected++;
    rx_domain_rst = 1'b1;
    wait_port_up(1'b0);
    repeat (20) @(posedge rgmii_rxc);
    rx_domain_rst = 1'b0;
    check(!pkt_ready && !pkt_sent, "TX interface active while the port is down for the RX reset");
    wait_port_up(1'b1);
    wait_drained(200);
    check(aborts_seen == aborts_expected, "reply frame cut by the RX reset");

    $display("%0t RX reset with a reply ready while the port is down", $time);
    begin
      int waited = 0;
      reply_gate_closed = 1'b1;
      send_request(1, 16'd131, 0, 0);
      while (request_expected.size() != 0 && waited < 20000) begin
        @(negedge tx_clk);
        waited++;
      end
      check(request_expected.size() == 0, "request not delivered before the RX reset");
      rx_domain_rst = 1'b1;
      wait_port_up(1'b0);
      reply_gate_closed = 1'b0;
      waited = 0;
      while (!dut.reply_pending && waited < 40) begin
        @(negedge tx_clk);
        waited++;
      end
      check(dut.reply_pending && !port_up, "reply not ready while the port is down for the RX reset");
      repeat (4) @(posedge rgmii_rxc);
      rx_domain_rst = 1'b0;
    end
    wait_port_up(1'b1);
    wait_drained(200);
    send_request(2, 16'd132, 0, 0);
    wait_drained(200);

    // CORE RESET ALONE
    // The core takes part of a request and is then reset. Data keeps flowing.
    $display("%0t core reset in mid-request", $time);
    for (int i = 0; i < 6; i++) queue_packet($urandom_range(100, SLOT_WORDS));
    core_hold = 1'b1;
    send_request(40, 16'd120, 2, 0);
    wait_tx(4000);
    core_hold = 1'b0;
    wait_tx(20);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    check(!rsp_ready && !req_valid, "register interface active in core reset");
    core_rst = 1'b0;
    rsp_valid = 1'b1;
    rsp_last  = 1'b1;
    check(!rsp_ready && !req_valid, "register interface in the first cycle after core reset");
    @(negedge core_clk);
    rsp_valid = 1'b0;
    rsp_last  = 1'b0;
    wait_tx(100);
    send_request(5, 16'd121, 0, 0);
    send_arp(OWN_IP, 1'b1);
    wait_drained(1000);

    // NETWORK SETTINGS CHANGED IN MID-TRAFFIC
    // Short packets keep frames starting all the time, so frames start close
    // to every change. Changes are at least 4 us apart, the shortest
    // heartbeat period. After each one the port must answer ARP on the new
    // address only, and now and then a register request as well.
    $display("%0t network settings changed in mid-traffic", $time);
    for (int change = 0; change < 100; change++) begin
      for (int i = 0; i < 10; i++) queue_packet($urandom_range(1, 24));
      wait_tx($urandom_range(50, 400));
      old_set = network_now();
      if (change % 3 == 2)
        change_network({16'h0200, 32'($urandom)}, $urandom, 16'($urandom), $urandom, 4'($urandom));
      else
        change_network(old_set.dest_mac, $urandom, old_set.dest_port, $urandom, net_board);
      new_set = network_now();

      wait_tx(30);
      wait_arp_answered();
      send_arp(old_set.own_ip, 1'b0, OTHER_MAC, OTHER_IP);
      send_arp(new_set.own_ip, 1'b1);
      if (change % 5 == 4) begin
        wait_request_closed();
        send_request(1, 16'(200 + change), 2, 0, old_set.own_mac, old_set.own_ip);
        send_request(2, 16'(300 + change), 0, 0, new_set.own_mac, new_set.own_ip);
      end
      wait_tx($urandom_range(500, 1200));
    end
    wait_drained(1000);
    check(network_frames[0] != 0 && network_frames[1] != 0,
          $sformatf("%0d frames with the old set and %0d with the new set within 0.2 us of a change",
                    network_frames[0], network_frames[1]));

    // CHANGE DURING A TX RESET
    // The TX and RX sides are reset together, as by the TX PLL, and leave
    // reset with the values in force.
    $display("%0t network settings changed during a TX reset", $time);
    @(negedge tx_clk) begin
      tx_rst        = 1'b1;
      rx_domain_rst = 1'b1;
    end
    wait_tx(10);
    old_set = network_now();
    change_network(old_set.dest_mac ^ 48'h1, $urandom, old_set.dest_port + 1'b1, $urandom, net_board + 1'b1);
    new_set = network_now();
    wait_tx(10);
    @(negedge tx_clk) begin
      tx_rst        = 1'b0;
      rx_domain_rst = 1'b0;
    end
    wait_port_up(1'b1);
    for (int i = 0; i < 4; i++) queue_packet($urandom_range(1, 24));
    send_arp(old_set.own_ip, 1'b0, OTHER_MAC, OTHER_IP);
    send_arp(new_set.own_ip, 1'b1);
    send_request(2, 16'd400, 0, 0, new_set.own_mac, new_set.own_ip);
    wait_drained(500);

    // RX CLOCK STOPPED ACROSS TWO CHANGES
    // The receiver sees neither change while its clock is stopped, and must
    // take the newest values within 15 us of the clock's return.
    $display("%0t network settings changed twice while the RX clock is stopped", $time);
    phy.clock_stopped = 1'b1;
    wait_port_up(1'b0);
    old_set = network_now();
    change_network(old_set.dest_mac, $urandom, old_set.dest_port, $urandom, net_board);
    wait_tx(600);
    change_network(old_set.dest_mac, $urandom, old_set.dest_port, $urandom, net_board);
    new_set = network_now();
    wait_tx(600);
    phy.clock_stopped = 1'b0;
    wait_port_up(1'b1);
    wait_tx(15000 / 8);
    send_arp(old_set.own_ip, 1'b0, OTHER_MAC, OTHER_IP);
    send_arp(new_set.own_ip, 1'b1);
    send_request(1, 16'd401, 2, 0, old_set.own_mac, old_set.own_ip);
    send_request(2, 16'd402, 0, 0, new_set.own_mac, new_set.own_ip);
    wait_drained(500);
    $display("%0d network changes, %0d old and %0d new frames within 0.2 us of a change",
             network_history.size() - 1, network_frames[0], network_frames[1]);

    // RECEIVE DELAY
    // The testbench PHY places RXC 4.25 ns after the data at the pins, so settings from 11 to
    // 127 take every nibble whole and settings below 10 take the nibble of the other edge.
    $display("%0t receive delay moved", $time);
    check(rx_delay_setting == 7'd90 && !rx_delay_moving, $sformatf("delay setting %0d at the start", rx_delay_setting));
    check(rx_clock_running && link_up_seen, "RX clock and link status flags");
    foreach (delay_targets[i]) begin
      realtime started_at;
      int      steps;
      steps = rx_delay_setting > delay_targets[i] ? rx_delay_setting - delay_targets[i] : delay_targets[i] - rx_delay_setting;
      @(negedge core_clk) rx_delay = delay_targets[i];
      started_at = $realtime;
      delay_steps_seen = 0;
      wait (!rx_delay_moving && rx_delay_setting == delay_targets[i]);
      check($realtime - started_at <= (steps + 2) * 8 * 12.5, $sformatf("delay to %0d took %0t", delay_targets[i], $realtime - started_at));
      check(delay_steps_seen == steps, $sformatf("%0d setting changes for %0d steps", delay_steps_seen, steps));
      check(dut.delay_control.setting == delay_targets[i], "setting at the cells");
      if (delay_targets[i] >= 11) begin
        send_request(3, 16'(600 + i), 0, 0, new_set.own_mac, new_set.own_ip);
        wait_drained(200);
      end else begin
        send_arp(OWN_IP + 1, 1'b0);
        frames_good_sent--;
        frames_bad_sent++;
        wait_drained(200);
      end
    end

    // COUNTERS
    wait_tx(500);
    check(frame_pulses == frames_good_sent, $sformatf("%0d frame counts, %0d good frames sent", frame_pulses, frames_good_sent));
    check(fcs_pulses == frames_bad_sent, $sformatf("%0d FCS error counts, %0d bad frames sent", fcs_pulses, frames_bad_sent));
    check(drop_pulses == drops_expected, $sformatf("%0d drop counts, %0d expected", drop_pulses, drops_expected));

    $display("%0d data packets, %0d register replies and %0d ARP replies checked, %0d frames aborted",
             data_checked, replies_checked, arps_checked, aborts_seen);
    $display("eth: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eth port testbench failed");
    $finish;
  end

  // Every change of the setting at the cells is one step.
  int         delay_steps_seen = 0;
  logic [6:0] delay_last = 7'd90;
  int         delay_targets[5] = '{40, 127, 2, 11, 90};

  always @(posedge core_clk) begin
    if (!core_rst && rx_delay_setting != delay_last) begin
      delay_steps_seen++;
      check(rx_delay_setting == delay_last + 7'd1 || rx_delay_setting == delay_last - 7'd1,
            $sformatf("setting jumped from %0d to %0d", delay_last, rx_delay_setting));
    end
    delay_last <= rx_delay_setting;
  end

  initial begin : watchdog
    #20ms;
    $display("eth: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "eth port testbench timed out");
  end
endmodule
