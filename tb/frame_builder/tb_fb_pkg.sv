package tb_fb_pkg;

  typedef struct {
    int allow;                                 // 1: may be empty with overflow or cancelled, 2: may be cut short,
                                               // 3: must be cancelled, 4: may also send nothing (refused by
                                               // the owed run table), 5: must be empty with overflow,
                                               // 6: may send nothing (left out by a take-over)
    int packets;
    longint deadline;                          // ns, 0 when not checked
    int received;
    bit seen [int];
    bit overflowed;
    bit cancelled;
    bit built_overflow;                        // expected as one packet with the overflow flag
    longint spare;                             // ns from the end of its latest packet to the deadline
  } frame_t;

  string  expected [string];
  frame_t frames [int unsigned];
  int     errors;
  int     delivered;
  int     duplicates;
  int     checked;

  function automatic string key(int unsigned count, int index);
    return $sformatf("%08x:%0d", count, index);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR: %s", text);
  endfunction

  function automatic void load(string path);
    int    file, status, allow, packets, index;
    longint deadline;
    int unsigned count;
    string tag, payload;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    forever begin
      status = $fscanf(file, "%s", tag);
      if (status != 1) $fatal(1, "unreadable line in %s", path);
      if (tag == "E") break;
      if (tag == "F") begin
        frame_t frame;
        status = $fscanf(file, "%h %d %d %d", count, allow, packets, deadline);
        if (status != 4) $fatal(1, "bad frame line in %s", path);
        frame.allow = allow;
        frame.packets = packets;
        frame.deadline = deadline;
        frame.received = 0;
        frame.overflowed = 0;
        frame.cancelled = 0;
        frame.built_overflow = 0;
        frame.spare = deadline;
        frames[count] = frame;
      end else if (tag == "P") begin
        status = $fscanf(file, "%h %h %s", count, index, payload);
        if (status != 3) $fatal(1, "bad packet line in %s", path);
        expected[key(count, index)] = payload;
        if (index == 0 && frames.exists(count)) begin
          int flags;
          flags = payload.substr(20, 21).atohex();
          frames[count].built_overflow = flags[1];
        end
      end else begin
        $fatal(1, "unknown tag %s in %s", tag, path);
      end
    end
    $fclose(file);
  endfunction

  function automatic void deliver(int port, logic [31:0] words [$]);
    int unsigned count;
    int          index, flags, length;
    int          expected_flags;
    string       payload;
    expected_flags = 0;
    delivered++;
    if (words.size() < 4) begin
      error($sformatf("port %0d delivered a packet of %0d words", port, words.size()));
      return;
    end
    count  = words[1];
    index  = int'(words[2][31:16]);
    flags  = int'(words[2][15:8]);
    length = int'(words[3][31:16]);
    payload = "";
    foreach (words[i]) payload = {payload, $sformatf("%08x", words[i])};
    if (words.size() != 4 + length)
      error($sformatf("count %08x index %0d: %0d words for a header of %0d", count, index, words.size(), length));
    if (!frames.exists(count)) begin
      error($sformatf("count %08x index %0d was not expected", count, index));
      return;
    end
    if (frames[count].cancelled) error($sformatf("count %08x index %0d follows its cancel packet", count, index));
    if (frames[count].deadline - longint'($time) < frames[count].spare)
      frames[count].spare = frames[count].deadline - longint'($time);
    // an empty overflow packet or a cancel packet may leave after the deadline
    if (frames[count].deadline != 0 && longint'($time) > frames[count].deadline && !flags[5] && !flags[1])
      error($sformatf("count %08x index %0d on the wire %0d ns after its deadline", count, index,
                      longint'($time) - frames[count].deadline));
    if (flags[5]) begin
      if (!frames[count].allow) error($sformatf("count %08x cancelled", count));
      if ((flags & 8'h23) != 8'h23 || length != 0) error($sformatf("count %08x bad cancel packet", count));
      frames[count].cancelled = 1;
      return;
    end
    if (expected.exists(key(count, 0))) expected_flags = expected[key(count, 0)].substr(20, 21).atohex();
    if (flags[1] && !expected_flags[1]) begin
      if (!frames[count].allow) error($sformatf("count %08x overflowed", count));
      if (index != 0 || length != 0 || !flags[0]) error($sformatf("count %08x bad overflow packet", count));
      frames[count].overflowed = 1;
      return;
    end
    if (!expected.exists(key(count, index))) begin
      error($sformatf("count %08x index %0d was not expected", count, index));
      return;
    end
    if (expected[key(count, index)] != payload) begin
      string want;
      int    at;
      want = expected[key(count, index)];
      at = 0;
      while (at < payload.len() && at < want.len() && payload[at] == want[at]) at++;
      at = at / 8 * 8;
      error($sformatf("count %08x index %0d differs from byte %0d\n  got      %s\n  expected %s", count, index,
                      at / 2, payload.substr(at, at + 31), want.substr(at, at + 31)));
      return;
    end
    checked++;
    if (frames[count].seen.exists(index)) duplicates++;
    else begin
      frames[count].seen[index] = 1;
      frames[count].received++;
    end
  endfunction

  // frames that sent no packet at all, neither whole nor empty nor cancelled, with a given allow code
  function automatic int silent(int allow);
    int total;
    total = 0;
    foreach (frames[count])
      if (frames[count].allow == allow && frames[count].received == 0 && !frames[count].overflowed &&
          !frames[count].cancelled)
        total++;
    return total;
  endfunction

  // Frames that left as built count as sent (counter 62). Frames that left as one packet with the
  // overflow flag, as built or not, or were cancelled, count as overflowed (counter 63).
  function automatic void outcomes(output int sent, output int overflowed);
    sent = 0;
    overflowed = 0;
    foreach (frames[count]) begin
      frame_t frame;
      frame = frames[count];
      if (frame.cancelled || frame.overflowed) overflowed++;
      else if (frame.packets != 0 && frame.received == frame.packets) begin
        if (frame.built_overflow) overflowed++;
        else sent++;
      end
    end
  endfunction

  function automatic int report();
    int whole, empty, cancelled, cut, unsent;
    whole = 0;
    empty = 0;
    cancelled = 0;
    cut = 0;
    unsent = 0;
    foreach (frames[count]) begin
      frame_t frame;
      frame = frames[count];
      if (frame.allow == 3 && !frame.cancelled) error($sformatf("count %08x was not cancelled", count));
      if (frame.allow == 5 && (frame.cancelled || !frame.overflowed || frame.received != 0))
        error($sformatf("count %08x was not sent empty with the overflow flag", count));
      if (frame.cancelled) begin
        cancelled++;
        $display("count %08x cancelled after %0d of %0d packets", count, frame.received, frame.packets);
      end else if (frame.overflowed && frame.received == 0) begin
        empty++;
        $display("count %08x sent empty with the overflow flag", count);
      end
      else if (frame.received == frame.packets && !frame.overflowed) whole++;
      else if ((frame.allow == 4 || frame.allow == 6) && frame.received == 0 && !frame.overflowed) unsent++;
      else if (frame.allow == 2) begin
        cut++;
        $display("count %08x cut short by a reset: %0d of %0d packets", count, frame.received, frame.packets);
      end else error($sformatf("count %08x: %0d of %0d packets, overflow %0d", count, frame.received,
                           frame.packets, frame.overflowed));
    end
    $display("frames: %0d whole, %0d empty with overflow, %0d cancelled, %0d cut by a reset, %0d sent nothing; packets: %0d delivered, %0d matched, %0d duplicates",
             whole, empty, cancelled, cut, unsent, delivered, checked, duplicates);
    return errors;
  endfunction

endpackage
