// Shared state and helpers of the top-level testbench.
package tb_top_pkg;

  localparam realtime REF_PERIOD_NS = 25.0;
  localparam realtime SAMPLE_PERIOD_NS = 250.0;
  localparam realtime ASIC_LATENCY_NS = 150.0;

  int command_errors;
  int sync_count [8];
  int hb_period = 64;

  // timing schedule of the case, in reference time
  realtime boundary_time [$];
  longint  boundary_count [$];

  // Each lane has its own skew, whole bits plus a fraction of a bit.
  function automatic realtime lane_skew_ns(input int asic, input int lane);
    int mix;
    mix = (asic * 37 + lane * 11 + 5) % 29;
    return (mix % 3) * 2.5 + (mix * 0.173) - $floor(mix * 0.173 / 2.5) * 2.5;
  endfunction

  // Sample number expected at a time from the timing schedule.
  function automatic longint nominal_sample(input realtime at);
    int last;
    last = -1;
    foreach (boundary_time[i]) if (boundary_time[i] <= at) last = i;
    if (boundary_time.size() == 0) return -1000;
    if (last < 0) return longint'($floor((at - boundary_time[0]) / SAMPLE_PERIOD_NS + 0.5));
    return longint'(hb_period) * (boundary_count[last] - boundary_count[0]) +
           longint'($floor((at - boundary_time[last]) / SAMPLE_PERIOD_NS + 0.5));
  endfunction

  // Full sample number of a 7-bit tag seen at a time.
  function automatic longint unwrap_sample(input logic [6:0] tag, input realtime at);
    longint nominal;
    int     offset;
    nominal = nominal_sample(at);
    offset = (int'(tag) - int'(nominal % 128) + 256) % 128;
    if (offset >= 64) offset -= 128;
    return nominal + offset;
  endfunction

  // SCOREBOARD
  string  expected_payload [string];
  int     expected_seen [string];
  bit     free_count [longint];
  int     packets_matched;
  int     packets_failed;
  int     frames_bad;
  int     frames_other;
  int     packets_per_port [3];
  int     data_udp_port = 'h5450;
  longint last_count = 64'hFFFF_FFFF;
  int     packets_beyond;
  int     requests_sent;
  int     frames_cut;
  int     replies_seen;

  // Stored test packets expected, as the frame ahead of its FCS, with their
  // ports. One flat queue, because Verilator mixes up an array of queues.
  string  stored_expected [$];
  int     stored_port [$];
  int     stored_matched;
  int     stored_unexpected;

  function automatic string packet_key(input longint count, input int index);
    return $sformatf("%08x_%0d", count, index);
  endfunction

  function automatic void load_expected(input string path);
    int     file;
    string  line, count_text, payload;
    longint count;
    int     index;

    file = $fopen({path, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "scoreboard: cannot open %s/expected.txt", path);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%h %d %s", count, index, payload) != 3) $fatal(1, "expected.txt: bad line %s", line);
      expected_payload[packet_key(count, index)] = payload.tolower();
      expected_seen[packet_key(count, index)] = 0;
    end
    $fclose(file);
    if (expected_payload.num() == 0) $fatal(1, "scoreboard: no expected packets in %s", path);

    file = $fopen({path, "/tb_config.txt"}, "r");
    if (file == 0 || $fscanf(file, "last_count %h", last_count) != 1) $fatal(1, "scoreboard: bad %s/tb_config.txt", path);
    $fclose(file);

    file = $fopen({path, "/stored.txt"}, "r");
    if (file == 0) $fatal(1, "scoreboard: cannot open %s/stored.txt", path);
    while ($fgets(line, file)) begin
      int port;
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %s", port, payload) != 2 || port < 0 || port > 2)
        $fatal(1, "stored.txt: bad line %s", line);
      stored_expected.push_back(payload.tolower());
      stored_port.push_back(port);
    end
    $fclose(file);

    file = $fopen({path, "/tb_free.txt"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h", count) == 1) free_count[count] = 1'b1;
      $fclose(file);
    end
  endfunction

  function automatic logic [31:0] crc32(input byte data [$], input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) begin
      crc ^= 32'(data[i] & 8'hFF);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int field16(input byte data [$], input int at);
    return (int'(data[at]) & 'hFF) << 8 | (int'(data[at + 1]) & 'hFF);
  endfunction

  function automatic void check_frame(input int port, input byte frame [$]);
    int          start, length, ip, udp, sum;
    logic [31:0] fcs;
    byte         payload [$];
    string       body, next_stored;

    // preamble and FCS
    start = 8;
    for (int i = 0; i < 7; i++) if (frame.size() < 8 || frame[i] != 8'h55) start = -1;
    if (start < 0 || frame[7] != 8'hD5 || frame.size() < 8 + 64) begin
      frames_bad++;
      $display("[%0t] port %0d: bad preamble or short frame (%0d bytes)", $realtime, port, frame.size());
      return;
    end
    length = frame.size() - start;
    fcs = crc32(frame, start, frame.size() - 5);
    if (fcs != {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]}) begin
      frames_bad++;
      $display("[%0t] port %0d: FCS error", $realtime, port);
      return;
    end

    // Stored test packet, in the order of the sends
    body = "";
    for (int i = start; i < frame.size() - 4; i++) body = {body, $sformatf("%02x", frame[i])};
    next_stored = "nothing";
    foreach (stored_port[i])
      if (stored_port[i] == port) begin
        next_stored = stored_expected[i];
        if (body == stored_expected[i]) begin
          stored_expected.delete(i);
          stored_port.delete(i);
          stored_matched++;
          return;
        end
        break;
      end

    // IPv4 and UDP. The testbench sends no ARP request, so any other frame
    // comes from the stored packet path.
    if (field16(frame, start + 12) != 'h0800) begin
      stored_unexpected++;
      $display("[%0t] port %0d: unexpected frame\n  got      %s\n  expected %s", $realtime, port, body, next_stored);
      return;
    end
    ip = start + 14;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += field16(frame, ip + i);
    while (sum > 'hFFFF) sum = (sum & 'hFFFF) + (sum >> 16);
    if (frame[ip] != 8'h45 || sum != 'hFFFF || frame[ip + 9] != 8'd17) begin
      frames_bad++;
      $display("[%0t] port %0d: bad IPv4 header", $realtime, port);
      return;
    end
    udp = ip + 20;
    if (field16(frame, udp) == 'h5451) begin
      replies_seen++;
      return;
    end
    if (field16(frame, udp + 2) != data_udp_port) begin
      frames_other++;
      return;
    end
    length = field16(frame, udp + 4) - 8;
    if (field16(frame, ip + 2) != length + 28 || udp + 8 + length > frame.size() - 4) begin
      frames_bad++;
      $display("[%0t] port %0d: inconsistent IPv4/UDP lengths", $realtime, port);
      return;
    end
    for (int i = 0; i < length; i++) payload.push_back(frame[udp + 8 + i]);
    packets_per_port[port]++;
    check_packet(port, payload);
  endfunction

  function automatic void check_packet(input int port, input byte payload [$]);
    longint count;
    int     index;
    string  key, text;

    if (payload.size() < 16) begin
      packets_failed++;
      $display("[%0t] port %0d: payload of %0d bytes", $realtime, port, payload.size());
      return;
    end
    count = longint'({payload[4], payload[5], payload[6], payload[7]}) & 64'hFFFF_FFFF;
    index = field16(payload, 8);
    key = packet_key(count, index);
    text = "";
    foreach (payload[i]) text = {text, $sformatf("%02x", payload[i])};
    if (!expected_payload.exists(key)) begin
      if (free_count.exists(count)) return;
      if (count > last_count && count <= last_count + 8) begin
        packets_beyond++;
        return;
      end
      packets_failed++;
      $display("[%0t] port %0d: unexpected packet count %08x index %0d: %s", $realtime, port, count, index, text);
    end else if (expected_payload[key] != text) begin
      packets_failed++;
      $display("[%0t] port %0d: packet count %08x index %0d differs\n  got      %s\n  expected %s",
               $realtime, port, count, index, text, expected_payload[key]);
    end else begin
      if (expected_seen[key] == 0) packets_matched++;
      expected_seen[key]++;
    end
  endfunction

  function automatic int final_report(input string name);
    int missing, stored_missing;
    missing = 0;
    stored_missing = stored_expected.size();
    foreach (stored_expected[i]) $display("missing stored packet on port %0d: %s", stored_port[i], stored_expected[i]);
    foreach (expected_seen[key]) if (expected_seen[key] == 0) begin
      missing++;
      if (missing <= 10) $display("missing packet %s", key);
    end
    $display("case %s: %0d packets matched, %0d wrong or unexpected, %0d missing, %0d bad frames, ports %0d/%0d/%0d, %0d command parity errors, %0d of %0d register replies, %0d frames cut by a link loss, %0d stored packets matched, %0d unexpected, %0d missing",
             name, packets_matched, packets_failed, missing, frames_bad,
             packets_per_port[0], packets_per_port[1], packets_per_port[2], command_errors,
             replies_seen, requests_sent, frames_cut, stored_matched, stored_unexpected, stored_missing);
    return packets_failed + missing + frames_bad + command_errors + (requests_sent - replies_seen) +
           stored_unexpected + stored_missing;
  endfunction

endpackage
