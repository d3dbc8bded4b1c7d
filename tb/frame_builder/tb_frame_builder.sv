module tb_frame_builder;
  import tpc_pkg::*;
  import fb_pkg::*;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst = 1'b1;
  logic tb_rst = 1'b1;                           // testbench sources, never reset again
  int unsigned drop_below = 0;
  logic tx_rst = 1'b1;

  always #6.25 core_clk = !core_clk;
  always #4    tx_clk = !tx_clk;

  // SETTINGS
  string     dir;
  settings_t settings;
  int        payload_limit, board_address, tick_total, port_share, release_bound;
  int        refusals_expected;                  // the owed run table must fill
  int        takeovers_expected;                 // tx_clk resets whose take-over finds the table full
  int        port_gap;                           // most idle cycles a port adds after a packet

  // SLOT STREAM
  slot_t       slot;
  frame_info_t frame_info;
  logic [31:0] slot_sample [$];
  logic        slot_start [$];
  logic [11:0] slot_offset [$];
  logic [7:0]  slot_service [$];
  frame_info_t slot_info [$];
  int          slot_deadline [$];

  // SUPPRESSORS
  logic [7:0][2:0]     zs_avail;
  zs_word_t [7:0][1:0][1:0] zs_lane;
  logic [7:0][1:0]     zs_take;
  logic [7:0][15:0]    zs_done_passes;
  logic [7:0]          zs_loss_valid, zs_loss_take;
  logic [7:0][6:0]     zs_loss_frame;
  int                  zs_peak [8];
  int                  zs_dropped [8];
  string               zs_path [8];
  int unsigned         zs_latency = 34;         // tick to first word, as seen at the top level

  // PORTS
  logic [2:0]       pkt_valid, pkt_last, pkt_ready, pkt_sent, port_up, port_down;
  logic [2:0][31:0] pkt_data;
  logic             frame_sent, frame_overflow, packet_resent, owed_refused;
  int               max_gap;

  frame_builder dut (
    .core_clk(core_clk), .core_rst(core_rst), .settings(settings), .slot(slot), .frame_info(frame_info),
    .zs_avail(zs_avail), .zs_lane(zs_lane), .zs_take(zs_take), .zs_done_passes(zs_done_passes),
    .zs_loss_valid(zs_loss_valid), .zs_loss_frame(zs_loss_frame), .zs_loss_take(zs_loss_take),
    .owed_refused(owed_refused), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .pkt_valid(pkt_valid), .pkt_data(pkt_data), .pkt_last(pkt_last),
    .pkt_ready(pkt_ready), .pkt_sent(pkt_sent), .port_up(port_up), .port_enable(3'b111),
    .frame_sent(frame_sent), .frame_overflow(frame_overflow), .packet_resent(packet_resent)
  );

  for (genvar k = 0; k < 8; k++) begin : g_zs
    tb_zs_source #(.ASIC(k)) source (
      .clk(core_clk), .rst(tb_rst), .restart(core_rst && !tb_rst), .drop_below(drop_below),
      .latency(zs_latency + 3 * k), .tick(slot.tick), .path(zs_path[k]),
      .avail(zs_avail[k]), .word(zs_lane[k]), .take(zs_take[k]),
      .done_passes(zs_done_passes[k]), .peak_depth(zs_peak[k]),
      .loss_valid(zs_loss_valid[k]), .loss_frame(zs_loss_frame[k]), .loss_take(zs_loss_take[k]),
      .dropped(zs_dropped[k])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_port
    tb_port #(.INDEX(i)) port (
      .clk(tx_clk), .rst(tx_rst), .valid(pkt_valid[i]), .data(pkt_data[i]), .last(pkt_last[i]),
      .ready(pkt_ready[i]), .sent(pkt_sent[i]), .up(port_up[i]), .force_down(port_down[i] || directed_down[i]),
      .max_gap(max_gap)
    );
  end

  // TAKE RULE
  always @(posedge core_clk)
    for (int k = 0; k < 8; k++)
      if (zs_take[k] > zs_avail[k]) $fatal(1, "suppressor %0d: take %0d with %0d words", k, zs_take[k], zs_avail[k]);

  // SLOT DRIVER
  int unsigned cycle, tick_index;

  always @(posedge core_clk)
    if (tb_rst) begin
      cycle      <= 0;
      tick_index <= 0;
      slot       <= '0;
      frame_info <= '0;
    end else begin
      cycle <= cycle + 1;
      slot.tick <= 1'b0;
      if (cycle >= 40 && (cycle - 40) % 20 == 0 && tick_index < slot_sample.size()) begin
        slot.tick                 <= 1'b1;
        slot.sample               <= slot_sample[tick_index];
        slot.pos.frame_start      <= slot_start[tick_index];
        slot.pos.sample_in_frame  <= slot_offset[tick_index];
        slot.in_service           <= slot_service[tick_index];
        slot.service_start        <= '0;
        frame_info                <= slot_info[tick_index];
        tick_index                <= tick_index + 1;
      end
      // a frame's settings load in the cycle after its start tick
      if (slot.tick && slot.pos.frame_start) settings.deadline_us <= 10'(slot_deadline[tick_index - 1]);
    end

  // PORT EVENTS
  int unsigned tx_cycle;
  int          event_start [$], event_port [$], event_length [$];

  // Event times count from the first release of the TX reset and do not restart with a later reset.
  logic tx_started = 1'b0;

  always @(posedge tx_clk)
    if (tx_rst && !tx_started) begin
      tx_cycle  <= 0;
      port_down <= '0;
    end else begin
      tx_started <= 1'b1;
      tx_cycle <= tx_cycle + 1;
      for (int i = 0; i < 3; i++) begin
        logic down;
        down = 1'b0;
        foreach (event_start[e])
          if (event_port[e] == i && tx_cycle >= event_start[e] && tx_cycle < event_start[e] + event_length[e])
            down = 1'b1;
        port_down[i] <= down;
      end
    end

  // DIRECTED EVENTS
  // A check trigger takes a port down so that the dispatcher sees it fall in a chosen state of the
  // release check of one frame. The port is forced down in the state before, because it answers a
  // cycle late. A cut trigger resets the core side just after the first packet entry of one frame
  // has left the crossing FIFO, which cuts that frame after one packet. A last trigger takes every
  // port down for a while once the final data packet of one frame has been handed to a chosen port,
  // so that the packets held by the ports must be sent again.
  localparam int TRIGGERS = 4;
  localparam int RELEASE_CHECK_CODE = 1;

  string       trigger_kind [TRIGGERS];
  logic [31:0] trigger_frame [TRIGGERS];
  int          trigger_value [TRIGGERS];    // check state, or core reset length in ns
  int          trigger_port [TRIGGERS];     // port, or first pass kept after the core reset
  int          trigger_length [TRIGGERS];
  bit          trigger_fired [TRIGGERS];
  int          trigger_total = 0;
  int          directed_left [3];
  logic [2:0]  directed_down;
  logic [31:0] popped_heartbeat;
  bit          popped_packet;
  event        cut_event;
  int          cut_trigger;
  int          handed_words [3];
  logic [31:0] handed_count [3];
  logic        handed_final [3];

  // DISPATCHER PROBES
  // A netlist has no hierarchy left to probe, so it runs without directed triggers.
  int          probe_state, probe_check_state;
  logic [31:0] probe_heartbeat;
  logic        probe_pop, probe_check_done;
  desc_t       probe_desc;

`ifdef TB_NETLIST
  assign probe_state       = -1;
  assign probe_check_state = -1;
  assign probe_heartbeat   = '0;
  assign probe_pop         = 1'b0;
  assign probe_desc        = '0;
  assign probe_check_done  = 1'b0;
`else
  assign probe_state       = int'(dut.dispatch.check_early);
  assign probe_check_state = int'(dut.dispatch.check_state);
  assign probe_heartbeat   = dut.dispatch.check_heartbeat;
  assign probe_pop         = dut.dispatch.fifo_pop;
  assign probe_desc        = dut.dispatch.fifo_data;
  assign probe_check_done  = dut.dispatch.check_early && dut.dispatch.check_state == 6;
`endif

  // RELEASE CHECK TIME
  // A frame is complete when its last descriptor entry leaves the crossing FIFO. With a bound set,
  // its release check must end within that many cycles of it.
  logic [31:0] complete_heartbeat;
  int          complete_left;
  int unsigned complete_cycle [logic [31:0]];
  int          complete_stage;
  int          check_delay_max = 0, checks_timed = 0;

  always @(posedge tx_clk)
    if (release_bound > 0 && !tx_rst) begin
      if (probe_pop) begin
        case (probe_desc.kind)
          DESC_HEARTBEAT: begin
            complete_heartbeat <= probe_desc.data[31:0];
            complete_stage     <= 1;
          end
          DESC_FLAGS: begin
            desc_flags_t flags;
            flags = desc_flags_t'(probe_desc.data);
            complete_left <= int'(flags.packets);
          end
          DESC_TIMING: ;
          DESC_SETTINGS: if (complete_stage == 1 && complete_left == 0) begin
            complete_cycle[complete_heartbeat] = tx_cycle;
            complete_stage <= 0;
          end
          DESC_PACKET: if (complete_stage == 1) begin
            if (complete_left == 1) begin
              complete_cycle[complete_heartbeat] = tx_cycle;
              complete_stage <= 0;
            end
            complete_left <= complete_left - 1;
          end
          default: complete_stage <= 0;
        endcase
      end
      if (probe_check_done) begin
        if (!complete_cycle.exists(probe_heartbeat))
          tb_fb_pkg::error($sformatf("count %08x checked before it was complete", probe_heartbeat));
        else begin
          int delay;
          delay = int'(tx_cycle - complete_cycle[probe_heartbeat]);
          checks_timed++;
          if (delay > check_delay_max) check_delay_max = delay;
          if (delay > release_bound)
            tb_fb_pkg::error($sformatf("count %08x checked %0d cycles after it was complete, bound %0d",
                                       probe_heartbeat, delay, release_bound));
          complete_cycle.delete(probe_heartbeat);
        end
      end
    end

  // RELEASE CHECK ROOM
  // A squeezed frame must meet its release check with a backlog that three ports at line rate
  // send just inside the time to its true deadline, between 0 and its bound in bytes to spare. A
  // late frame must pass its check and then leave empty with the overflow flag. With +show_checks
  // every release check is printed with what it compared.
  int          squeeze_low [logic [31:0]];      // bytes to spare, or -1 for a late frame
  int          squeeze_high [logic [31:0]];
  bit          squeeze_seen [logic [31:0]];
  bit          show_checks;
  int          probe_bytes, probe_capacity, probe_time;
  logic        probe_ok;

`ifdef TB_NETLIST
  assign probe_bytes    = 0;
  assign probe_capacity = 0;
  assign probe_time     = 0;
  assign probe_ok       = 1'b0;
`else
  assign probe_bytes    = int'(dut.dispatch.check_bytes_q);
  assign probe_capacity = int'(dut.dispatch.capacity_sum);
  assign probe_time     = int'(dut.dispatch.check_time_q);
  assign probe_ok       = dut.dispatch.check_ok;
`endif

  initial show_checks = $test$plusargs("show_checks");

  always @(posedge tx_clk)
    if (probe_check_done) begin
      if (show_checks)
        $display("check %08x at %0t ok %0b bytes %0d capacity %0d time %0d", probe_heartbeat, $time, probe_ok,
                 probe_bytes, probe_capacity, probe_time);
      if (squeeze_low.exists(probe_heartbeat)) begin
        longint room;
        room = 3 * (tb_fb_pkg::frames[probe_heartbeat].deadline - longint'($time)) / 8 - longint'(probe_bytes);
        squeeze_seen[probe_heartbeat] = 1'b1;
        $display("count %08x checked with %0d bytes, %0d to spare by its deadline, passed %0b", probe_heartbeat,
                 probe_bytes, room, probe_ok);
        if (squeeze_low[probe_heartbeat] < 0 && !probe_ok)
          tb_fb_pkg::error($sformatf("count %08x failed its release check", probe_heartbeat));
        if (squeeze_low[probe_heartbeat] >= 0 &&
            (room < squeeze_low[probe_heartbeat] || room > squeeze_high[probe_heartbeat]))
          tb_fb_pkg::error($sformatf("count %08x checked with %0d bytes to spare, outside %0d to %0d", probe_heartbeat,
                                     room, squeeze_low[probe_heartbeat], squeeze_high[probe_heartbeat]));
      end
    end

  // TOKEN DRAIN
  // A drain trigger empties every token bucket when the heartbeat entry of one frame leaves the
  // crossing FIFO, so that the ports are held to their share from then on.
  bit drain_now = 1'b0;

  always @(posedge tx_clk)
    if (probe_pop && probe_desc.kind == DESC_HEARTBEAT)
      for (int t = 0; t < TRIGGERS; t++)
        if (t < trigger_total && trigger_kind[t] == "drain" && !trigger_fired[t] &&
            probe_desc.data[31:0] == trigger_frame[t]) begin
          trigger_fired[t] <= 1'b1;
          drain_now        <= 1'b1;
          $display("token buckets drained at count %08x at %0t", trigger_frame[t], $time);
        end

`ifndef TB_NETLIST
  always @(posedge tx_clk)
    if (drain_now) begin
      force dut.dispatch.g_bucket[0].bucket.level = '0;
      force dut.dispatch.g_bucket[1].bucket.level = '0;
      force dut.dispatch.g_bucket[2].bucket.level = '0;
      @(posedge tx_clk);
      release dut.dispatch.g_bucket[0].bucket.level;
      release dut.dispatch.g_bucket[1].bucket.level;
      release dut.dispatch.g_bucket[2].bucket.level;
      drain_now <= 1'b0;
    end
`endif

  always_comb begin
    for (int i = 0; i < 3; i++) directed_down[i] = directed_left[i] != 0;
    for (int t = 0; t < TRIGGERS; t++)
      if (t < trigger_total && trigger_kind[t] == "check" && !trigger_fired[t] &&
          probe_state == RELEASE_CHECK_CODE && probe_check_state == trigger_value[t] - 1 &&
          probe_heartbeat == trigger_frame[t])
        directed_down[trigger_port[t]] = 1'b1;
  end

  always @(posedge tx_clk) begin
    for (int i = 0; i < 3; i++) if (directed_left[i] != 0) directed_left[i] <= directed_left[i] - 1;
    for (int t = 0; t < TRIGGERS; t++)
      if (t < trigger_total && trigger_kind[t] == "check" && !trigger_fired[t] &&
          probe_state == RELEASE_CHECK_CODE && probe_check_state == trigger_value[t] - 1 &&
          probe_heartbeat == trigger_frame[t]) begin
        trigger_fired[t] <= 1'b1;
        directed_left[trigger_port[t]] <= trigger_length[t];
        $display("port %0d forced down in check state %0d of count %08x at %0t", trigger_port[t],
                 trigger_value[t] - 1, trigger_frame[t], $time);
      end

    for (int i = 0; i < 3; i++)
      if (pkt_valid[i]) begin
        if (handed_words[i] == 1) handed_count[i] = pkt_data[i];
        if (handed_words[i] == 2) handed_final[i] = pkt_data[i][8] && pkt_data[i][31:16] != 16'd0;
        handed_words[i] = pkt_last[i] ? 0 : handed_words[i] + 1;
        if (pkt_last[i])
          for (int t = 0; t < TRIGGERS; t++)
            if (t < trigger_total && trigger_kind[t] == "last" && !trigger_fired[t] && trigger_port[t] == i &&
                handed_count[i] == trigger_frame[t] && handed_final[i]) begin
              trigger_fired[t] <= 1'b1;
              for (int j = 0; j < 3; j++) directed_left[j] <= trigger_value[t];
              $display("every port forced down after the final packet of count %08x went to port %0d at %0t",
                       trigger_frame[t], i, $time);
            end
      end

    if (probe_pop && probe_desc.kind == DESC_HEARTBEAT) begin
      popped_heartbeat <= probe_desc.data[31:0];
      popped_packet    <= 1'b0;
    end
    if (probe_pop && probe_desc.kind == DESC_PACKET) begin
      popped_packet <= 1'b1;
      for (int t = 0; t < TRIGGERS; t++)
        if (t < trigger_total && trigger_kind[t] == "cut" && !trigger_fired[t] && !popped_packet &&
            popped_heartbeat == trigger_frame[t]) begin
          trigger_fired[t] <= 1'b1;
          cut_trigger = t;
          -> cut_event;
        end
    end
  end

  initial begin
    @(cut_event);
    #1;
    $display("core reset after the first packet entry of count %08x at %0t", trigger_frame[cut_trigger], $time);
    drop_below = trigger_port[cut_trigger];
    core_rst = 1'b1;
    #(trigger_value[cut_trigger]);
    @(negedge core_clk);
    core_rst = 1'b0;
  end

  // PORT TRACE
  // With +trace=file every word handed to a port is written with its time, so that two versions
  // of the RTL can be compared cycle by cycle.
  int trace_file = 0;

  initial begin
    string trace_path;
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $fatal(1, "cannot open %s", trace_path);
    end
  end

  always @(posedge tx_clk)
    if (trace_file != 0)
      for (int i = 0; i < 3; i++)
        if (pkt_valid[i]) $fwrite(trace_file, "%0t %0d %08x %0d\n", $time, i, pkt_data[i], pkt_last[i]);

  // COUNTERS
  int frames_sent, frames_overflowed, packets_resent, frames_refused;

  always @(posedge tx_clk)
    if (!tx_rst) begin
      frames_sent       <= frames_sent + int'(frame_sent);
      frames_overflowed <= frames_overflowed + int'(frame_overflow);
      packets_resent    <= packets_resent + int'(packet_resent);
    end

  always @(posedge core_clk)
    if (!core_rst) frames_refused <= frames_refused + int'(owed_refused);

  // RUN
  int    reset_at [$], reset_length [$], reset_drop [$];
  string reset_domain [$];

  initial begin
    int file, status, start, service, local_clock, restart, force_empty, hold, gap, deadline;
    logic [31:0] sample, count;
    logic [11:0] offset;
    int t, p, d;
    frames_sent = 0;
    frames_overflowed = 0;
    packets_resent = 0;
    frames_refused = 0;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir=");
    void'($value$plusargs("zs_latency=%d", zs_latency));

    file = $fopen({dir, "/settings.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/settings.txt", dir);
    if ($fscanf(file, "%d %d %d %d %d %d %d %d", payload_limit, board_address, tick_total, port_share, release_bound,
                refusals_expected, takeovers_expected, port_gap) != 8)
      $fatal(1, "bad settings.txt");
    $fclose(file);
    if (!$value$plusargs("max_gap=%d", max_gap)) max_gap = port_gap;
    settings = SETTINGS_DEFAULT;
    settings.payload_limit = 11'(payload_limit);
    settings.board_address = 4'(board_address);
    settings.port_share    = 8'(port_share);

    file = $fopen({dir, "/slots.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open slots.txt");
    for (int i = 0; i < tick_total; i++) begin
      frame_info_t info;
      status = $fscanf(file, "%h %d %h %h %h %d %d %d %d %h %d", sample, start, offset, service, count,
                       local_clock, restart, force_empty, hold, gap, deadline);
      if (status != 11) $fatal(1, "bad line %0d of slots.txt", i);
      info = '{heartbeat: count, local_clock: local_clock[0], count_restart: restart[0],
               force_empty: force_empty[0], hold: hold[0], gap_frames: gap[7:0]};
      slot_sample.push_back(sample);
      slot_start.push_back(start[0]);
      slot_offset.push_back(offset);
      slot_service.push_back(service[7:0]);
      slot_info.push_back(info);
      slot_deadline.push_back(deadline);
    end
    $fclose(file);

    file = $fopen({dir, "/ports.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open ports.txt");
    forever begin
      if ($fscanf(file, "%d %d %d", t, p, d) != 3) $fatal(1, "bad ports.txt");
      if (t < 0) break;
      event_start.push_back(t);
      event_port.push_back(p);
      event_length.push_back(d);
    end
    $fclose(file);

    file = $fopen({dir, "/triggers.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open triggers.txt");
    forever begin
      string kind;
      if ($fscanf(file, "%s %h %d %d", kind, trigger_frame[trigger_total], trigger_value[trigger_total],
                  trigger_port[trigger_total]) != 4) $fatal(1, "bad triggers.txt");
      if (kind == "end") break;
      if (kind != "check" && kind != "cut" && kind != "last" && kind != "drain") $fatal(1, "unknown trigger %s", kind);
      if (trigger_total == TRIGGERS) $fatal(1, "more than %0d triggers", TRIGGERS);
      if (kind == "check" && $fscanf(file, "%d", trigger_length[trigger_total]) != 1) $fatal(1, "bad check line");
      trigger_kind[trigger_total] = kind;
      trigger_total++;
    end
    $fclose(file);
`ifdef TB_NETLIST
    if (trigger_total != 0) $fatal(1, "directed triggers need the RTL");
`endif

    tb_fb_pkg::load({dir, "/expected.txt"});

    file = $fopen({dir, "/squeezed.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open squeezed.txt");
    forever begin
      logic [31:0] squeezed;
      int          low, high;
      if ($fscanf(file, "%h %d %d", squeezed, low, high) != 3) $fatal(1, "bad squeezed.txt");
      if (low < -1) break;
      if (!tb_fb_pkg::frames.exists(squeezed) || tb_fb_pkg::frames[squeezed].deadline == 0)
        $fatal(1, "squeezed count %08x has no deadline", squeezed);
      squeeze_low[squeezed]  = low;
      squeeze_high[squeezed] = high;
    end
    $fclose(file);
`ifdef TB_NETLIST
    if (squeeze_low.size() != 0) $fatal(1, "squeezed frames need the RTL");
`endif
    for (int k = 0; k < 8; k++) zs_path[k] = $sformatf("%s/zs_%0d.txt", dir, k);

    file = $fopen({dir, "/resets.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open resets.txt");
    forever begin
      string domain;
      int    at_ns, length_ns, drop;
      if ($fscanf(file, "%s %d %d", domain, at_ns, length_ns) != 3) $fatal(1, "bad resets.txt");
      if (domain == "end") break;
      if (domain != "tx" && domain != "core") $fatal(1, "unknown reset %s", domain);
      if (domain == "core" && $fscanf(file, "%d", drop) != 1) $fatal(1, "bad core reset line");
      reset_domain.push_back(domain);
      reset_at.push_back(at_ns);
      reset_length.push_back(length_ns);
      reset_drop.push_back(drop);
    end
    $fclose(file);

    #100;
    tb_rst = 1'b0;
    core_rst = 1'b0;
    #20;
    tx_rst = 1'b0;
    foreach (reset_at[r]) begin
      #(64'(reset_at[r]) - $time);
      $display("%s reset at %0t", reset_domain[r], $time);
      if (reset_domain[r] == "tx") begin
        tx_rst = 1'b1;
        #(reset_length[r]);
        @(negedge tx_clk);
        tx_rst = 1'b0;
      end else begin
        drop_below = reset_drop[r];
        core_rst = 1'b1;
        #(reset_length[r]);
        @(negedge core_clk);
        core_rst = 1'b0;
      end
    end

    // run until the slot stream ends, then let the ports drain
    wait (tick_index == slot_sample.size());
    #2ms;
    for (int k = 0; k < 8; k++)
      $display("suppressor %0d: peak output depth %0d words, %0d passes dropped", k, zs_peak[k], zs_dropped[k]);
    if (release_bound > 0) begin
      $display("release checks: %0d timed, latest %0d cycles after the frame was complete, bound %0d",
               checks_timed, check_delay_max, release_bound);
      if (checks_timed == 0) tb_fb_pkg::error("no release check was timed");
    end
    $display("counters: %0d frames sent, %0d overflowed, %0d packets resent, %0d refused by the owed run table",
             frames_sent, frames_overflowed, packets_resent, frames_refused);

    // Every frame retired by the TX side counts once, as sent or as overflowed.
    begin
      int sent_seen, overflowed_seen;
      tb_fb_pkg::outcomes(sent_seen, overflowed_seen);
      if (frames_sent != sent_seen || frames_overflowed != overflowed_seen)
        tb_fb_pkg::error($sformatf("counters give %0d frames sent and %0d overflowed, the wire %0d and %0d",
                                   frames_sent, frames_overflowed, sent_seen, overflowed_seen));
    end

    // Each refused frame sends nothing and counts once, and a take-over that finds the table full
    // counts once however many committed frames it leaves out. No other frame may go missing.
    if (refusals_expected == 0 && frames_refused != 0)
      tb_fb_pkg::error($sformatf("%0d frames refused by the owed run table", frames_refused));
    if (refusals_expected != 0 && tb_fb_pkg::silent(4) == 0)
      tb_fb_pkg::error("no frame was refused by the owed run table");
    if (refusals_expected != 0 && frames_refused != tb_fb_pkg::silent(4) + takeovers_expected)
      tb_fb_pkg::error($sformatf("%0d frames refused by the owed run table, %0d sent nothing, %0d take-overs expected",
                                 frames_refused, tb_fb_pkg::silent(4), takeovers_expected));
    if (takeovers_expected != 0 && tb_fb_pkg::silent(6) == 0)
      tb_fb_pkg::error("the take-over left out no committed frame");
    foreach (squeeze_low[count])
      if (!squeeze_seen.exists(count)) tb_fb_pkg::error($sformatf("squeezed count %08x was never checked", count));
      else $display("count %08x: latest packet %0d ns before its deadline", count, tb_fb_pkg::frames[count].spare);
    for (int t = 0; t < trigger_total; t++)
      if (!trigger_fired[t]) tb_fb_pkg::error($sformatf("%s trigger of count %08x never fired", trigger_kind[t],
                                                        trigger_frame[t]));
    if (tb_fb_pkg::report() != 0) begin
      $display("fb-test: 0 passed, 1 failed");
      $fatal(1, "%0d errors", tb_fb_pkg::errors);
    end
    $display("fb-test: 1 passed, 0 failed");
    $finish;
  end
endmodule
