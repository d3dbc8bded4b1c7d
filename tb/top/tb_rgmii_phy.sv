// RGMII PHY model with internal clock delays, a frame checker and in-band link status.
module tb_rgmii_phy #(
  parameter int  PORT = 0,
  parameter real PPM = 0.0
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);
  import tb_top_pkg::*;

  // LINK EVENTS
  logic    link_up;
  realtime link_at [$];                     // planned link changes of this port, in order
  logic    link_state [$];

  initial begin
    string   path, kind, line;
    int      file, port;
    realtime at;

    link_up = 1'b1;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_rgmii_phy: +case=DIR missing");
    file = $fopen({path, "/phy.txt"}, "r");
    if (file == 0) $fatal(1, "tb_rgmii_phy: cannot open %s/phy.txt", path);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %f", kind, port, at) != 3 || (kind != "down" && kind != "up"))
        $fatal(1, "phy.txt: bad line %s", line);
      if (port == PORT) begin
        schedule_link(kind == "up", at);
        link_at.push_back(at);
        link_state.push_back(kind == "up");
      end
    end
    $fclose(file);
  end

  // 1 when the link is down over the whole interval, 0 when it is up over it, -1 when it changes
  function automatic int link_down_over(input realtime first_ns, input realtime last_ns);
    logic level;
    level = 1'b1;
    foreach (link_at[i]) begin
      if (link_at[i] > first_ns && link_at[i] < last_ns && link_state[i] != level) return -1;
      if (link_at[i] <= first_ns) level = link_state[i];
    end
    return level ? 0 : 1;
  endfunction

  task automatic schedule_link(input logic state, input realtime at);
    fork
      begin
        #(at - $realtime);
        link_up = state;
        note_link(PORT, state);
      end
    join_none
  endtask

  // RECEIVE SIDE OF THE BOARD
  // Data change on the PHY's own clock and RXC leaves 2 ns later (RGMII-ID).
  logic rx_clock;

  initial begin
    rx_clock = 1'b0;
    rxd = 4'b0;
    rx_ctl = 1'b0;
    #(1.7 * (PORT + 1));
    forever #(4.0 / (1.0 + PPM * 1.0e-6)) rx_clock = ~rx_clock;
  end

  // register requests of the case, each sent on the port whose turn it is
  byte     send_queue [$];
  int      idle_bytes;
  logic [7:0] current;
  logic       sending;

  initial begin
    idle_bytes = 0;
    sending = 1'b0;
  end

  always @(posedge rx_clock) begin
    if (idle_bytes > 0) idle_bytes--;
    sending = 1'b0;
    if (send_queue.size() > 0 && idle_bytes == 0) begin
      current = send_queue.pop_front();
      sending = 1'b1;
      if (send_queue.size() == 0) idle_bytes = 12;
    end
    rx_ctl <= sending;
    rxd <= sending ? current[3:0] : {1'b1, 2'b10, link_up};
  end

  always @(negedge rx_clock) begin
    rx_ctl <= sending;
    rxd <= sending ? current[7:4] : {1'b1, 2'b10, link_up};
  end

  initial begin
    string   path, kind, line;
    int      file, tolerance, place;
    longint  at, address, data;
    realtime group_time;
    int      request_number;
    int      ports [$];
    longint  entry_at [$];
    longint  entry_address [$];
    longint  entry_data [$];
    bit      entry_read [$];
    int      entry_tolerance [$];
    longint  group_address [$];
    longint  group_data [$];
    bit      group_read [$];
    int      group_tolerance [$];

    // Writes of the model, then the testbench's reads placed among them by time
    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_rgmii_phy: +case=DIR missing");
    file = $fopen({path, "/registers.txt"}, "r");
    if (file == 0) $fatal(1, "tb_rgmii_phy: cannot open %s/registers.txt", path);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %h %h", kind, at, address, data) != 4 || kind != "write")
        $fatal(1, "registers.txt: bad line %s", line);
      entry_at.push_back(at);
      entry_address.push_back(address);
      entry_data.push_back(data);
      entry_read.push_back(1'b0);
      entry_tolerance.push_back(0);
    end
    $fclose(file);
    file = $fopen({path, "/tb_reads.txt"}, "r");
    if (file == 0) $fatal(1, "tb_rgmii_phy: cannot open %s/tb_reads.txt", path);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %h %d %d", kind, at, address, data, tolerance) != 5 || kind != "read")
        $fatal(1, "tb_reads.txt: bad line %s", line);
      place = entry_at.size();
      while (place > 0 && entry_at[place - 1] > at) place--;
      entry_at.insert(place, at);
      entry_address.insert(place, address);
      entry_data.insert(place, data);
      entry_read.insert(place, 1'b1);
      entry_tolerance.insert(place, tolerance);
    end
    $fclose(file);

    // Commands within 2 us of the first of a group go in one request, and the
    // requests take the ports in turn, because each port holds one open request.
    // A port whose receiver the case resets is left out, because the request
    // that starts in the first cycle after that reset would otherwise meet an
    // open request and be dropped, as the specification requires.
    wait (tb_reset_pkg::plan_loaded);
    for (int port = 0; port < 3; port++)
      if (tb_reset_pkg::rx_request_ns[port] < 0) ports.push_back(port);
    if (ports.size() == 0) ports = '{0, 1, 2};
    request_number = 0;
    group_time = -1;
    foreach (entry_at[i]) begin
      if (group_address.size() > 0 && entry_at[i] - group_time >= 2000) begin
        if (ports[request_number % ports.size()] == PORT)
          send_request(group_time, request_number + 1, group_address, group_data, group_read, group_tolerance);
        request_number++;
        group_address.delete();
        group_data.delete();
        group_read.delete();
        group_tolerance.delete();
      end
      if (group_address.size() == 0) group_time = entry_at[i];
      group_address.push_back(entry_address[i]);
      group_data.push_back(entry_data[i]);
      group_read.push_back(entry_read[i]);
      group_tolerance.push_back(entry_tolerance[i]);
    end
    if (group_address.size() > 0 && ports[request_number % ports.size()] == PORT)
      send_request(group_time, request_number + 1, group_address, group_data, group_read, group_tolerance);
  end

  // STATUS REQUESTS
  // Each line of tb_status.txt is one command of a request sent on a given port at a given
  // time. The request must find the PHY idle, because a frame queued behind another would be
  // sent without a gap and merged with it.
  initial begin
    string   path, kind, line;
    int      file, port, sequence_number, current, opcode;
    longint  at;
    logic [31:0] address, data;
    longint  addresses [$];
    longint  values [$];
    int      opcodes [$];
    longint  group_at;

    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_rgmii_phy: +case=DIR missing");
    file = $fopen({path, "/tb_status.txt"}, "r");
    if (file == 0) $fatal(1, "tb_rgmii_phy: cannot open %s/tb_status.txt", path);
    current = -1;
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %d %d %d %h %h", kind, sequence_number, port, at, opcode, address, data) != 7
          || kind != "command" || sequence_number < STATUS_FIRST)
        $fatal(1, "tb_status.txt: bad line %s", line);
      if (sequence_number != current && addresses.size() > 0) begin
        send_status(group_at, current, addresses, values, opcodes);
        addresses.delete();
        values.delete();
        opcodes.delete();
      end
      if (port != PORT) continue;
      current = sequence_number;
      group_at = at;
      addresses.push_back(address);
      values.push_back(data);
      opcodes.push_back(opcode);
    end
    if (addresses.size() > 0) send_status(group_at, current, addresses, values, opcodes);
    $fclose(file);
  end

  task automatic send_status(input longint at, input int request_number, input longint addresses [$],
                             input longint values [$], input int opcodes [$]);
    byte payload [$];
    byte frame [$];

    push_word(payload, 32'(request_number));
    foreach (addresses[i]) begin
      push_word(payload, {8'(opcodes[i]), 8'd0, 16'(addresses[i])});
      push_word(payload, 32'(values[i]));
    end
    request_port[request_number] = PORT;
    frame = udp_request(request_number, payload);
    fork
      begin
        #(at - $realtime);
        if (send_queue.size() > 0 || idle_bytes > 0) $fatal(1, "port %0d: status request %0d meets a frame on the wire", PORT, request_number);
        foreach (frame[i]) send_queue.push_back(frame[i]);
        request_end_ns[request_number] = $realtime + frame.size() * 8.0;
        requests_sent++;
      end
    join_none
  endtask

  function automatic void push_word(ref byte queue [$], input logic [31:0] word);
    for (int i = 3; i >= 0; i--) queue.push_back(word[8 * i +: 8]);
  endfunction

  task automatic send_request(input realtime at, input int request_number, input longint addresses [$],
                              input longint values [$], input bit reads [$], input int tolerances [$]);
    byte payload [$];
    byte frame [$];

    push_word(payload, 32'(request_number));
    foreach (addresses[i]) begin
      push_word(payload, {reads[i] ? 8'd1 : 8'd2, 8'd0, 16'(addresses[i])});
      push_word(payload, reads[i] ? 32'd0 : 32'(values[i]));
      if (reads[i]) begin
        read_expected[$sformatf("%0d_%0d", request_number, i)] = 32'(values[i]);
        read_tolerance[$sformatf("%0d_%0d", request_number, i)] = tolerances[i];
      end
    end
    request_port[request_number] = PORT;
    frame = udp_request(request_number, payload);

    fork
      begin
        #(at - $realtime);
        foreach (frame[i]) send_queue.push_back(frame[i]);
        requests_sent++;
        // A reply that is ready while its port is lost is dropped and counted (interface
        // specification, Domain resets). The reply is ready within two frames of the request.
        case (link_down_over($realtime, $realtime + 3.0 * hb_period * 250.0 + 20000.0))
          1:  requests_dropped++;
          -1: $fatal(1, "port %0d: request %0d meets a link change before its reply", PORT, request_number);
          default: ;
        endcase
        if (request_number == 1 && $test$plusargs("second_request")) send_second_request();
      end
    join_none
  endtask

  // Ethernet, IPv4 and UDP to the board's address on this port
  function automatic byte_queue_t udp_request(input int request_number, input byte payload [$]);
    byte frame [$];
    int  sum;
    byte port_byte;

    port_byte = 8'(PORT);
    frame = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, port_byte, 8'h02, 8'h00, 8'h00, 8'h00, 8'h99, 8'h01, 8'h08, 8'h00};
    frame = {frame, 8'h45, 8'h00, 8'((payload.size() + 28) >> 8), 8'(payload.size() + 28), 8'h00, 8'(request_number),
             8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00, 8'd10, 8'd0, 8'd0, 8'd1, 8'd10, 8'd0, 8'd0, 8'd16};
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += field16(frame, i);
    while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
    frame[24] = 8'(~sum >> 8);
    frame[25] = 8'(~sum);
    frame = {frame, 8'h54, 8'h51, 8'h54, 8'h51, 8'((payload.size() + 8) >> 8), 8'(payload.size() + 8), 8'h00, 8'h00};
    frame = {frame, payload};
    while (frame.size() < 60) frame.push_back(8'h00);
    begin
      logic [31:0] fcs;
      fcs = crc32(frame, 0, frame.size() - 1);
      frame = {frame, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    end
    return {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5, frame};
  endfunction

  // SECOND REQUEST ON AN OPEN PORT
  // With +second_request the port of the case's first request sends another 1 us after that
  // request's frame has left the PHY, while the first waits for its reply. The second must be
  // dropped without a reply and counted as a dropped request of the port. A later start
  // (+second_request_delay_us=N) meets a closed request and must fail the checks.
  task automatic send_second_request();
    longint addresses [$] = '{0};
    longint values [$] = '{0};
    bit     reads [$] = '{1'b0};
    int     tolerances [$] = '{0};
    int     delay_us = 1;

    void'($value$plusargs("second_request_delay_us=%d", delay_us));

    tb_reset_pkg::second_request_port = PORT;
    fork
      begin
        wait (send_queue.size() == 0);
        #(delay_us * 1000.0);
        tb_reset_pkg::second_request_open = !replied.exists(1);
        send_request($realtime, 200 + PORT, addresses, values, reads, tolerances);
        requests_dropped++;
      end
    join_none
  endtask

  // RECEIVER RESET
  // A long request (3 us on the wire) is centred on the model's time of the receiver reset,
  // so the reset meets it and it must go unanswered. The PHY breaks the frame off there and
  // starts a short request on the first RX clock after the reset ends. The commands write
  // the read-only ID, which changes nothing.
  initial begin
    longint addresses [$];
    longint values [$];
    bit     reads [$];
    int     tolerances [$];

    wait (tb_reset_pkg::plan_loaded);
    if (tb_reset_pkg::rx_request_ns[PORT] >= 0) begin
      for (int i = 0; i < 40; i++) begin
        addresses.push_back(0);
        values.push_back(i);
        reads.push_back(1'b0);
        tolerances.push_back(0);
      end
      send_request(tb_reset_pkg::rx_executed_ns[PORT] - 1500.0, 100 + PORT, addresses, values, reads, tolerances);
      #(tb_reset_pkg::rx_request_ns[PORT] - $realtime);
      wait (tb_reset_pkg::port_rx_reset[PORT] === 1'b1);
      if (sending || send_queue.size() > 0) begin
        send_queue.delete();
        idle_bytes = 0;
        tb_reset_pkg::rx_cut[PORT]++;
        requests_dropped++;
      end
      wait (tb_reset_pkg::port_rx_reset[PORT] === 1'b0);
      addresses = '{0};
      values = '{0};
      reads = '{1'b0};
      tolerances = '{0};
      send_request($realtime, 103 + PORT, addresses, values, reads, tolerances);
    end
  end

  // RXC lags the data by the PHY's 2 ns and by 2.25 ns that stand for the clock
  // insertion inside the device, which the simulation does not give. The
  // delay is split so that each part stays below half a period.
  logic rxc_pin;

  assign #2.0 rxc_pin = rx_clock;
  assign #2.25 rxc = rxc_pin;

  // TRANSMIT SIDE OF THE BOARD
  logic [3:0] low_nibble;
  logic       enable;
  logic       in_frame;
  byte        frame [$];
  int         idle_bytes_seen;                 // byte times with TX_EN low since the last frame
  int         frames_ended;
  bit         bad_wire;

  initial begin
    in_frame = 1'b0;
    idle_bytes_seen = 0;
    frames_ended = 0;
    bad_wire = $test$plusargs("bad_wire") && PORT == 0;
  end

  // A frame on the wire when the link drops ends with an error byte, so it is
  // counted as cut and not checked.
  logic link_lost;

  initial link_lost = 1'b0;

  always @(negedge link_up) if (in_frame) link_lost = 1'b1;

  // A TX reset of the board cuts the frame on the wire in the same way.
  always @(posedge tb_reset_pkg::port_tx_reset[PORT]) if (in_frame) link_lost = 1'b1;

  // With +bad_wire, port 0 sees one stray byte four byte times after its second frame, which
  // must fail both the gap and the preamble check.
  logic stray_byte;

  always @(posedge txc) begin
    #2.0;
    stray_byte = bad_wire && frames_ended == 2 && idle_bytes_seen == 4 && !in_frame;
    low_nibble = stray_byte ? 4'h0 : txd;
    enable = tx_ctl || stray_byte;
    if (enable && !in_frame) begin
      if (frames_ended > 0 && idle_bytes_seen < MIN_GAP_BYTES) begin
        frames_bad++;
        $display("[%0t] port %0d: gap of %0d byte times before a frame, %0d required", $realtime, PORT,
                 idle_bytes_seen, MIN_GAP_BYTES);
      end
      if (idle_bytes_seen < gap_least[PORT] && frames_ended > 0) gap_least[PORT] = idle_bytes_seen;
    end
    if (!enable) begin
      idle_bytes_seen++;
    end else if (!in_frame) begin
      idle_bytes_seen = 0;
    end
    if (!enable && in_frame) begin
      in_frame = 1'b0;
      frames_ended++;
      wire_bytes[PORT] += frame.size() + MIN_GAP_BYTES;
      if (link_lost || !link_up) frames_cut++;
      else check_frame(PORT, frame);
      link_lost = 1'b0;
      frame.delete();
    end
  end

  always @(negedge txc) begin
    #2.0;
    if (enable) begin
      in_frame = 1'b1;
      frame.push_back({stray_byte ? 4'h0 : txd, low_nibble});
    end
  end
endmodule
