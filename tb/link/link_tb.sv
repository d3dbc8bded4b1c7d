// Unit testbench of the link receiver and skew buffer with serial lane models.
module link_tb;
  import tpc_pkg::*;

  localparam int LINKS = 2;
  localparam int HB_PERIOD = 16;
  localparam int SKEW_WINDOW = 8;
  localparam int SERVICE_DELAY = SKEW_WINDOW + 3;  // ticks of ready before service
  localparam real BIT_NS = 2.5;
  localparam real SAMPLE_NS = 250.0;
  localparam real START_NS = 1000.0;
  localparam real TRAIN_LIMIT_NS = 100000.0;
  localparam int CONFIGS = 6;
  localparam real LATENCY_LIMIT_NS = 250.0;      // last bit at the pin to its tag record

  typedef enum int {NONE, BAD_CRC, BAD_SYNC, BAD_MARK, SILENT} fault_t;

  // CLOCKS AND RESETS

  logic eclk_source = 1'b1, core_clk = 1'b1;
  logic eclk, word_clk;
  logic divider_rst = 1'b1;

  always #2.5 eclk_source = ~eclk_source;
  always #6.25 core_clk = ~core_clk;

  ECLKSYNCB u_eclk_sync (.ECLKI(eclk_source), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF u_divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(word_clk));

  logic [LINKS-1:0] link_reset_request = '1;
  logic [LINKS-1:0] word_rst;
  logic             core_reset_request = 1'b1;
  logic             core_rst;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_reset_request), .rst_out(core_rst));

  // LANE MODELS

  localparam real NEVER = 1.0e12;

  real    skew_ns [LINKS][4];
  real    trained_from [LINKS][4][$];
  real    trained_until [LINKS][4][$];
  real    worst_latency = 0.0;
  int     late_locks = 0;
  int     service_delay [LINKS] = '{SERVICE_DELAY, SERVICE_DELAY};
  localparam real JITTER_NS = 0.15;
  fault_t faults [longint];
  logic [LINKS-1:0][3:0] lane_line = '0;

  function automatic longint fault_key(int link, int lane, int sample);
    longint key;
    key = longint'(link) * 4 + longint'(lane);
    return longint'(sample) * 8 + key;
  endfunction

  function automatic fault_t fault_at(int link, int lane, int sample);
    longint key = fault_key(link, lane, sample);
    return faults.exists(key) ? faults[key] : NONE;
  endfunction

  function automatic real frame_end(int link, int lane, int sample);
    return START_NS + (sample + 1) * SAMPLE_NS + skew_ns[link][lane];
  endfunction

  // A frame that ended well inside a trained interval of its lane must have
  // been written, and one that ended outside every interval must not be
  // seen. Frames near the start or end of an interval are not checked.
  function automatic int received(int link, int lane, int sample);
    real end_ns;
    int  verdict;
    end_ns = frame_end(link, lane, sample);
    verdict = 0;
    foreach (trained_from[link][lane][i]) begin
      if (end_ns > trained_from[link][lane][i] + 300.0 && end_ns < trained_until[link][lane][i] - 300.0)
        return 1;
      if (end_ns > trained_from[link][lane][i] - 50.0 && end_ns < trained_until[link][lane][i] + 50.0)
        verdict = -1;
    end
    return verdict;
  endfunction

  // A sample that never arrived reads as valid from a stale record when the
  // last write of its slot was an even number of rounds earlier.
  function automatic bit stale_alias(int link, int lane, int sample);
    for (int round = 1; round <= 8; round++)
      if (received(link, lane, sample - 64 * round) == 1) return round % 2 == 0;
    return 1'b0;
  endfunction

  function automatic logic [9:0] pad_value(int link, int lane, int sample, int pad);
    int unsigned hash;
    hash = (int'(sample) * 32'd2654435761) ^ ((link * 131 + lane * 17 + pad + 1) * 32'd40503);
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd2246822519;
    return 10'(hash >> 11);
  endfunction

  function automatic logic [99:0] make_frame(int link, int lane, int sample);
    logic [87:0] body;
    logic [99:0] frame;
    fault_t fault = fault_at(link, lane, sample);
    body[87:81] = 7'(sample);
    body[80]    = (sample % HB_PERIOD) == 0;
    for (int p = 0; p < 8; p++) body[79 - 10*p -: 10] = pad_value(link, lane, sample, p);
    if (fault == BAD_MARK) body[80] = !body[80];
    if (fault == SILENT) body[40] = !body[40];
    frame = {LANE_SYNC, body, crc8_lane(body)};
    if (fault == BAD_CRC) frame[20] = !frame[20];
    if (fault == BAD_SYNC) frame[99:96] = 4'b0100;
    return frame;
  endfunction

  // Frame n starts at START_NS + n * SAMPLE_NS plus the lane skew. Each edge
  // moves by up to JITTER_NS either way, which closes that much of the eye
  // on both sides of every transition.
  task automatic drive_lane(int link, int lane);
    logic [99:0] frame;
    logic        previous = 1'b0;
    real         target;
    for (int sample = 0; ; sample++) begin
      frame = make_frame(link, lane, sample);
      for (int i = 0; i < 100; i++) begin
        target = START_NS + sample * SAMPLE_NS + skew_ns[link][lane] + i * BIT_NS;
        if (frame[99 - i] != previous)
          target += JITTER_NS * (real'($urandom_range(2000)) / 1000.0 - 1.0);
        /* verilator lint_off ZERODLY */
        if (target > $realtime) #(target - $realtime);
        /* verilator lint_on ZERODLY */
        lane_line[link][lane] = frame[99 - i];
        previous = frame[99 - i];
      end
    end
  endtask

  // DEVICES UNDER TEST

  slot_t               slot;
  logic [LINKS-1:0]    ready, sync_lost, out_valid, hb_error;
  logic [LINKS-1:0][3:0] crc_error;
  raw_group_t          out_group [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic            data_we;
    logic [8:0]      data_addr;
    logic [39:0]     data;
    logic [3:0]      tag_we;
    logic [3:0][5:0] tag_addr;
    logic [3:0][9:0] tag_record;

    reset_sync u_word_reset (.clk(word_clk), .rst_in(link_reset_request[l]), .rst_out(word_rst[l]));

    link_rx #(.ASIC(l)) u_rx (
      .eclk(eclk), .word_clk(word_clk), .word_rst(word_rst[l]), .lane(lane_line[l]), .epoch(1'b0),
      .ready(ready[l]), .crc_error(crc_error[l]), .sync_lost(sync_lost[l]), .lane_status(),
      .out_of_sync(), .loss_slot(),
      .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
      .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record)
    );

    skew_buffer #(.ASIC(l)) u_buffer (
      .word_clk(word_clk), .word_rst(word_rst[l]),
      .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
      .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record),
      .core_clk(core_clk), .core_rst(core_rst), .slot(slot), .slot_stale(1'b0), .slot_epoch(1'b0),
      .out_valid(out_valid[l]), .out_group(out_group[l]), .hb_error(hb_error[l])
    );

    // Training report and receive latency of each lane.
    for (genvar k = 0; k < 4; k++) begin : g_report
      always @(posedge u_rx.g_lane[k].u_lane.trained) begin
        trained_from[l][k].push_back($realtime);
        trained_until[l][k].push_back(NEVER);
        $display("%t  link %0d lane %0d trained: tap %0d, run %0d..%0d, boundary shifts %0d",
                 $realtime, l, k, u_rx.g_lane[k].u_lane.tap, u_rx.g_lane[k].u_lane.best_start,
                 u_rx.g_lane[k].u_lane.best_start + u_rx.g_lane[k].u_lane.best_length - 1,
                 u_rx.g_lane[k].u_lane.shift_count);
      end

      always @(negedge u_rx.g_lane[k].u_lane.trained)
        if (trained_until[l][k].size() != 0) trained_until[l][k][$] = $realtime;

      // State 4 is the wait before the scan, entered when the hunt locks
      // away from the first setting.
      always @(u_rx.g_lane[k].u_lane.state)
        if (u_rx.g_lane[k].u_lane.state == 4) late_locks++;

      always @(posedge word_clk)
        if (tag_we[k] && tag_record[k][9]) begin
          int  sample;
          real latency;
          sample = board_sample();
          while (7'(sample) != tag_record[k][6:0]) sample--;
          latency = $realtime - frame_end(l, k, sample);
          if (latency > worst_latency) worst_latency = latency;
        end
    end
  end

  // CHECK BOOKKEEPING

  int  errors = 0;
  int  groups_checked = 0, groups_valid = 0, groups_stale = 0;
  int  crc_pulses [LINKS];
  int  sync_pulses [LINKS];
  int  hb_pulses [LINKS];
  int  hb_expected [LINKS];
  int  ready_drops [LINKS];

  task automatic fail(string message);
    $display("%t  ERROR: %s", $realtime, message);
    errors++;
    if (errors > 20) $fatal(1, "LINK TEST FAIL: too many errors");
  endtask

  always @(posedge word_clk)
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 4; k++) if (crc_error[l][k]) crc_pulses[l]++;
      if (sync_lost[l]) sync_pulses[l]++;
    end

  // SLOT SEQUENCER
  // Ticks every 20 core cycles. A link enters service SERVICE_DELAY ticks
  // after its ready is seen, and leaves at once when ready drops.

  logic [LINKS-1:0] ready_core;
  int               core_cycle = 0;
  int               ready_ticks [LINKS];
  logic [LINKS-1:0] in_service = '0;
  bit               tick_after_reset = 1'b0;

  typedef struct {
    int   sample;
    logic in_service;
  } read_t;

  read_t reads [LINKS][$];

  for (genvar l = 0; l < LINKS; l++) begin : g_ready
    sync_bit u_ready_sync (.clk(core_clk), .rst(core_rst), .d(ready[l]), .q(ready_core[l]));
  end

  function automatic int board_sample();
    return int'(($realtime - START_NS) / SAMPLE_NS);
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    slot <= '0;
    // The reset synchronizer's first stage tells whether the next cycle is
    // still in reset.
    if (core_reset_request || u_core_reset.chain[0]) begin
      for (int l = 0; l < LINKS; l++) reads[l].delete();
    end else if ($realtime >= START_NS && core_cycle % CORE_CYCLES_PER_SAMPLE == 0) begin
      logic [LINKS-1:0] service_next;
      int sample;
      sample = board_sample() - SKEW_WINDOW;
      for (int l = 0; l < LINKS; l++) begin
        ready_ticks[l] = ready_core[l] ? ready_ticks[l] + 1 : 0;
        service_next[l] = ready_ticks[l] > service_delay[l];
        if (in_service[l] && !service_next[l]) ready_drops[l]++;
      end
      in_service <= service_next;
      if (core_rst) tick_after_reset <= 1'b1;
      slot.tick <= 1'b1;
      slot.sample <= 32'(sample);
      slot.pos.frame_start <= (sample % HB_PERIOD) == 0;
      slot.pos.sample_in_frame <= 12'(sample % HB_PERIOD);
      slot.in_service <= 8'(service_next);
      slot.service_start <= 8'(service_next) & ~8'(in_service);
      for (int l = 0; l < LINKS; l++) begin
        read_t r;
        r.sample = sample;
        r.in_service = service_next[l];
        reads[l].push_back(r);
      end
    end
  end

  // READ STREAM CHECKER

  read_t current_read [LINKS];

  always @(posedge core_clk)
    for (int l = 0; l < LINKS; l++) begin
      if (hb_error[l]) hb_pulses[l]++;
      if (core_rst && out_valid[l]) fail($sformatf("link %0d output valid in core reset", l));
      if (out_valid[l] && !core_rst) begin
        raw_group_t g;
        int lane;
        g = out_group[l];
        lane = int'(g.group) / 2;
        if (g.first) begin
          logic mark_expected;
          if (reads[l].size() == 0) begin
            fail($sformatf("link %0d group without a tick", l));
            continue;
          end
          current_read[l] = reads[l].pop_front();
          mark_expected = 1'b0;
          for (int k = 0; k < 4; k++)
            if (current_read[l].in_service && fault_at(l, k, current_read[l].sample) == BAD_MARK)
              mark_expected = 1'b1;
          if (mark_expected) hb_expected[l]++;
          if (hb_error[l] != mark_expected)
            fail($sformatf("link %0d sample %0d hb_error %0b, expected %0b", l,
                           current_read[l].sample, hb_error[l], mark_expected));
        end
        if (g.sample != 32'(current_read[l].sample) || g.first != (g.group == 0) || g.last != (g.group == 7))
          fail($sformatf("link %0d group %0d sample %0d out of order, expected sample %0d", l,
                         g.group, g.sample, current_read[l].sample));
        else begin
          logic valid_expected;
          fault_t fault;
          int arrived;
          fault = fault_at(l, lane, current_read[l].sample);
          arrived = received(l, lane, current_read[l].sample);
          valid_expected = current_read[l].in_service && arrived == 1 &&
                           !(fault inside {BAD_CRC, BAD_SYNC, BAD_MARK});
          groups_checked++;
          if (current_read[l].in_service && arrived == 0 && stale_alias(l, lane, current_read[l].sample))
            groups_stale++;
          if (current_read[l].in_service && arrived == -1) begin
            groups_checked--;
          end else if (g.valid != {4{valid_expected}})
            fail($sformatf("link %0d sample %0d group %0d valid %b, expected %b", l,
                           g.sample, g.group, g.valid, valid_expected));
          if (valid_expected) begin
            groups_valid++;
            for (int i = 0; i < 4; i++) begin
              logic [9:0] expected;
              expected = pad_value(l, lane, int'(g.sample), (int'(g.group) % 2) * 4 + i);
              if (g.raw[i] != expected)
                fail($sformatf("link %0d sample %0d pad %0d is %0d, expected %0d", l,
                               g.sample, g.group * 4 + i, g.raw[i], expected));
            end
          end
        end
      end
    end

  // SCENARIO

  task automatic wait_ready(int link, real since, output real took);
    while (!ready[link]) begin
      @(posedge word_clk);
      if ($realtime - since > 2 * TRAIN_LIMIT_NS) $fatal(1, "LINK TEST FAIL: link %0d never trained", link);
    end
    took = $realtime - since;
  endtask

  task automatic wait_samples(int count);
    /* verilator lint_off ZERODLY */
    #(count * SAMPLE_NS);
    /* verilator lint_on ZERODLY */
  endtask

  task automatic wait_service(int link);
    while (!in_service[link]) @(posedge core_clk);
  endtask

  initial begin
    real took [LINKS];
    real since;
    int  base;

    $timeformat(-9, 1, " ns", 12);
    if ($test$plusargs("silent_fault")) $display("injecting a frame with good CRC and wrong pads");

    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < 4; k++) begin
        automatic int link = l, lane = k;
        fork drive_lane(link, lane); join_none
      end

    #20 divider_rst = 1'b0;
    #200 core_reset_request = 1'b0;

    // Training from a clean start with new phases and skews each time.
    for (int config_index = 0; config_index < CONFIGS; config_index++) begin
      link_reset_request = '1;
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 4; k++)
          skew_ns[l][k] = real'($urandom_range(2500)) / 1000.0 + 2.5 * $urandom_range(7)
                          + 10.0 * config_index * (k % 2);
      #(2 * SAMPLE_NS);
      link_reset_request = '0;
      since = $realtime;
      fork
        wait_ready(0, since, took[0]);
        wait_ready(1, since, took[1]);
      join
      for (int l = 0; l < LINKS; l++) begin
        $display("config %0d link %0d skews %.3f %.3f %.3f %.3f ns, trained in %.2f us", config_index, l,
                 skew_ns[l][0], skew_ns[l][1], skew_ns[l][2], skew_ns[l][3], took[l] / 1000.0);
        if (took[l] > TRAIN_LIMIT_NS) fail($sformatf("link %0d trained in %.2f us", l, took[l] / 1000.0));
      end
    end

    wait_service(0);
    wait_service(1);
    wait_samples(SKEW_WINDOW + 4);
    for (int l = 0; l < LINKS; l++) begin
      crc_pulses[l] = 0;
      sync_pulses[l] = 0;
      ready_drops[l] = 0;
    end

    // Single faults on both links.
    base = board_sample() + 4;
    faults[fault_key(0, 1, base)] = BAD_CRC;
    faults[fault_key(1, 3, base + 3)] = BAD_CRC;
    faults[fault_key(1, 2, base + 6)] = BAD_CRC;
    faults[fault_key(1, 2, base + 7)] = BAD_SYNC;
    faults[fault_key(1, 0, ((base + 10) / HB_PERIOD + 1) * HB_PERIOD)] = BAD_MARK;
    faults[fault_key(0, 3, base + 13)] = BAD_MARK;
    if ($test$plusargs("silent_fault")) faults[fault_key(1, 1, base + 15)] = SILENT;
    wait_samples(40 + SKEW_WINDOW);
    if (crc_pulses[0] != 1 || crc_pulses[1] != 2)
      fail($sformatf("crc_error pulses %0d and %0d, expected 1 and 2", crc_pulses[0], crc_pulses[1]));

    // A burst of bad sync fields on link 0 only.
    base = board_sample() + 4;
    for (int i = 0; i < 6; i++) faults[fault_key(0, 2, base + i)] = BAD_SYNC;
    wait_samples(12);
    if (sync_pulses[0] != 1 || ready[0]) fail("link 0 did not lose sync");
    since = $realtime;
    wait_ready(0, since, took[0]);
    $display("link 0 retrained in %.2f us after loss of sync", took[0] / 1000.0);
    if (took[0] > TRAIN_LIMIT_NS) fail("link 0 retrain too slow");
    wait_service(0);
    wait_samples(30);

    // Reset of link 1 alone in mid-traffic. It goes back into service as
    // soon as it is ready, so samples from before its training are read and
    // must all be invalid. The reset is held so that those samples come 192
    // to 256 samples after the last write, where their slots still hold a
    // record whose tag matches from two rounds earlier.
    service_delay[1] = 0;
    link_reset_request[1] = 1'b1;
    #(14000.0);
    link_reset_request[1] = 1'b0;
    since = $realtime;
    wait_ready(1, since, took[1]);
    $display("link 1 retrained in %.2f us after its reset", took[1] / 1000.0);
    if (took[1] > TRAIN_LIMIT_NS) fail("link 1 retrain too slow");
    wait_service(1);
    wait_samples(30);
    service_delay[1] = SERVICE_DELAY;

    // Core reset in mid-read, with a tick in the first cycle after it ends.
    while (core_cycle % CORE_CYCLES_PER_SAMPLE != 5) @(posedge core_clk);
    core_reset_request = 1'b1;
    tick_after_reset = 1'b0;
    while (core_cycle % CORE_CYCLES_PER_SAMPLE != 19) @(posedge core_clk);
    core_reset_request = 1'b0;
    @(negedge core_rst);
    #1;
    if (!tick_after_reset) fail("no tick in the first cycle after the core reset");
    wait_samples(4);
    wait_service(0);
    wait_service(1);
    wait_samples(20);

    if (sync_pulses[0] != 1 || sync_pulses[1] != 0)
      fail($sformatf("sync_lost pulses %0d and %0d, expected 1 and 0", sync_pulses[0], sync_pulses[1]));
    if (ready_drops[0] != 2 || ready_drops[1] != 2)
      fail($sformatf("service drops %0d and %0d, expected 2 and 2", ready_drops[0], ready_drops[1]));
    if (hb_pulses[0] != hb_expected[0] || hb_pulses[1] != hb_expected[1] || hb_expected[0] + hb_expected[1] != 2)
      fail($sformatf("hb_error pulses %0d and %0d, expected %0d and %0d", hb_pulses[0], hb_pulses[1],
                     hb_expected[0], hb_expected[1]));
    if (groups_valid < 2000) fail($sformatf("only %0d valid groups checked", groups_valid));
    if (groups_stale < 4) fail($sformatf("only %0d groups read over a stale record", groups_stale));
    if (late_locks == 0) fail("no lane locked away from the first delay setting");
    if (worst_latency > LATENCY_LIMIT_NS) fail($sformatf("receive latency %.1f ns", worst_latency));

    $display("groups checked %0d, valid %0d, read over a stale record %0d, hb_error pulses %0d",
             groups_checked, groups_valid, groups_stale, hb_pulses[0] + hb_pulses[1]);
    $display("lanes locked away from setting 0: %0d, worst receive latency %.1f ns", late_locks, worst_latency);
    if (errors != 0) $fatal(1, "LINK TEST FAIL: %0d errors", errors);
    $display("LINK TEST PASS");
    $finish;
  end

  initial begin
    #(CONFIGS * 2 * TRAIN_LIMIT_NS + 1e6);
    $fatal(1, "LINK TEST FAIL: time-out");
  end
endmodule
