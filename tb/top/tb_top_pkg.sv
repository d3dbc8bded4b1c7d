// Shared state and helpers of the top-level testbench.
package tb_top_pkg;

  localparam realtime REF_PERIOD_NS = 25.0;
  localparam realtime SAMPLE_PERIOD_NS = 250.0;
  localparam realtime ASIC_LATENCY_NS = 150.0;          // sample start to first bit, unless the case sets it

  typedef byte byte_queue_t [$];

  int command_errors;
  int sync_count [8];
  int hb_period = 64;
  int reset_period = 64;                  // HB_PERIOD of the board's first frame

  // ASIC CLOCKS
  // A phase may be stretched or held low, never shorter than one core cycle (12.5 ns). The limit
  // leaves room for the oscillator's 50 ppm and nothing else, because the PLL models have no jitter.
  localparam realtime ASIC_PHASE_MIN_NS = 12.4;

  int      asic_clock_errors;
  longint  asic_phases [2];
  realtime asic_shortest [2] = '{1.0e9, 1.0e9};

  function automatic void check_asic_phase(input int group, input bit high, input realtime length);
    asic_phases[group]++;
    if (length < asic_shortest[group]) asic_shortest[group] = length;
    if (length >= ASIC_PHASE_MIN_NS) return;
    asic_clock_errors++;
    if (asic_clock_errors <= 10)
      $display("[%0t] asic_clk_out[%0d]: %s phase of %.3f ns, shorter than one core cycle", $realtime, group,
               high ? "high" : "low", length);
  endfunction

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
  // The board loads the case's HB_PERIOD only after its first frame, so a
  // shorter period has the second message cut that frame, and the numbering
  // runs ahead of the schedule by the difference from then on.
  function automatic longint nominal_sample(input realtime at);
    int     last;
    longint lead;
    last = -1;
    foreach (boundary_time[i]) if (boundary_time[i] <= at) last = i;
    if (boundary_time.size() == 0) return -1000;
    if (last <= 0) return longint'($floor((at - boundary_time[0]) / SAMPLE_PERIOD_NS + 0.5));
    lead = reset_period > hb_period ? longint'(reset_period - hb_period) : 0;
    return longint'(hb_period) * (boundary_count[last] - boundary_count[0]) + lead +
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
  bit     may_overflow [longint];          // whole frame or the empty overflow frame
  bit     overflowed [longint];
  bit     empty_overflow [longint];        // counts sent as one empty packet with the overflow flag
  bit      port_link [3] = '{1'b1, 1'b1, 1'b1};
  realtime outage_start [$], outage_end [$];   // every port's link down

  function automatic void note_link(input int port, input bit up);
    bit all_down_before;
    all_down_before = !port_link[0] && !port_link[1] && !port_link[2];
    port_link[port] = up;
    if (!all_down_before && !port_link[0] && !port_link[1] && !port_link[2]) begin
      outage_start.push_back($realtime);
      outage_end.push_back(-1.0);
    end else if (all_down_before && up) begin
      outage_end[outage_end.size() - 1] = $realtime;
    end
  endfunction

  // an outage of every port overlaps the time from a frame's last sample to its deadline
  function automatic bit outage_within(input realtime first_ns, input realtime last_ns);
    foreach (outage_start[i])
      if (outage_start[i] < last_ns && (outage_end[i] < 0 || outage_end[i] > first_ns)) return 1'b1;
    return 1'b0;
  endfunction
  int     frames_overflowed;
  int     packets_matched;
  int     packets_failed;
  int     frames_bad;
  int     frames_other;
  int     packets_per_port [3];
  int     data_udp_port = 'h5450;
  longint last_count = 64'hFFFF_FFFF;
  int     beyond_counts = -1;              // counts after last_count let through unchecked
  int     packets_beyond;
  int     requests_sent;
  int     requests_dropped;                // by a reset, so they get no reply
  int     frames_cut;
  int     replies_seen;

  // REGISTER REPLIES
  // Each reply must leave on the port of its request. Expected read data are keyed by the
  // sequence number and the command index, with the difference allowed.
  int          request_port [int];
  bit          replied [int];              // replies seen, by sequence number
  logic [31:0] read_expected [string];
  int          read_tolerance [string];
  int          reply_errors;
  int          reads_checked;

  // STATUS REQUESTS
  // Requests numbered from STATUS_FIRST come from tb_status.txt. Their replies are written to
  // the file of +status_replies=FILE with the times the checks need, and judged after the run.
  localparam int STATUS_FIRST = 1000;
  realtime     request_end_ns [int];       // last byte of the request at the pins
  int          status_file;
  int          status_replies;

  // Stored test packets expected, as the frame ahead of its FCS, with their
  // ports. One flat queue, because Verilator mixes up an array of queues.
  string  stored_expected [$];
  int     stored_port [$];
  int     stored_matched;
  int     stored_unexpected;

  // PORT LOAD AND FRAME LATENCY
  localparam int MIN_GAP_BYTES = 12;
  longint  wire_bytes [3];                 // every frame on the wire, preamble and least gap included
  int      gap_least [3] = '{1 << 30, 1 << 30, 1 << 30};
  longint  data_wire_bytes [3];            // packets of data frames
  longint  late_wire_bytes [3];            // packets of the second half of the data frames
  int      data_frames;
  longint  late_first_count;
  longint  frame_last_sample [longint];    // by heartbeat count
  bit      data_frame [longint];
  bit      frame_end [longint];            // sample numbers that end a frame
  realtime last_sample_at [longint];       // by sample number, last lane bit at the pins
  realtime asic_latency_ns [8] = '{default: ASIC_LATENCY_NS};
  realtime last_packet_at [longint];       // by heartbeat count
  realtime deadline_ns = 500_000.0;
  int      dump_file;                      // every data packet received, with +dump=FILE
  realtime period_ns = 64 * SAMPLE_PERIOD_NS;

  function automatic string packet_key(input longint count, input int index);
    return $sformatf("%08x_%0d", count, index);
  endfunction

  function automatic void load_expected(input string path);
    string  dump_path;
    bit     have_last;
    int     file;
    string  line, count_text, payload;
    longint count;
    int     index;

    if ($value$plusargs("status_replies=%s", dump_path)) begin
      status_file = $fopen(dump_path, "w");
      if (status_file == 0) $fatal(1, "scoreboard: cannot write %s", dump_path);
    end
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump_file = $fopen(dump_path, "w");
      if (dump_file == 0) $fatal(1, "scoreboard: cannot write %s", dump_path);
    end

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
    if (file == 0) $fatal(1, "scoreboard: cannot open %s/tb_config.txt", path);
    have_last = 1'b0;
    while ($fgets(line, file)) begin
      string  key;
      longint value;
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d", key, value) != 2) $fatal(1, "tb_config.txt: bad line %s", line);
      case (key)
        "last_count":    have_last = $sscanf(line, "%s %h", key, last_count) == 2;
        "beyond_counts": beyond_counts = int'(value);
        "deadline_us":   deadline_ns = value * 1000.0;
        "hb_period":     period_ns = value * SAMPLE_PERIOD_NS;
        // asicN_latency_ps, the latency of ASIC N from its sample start to its first bit
        default:
          if (key.len() == 16 && key.substr(0, 3) == "asic" && key.substr(5, 15) == "_latency_ps" &&
              key.getc(4) >= "0" && key.getc(4) <= "7")
            asic_latency_ns[key.getc(4) - "0"] = value / 1000.0;
          else
            $fatal(1, "tb_config.txt: unknown key %s", key);
      endcase
    end
    $fclose(file);
    if (!have_last) $fatal(1, "scoreboard: no last_count in %s/tb_config.txt", path);
    if (beyond_counts < 0) $fatal(1, "scoreboard: no beyond_counts in %s/tb_config.txt", path);

    // count, last sample number and whether it is a data frame, gap frames left out
    file = $fopen({path, "/tb_frames.txt"}, "r");
    if (file == 0) $fatal(1, "scoreboard: cannot open %s/tb_frames.txt", path);
    while ($fgets(line, file)) begin
      longint last;
      int     data;
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%h %d %d", count, last, data) != 3) $fatal(1, "tb_frames.txt: bad line %s", line);
      frame_last_sample[count] = last;
      frame_end[last] = 1'b1;
      data_frame[count] = data != 0;
      if (data != 0) data_frames++;
    end
    $fclose(file);
    if (frame_last_sample.num() == 0) $fatal(1, "scoreboard: no frames in %s/tb_frames.txt", path);
    begin
      int seen;
      seen = 0;
      late_first_count = -1;
      foreach (data_frame[c]) if (data_frame[c]) begin
        if (seen == data_frames / 2) late_first_count = c;
        seen++;
      end
    end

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

    file = $fopen({path, "/tb_may_overflow.txt"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h", count) == 1) may_overflow[count] = 1'b1;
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

  function automatic logic [31:0] field32(input byte data [$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic void check_reply(input int port, input byte frame [$], input int at, input int length);
    int sequence_number;
    if (length < 8 || at + length > frame.size() - 4) begin
      reply_errors++;
      $display("[%0t] port %0d: register reply of %0d bytes", $realtime, port, length);
      return;
    end
    sequence_number = int'(field32(frame, at));
    if (!request_port.exists(sequence_number)) begin
      reply_errors++;
      $display("[%0t] port %0d: reply to unknown request %0d", $realtime, port, sequence_number);
      return;
    end
    replied[sequence_number] = 1'b1;
    if (request_port[sequence_number] != port) begin
      reply_errors++;
      $display("[%0t] port %0d: reply to request %0d, which was sent on port %0d", $realtime, port,
               sequence_number, request_port[sequence_number]);
    end
    if (sequence_number >= STATUS_FIRST) begin
      status_replies++;
      if (status_file == 0) $fatal(1, "scoreboard: status reply without +status_replies");
      for (int i = 0; 8 + 8 * i + 8 <= length; i++)
        $fdisplay(status_file, "reply %0d %0d %0d %0d %08x %0d %08x %08x", sequence_number, port,
                  longint'(request_end_ns[sequence_number]), longint'($realtime), field32(frame, at + 4), i,
                  field32(frame, at + 8 + 8 * i), field32(frame, at + 12 + 8 * i));
      $fflush(status_file);
    end
    for (int i = 0; 8 + 8 * i + 8 <= length; i++) begin
      string       key;
      logic [31:0] got, want;
      key = $sformatf("%0d_%0d", sequence_number, i);
      if (!read_expected.exists(key)) continue;
      got = field32(frame, at + 12 + 8 * i);
      want = read_expected[key];
      reads_checked++;
      if (got > want + 32'(read_tolerance[key]) || got + 32'(read_tolerance[key]) < want) begin
        reply_errors++;
        $display("[%0t] port %0d: request %0d command %0d (address %04x) read %0d, expected %0d within %0d",
                 $realtime, port, sequence_number, i, field16(frame, at + 10 + 8 * i), got, want,
                 read_tolerance[key]);
      end
    end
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
      check_reply(port, frame, udp + 8, field16(frame, udp + 4) - 8);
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
    check_packet(port, payload, frame.size() + MIN_GAP_BYTES);
  endfunction

  function automatic void check_packet(input int port, input byte payload [$], input int wire_length);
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
    if (dump_file != 0) $fdisplay(dump_file, "%08x %0d %0d %0t %s", count, index, port, $realtime, text);
    if (data_frame.exists(count) && data_frame[count]) begin
      data_wire_bytes[port] += wire_length;
      if (late_first_count >= 0 && count >= late_first_count) late_wire_bytes[port] += wire_length;
    end
    if (frame_last_sample.exists(count)) last_packet_at[count] = $realtime;
    // An empty frame with the overflow and last flags that could not leave in time because every
    // port was down is owed, and leaves once a port is up (specification, owed counts).
    if (index == 0 && payload.size() == 16 && (payload[10] & 8'h03) == 8'h03) empty_overflow[count] = 1'b1;
    // the empty frame with the overflow and last flags stands for a frame close to a limit
    if (may_overflow.exists(count) && index == 0 && payload.size() == 16 && (payload[10] & 8'h03) == 8'h03) begin
      if (!overflowed.exists(count)) frames_overflowed++;
      overflowed[count] = 1'b1;
      return;
    end
    if (!expected_payload.exists(key)) begin
      if (free_count.exists(count)) return;
      if (count > last_count && count <= last_count + beyond_counts) begin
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

  function automatic real percent(input longint bytes, input realtime span_ns);
    return span_ns > 0 ? 100.0 * 8.0 * bytes / span_ns : 0.0;
  endfunction

  // Port load over the data frames, and the longest time from the last sample of
  // a frame at the pins to the end of its last packet on the wire.
  function automatic int rate_report(input string name);
    realtime span, late_span, latency, worst;
    longint  worst_count, late_frames, total;
    int      timed, untimed, late, exempt;

    span = data_frames * period_ns;
    late_frames = 0;
    foreach (data_frame[c]) if (data_frame[c] && late_first_count >= 0 && c >= late_first_count) late_frames++;
    late_span = late_frames * period_ns;
    total = data_wire_bytes[0] + data_wire_bytes[1] + data_wire_bytes[2];
    $display("case %s: wire bytes per port %0d/%0d/%0d over the run, %0d/%0d/%0d in %0d data frames",
             name, wire_bytes[0], wire_bytes[1], wire_bytes[2],
             data_wire_bytes[0], data_wire_bytes[1], data_wire_bytes[2], data_frames);
    $display("case %s: port load over the run (%.1f us) %.1f/%.1f/%.1f %%, least gap %0d/%0d/%0d byte times",
             name, $realtime / 1000.0, percent(wire_bytes[0], $realtime), percent(wire_bytes[1], $realtime),
             percent(wire_bytes[2], $realtime), gap_least[0], gap_least[1], gap_least[2]);
    $display("case %s: data frame load %.1f/%.1f/%.1f %%, %.3f Gb/s, second half %.1f/%.1f/%.1f %%",
             name, percent(data_wire_bytes[0], span), percent(data_wire_bytes[1], span),
             percent(data_wire_bytes[2], span), span > 0 ? 8.0 * total / span : 0.0,
             percent(late_wire_bytes[0], late_span), percent(late_wire_bytes[1], late_span),
             percent(late_wire_bytes[2], late_span));

    worst = 0;
    worst_count = -1;
    timed = 0;
    untimed = 0;
    late = 0;
    exempt = 0;
    foreach (last_packet_at[c]) begin
      if (!last_sample_at.exists(frame_last_sample[c])) begin
        untimed++;
        continue;
      end
      latency = last_packet_at[c] - last_sample_at[frame_last_sample[c]];
      if (latency > deadline_ns && empty_overflow.exists(c) &&
          outage_within(last_sample_at[frame_last_sample[c]], last_sample_at[frame_last_sample[c]] + deadline_ns)) begin
        exempt++;
        continue;
      end
      timed++;
      if (latency > deadline_ns) begin
        late++;
        if (late <= 10) $display("frame %08x left %.1f us after its last sample", c, latency / 1000.0);
      end
      if (latency > worst) begin
        worst = latency;
        worst_count = c;
      end
    end
    $display("case %s: frame latency at most %.1f us (frame %08x), %0d frames timed, %0d untimed, %0d over the %.0f us deadline, %0d owed through an outage of every port and sent empty with the overflow flag later",
             name, worst / 1000.0, worst_count, timed, untimed, late, deadline_ns / 1000.0, exempt);
    return late + (timed == 0 ? 1 : 0);
  endfunction

  function automatic int final_report(input string name);
    int missing, stored_missing;
    if (dump_file != 0) $fflush(dump_file);
    missing = 0;
    stored_missing = stored_expected.size();
    foreach (stored_expected[i]) $display("missing stored packet on port %0d: %s", stored_port[i], stored_expected[i]);
    foreach (expected_seen[key]) if (expected_seen[key] == 0) begin
      longint count;
      // %h would take the underscore and the index as digits
      count = key.substr(0, 7).atohex();
      if (overflowed.exists(count)) continue;
      missing++;
      if (missing <= 10) $display("missing packet %s", key);
    end
    $display("case %s: %0d packets matched, %0d wrong or unexpected, %0d missing, %0d frames empty with overflow where allowed, %0d bad frames, ports %0d/%0d/%0d, %0d command parity errors, %0d of %0d register replies, %0d frames cut by a link loss, %0d stored packets matched, %0d unexpected, %0d missing",
             name, packets_matched, packets_failed, missing, frames_overflowed, frames_bad,
             packets_per_port[0], packets_per_port[1], packets_per_port[2], command_errors,
             replies_seen, requests_sent - requests_dropped, frames_cut, stored_matched, stored_unexpected, stored_missing);
    $display("case %s: %0d register replies wrong or on the wrong port, %0d of %0d reads checked", name,
             reply_errors, reads_checked, read_expected.num());
    $display("case %s: %0d short ASIC clock phases, %0d/%0d phases, shortest %.3f/%.3f ns", name,
             asic_clock_errors, asic_phases[0], asic_phases[1], asic_shortest[0], asic_shortest[1]);
    return asic_clock_errors + int'(asic_phases[0] == 0 || asic_phases[1] == 0) + reply_errors + (read_expected.num() - reads_checked) + packets_failed + missing + frames_bad + command_errors +
           int'(requests_sent - requests_dropped != replies_seen) +
           stored_unexpected + stored_missing + rate_report(name);
  endfunction

endpackage
