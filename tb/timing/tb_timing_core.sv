module tb_timing_core #(
  parameter int SKEW = 8,
  parameter int PERIOD = 64
);
  import tpc_pkg::*;

  localparam settings_t TEST_SETTINGS = '{
    hb_period:         13'(PERIOD),
    train_heartbeats:  8'd3,
    rejoin_heartbeats: 8'd2,
    skew_window:       6'(SKEW),
    link_enable:       8'hFF,
    pre_samples:       3'd2,
    post_samples:      4'd3,
    max_cluster:       8'd64,
    payload_limit:     11'd1472,
    port_share:        8'd205,
    deadline_us:       10'd500,
    min_pads:          6'd8,
    ped_shift:         4'd12,
    learn_shift:       4'd4,
    learn_samples:     16'd256,
    stuck_limit:       16'd1024,
    gap_limit:         32'd8,
    board_address:     4'd0
  };
  localparam int TRAIN = 3;
  localparam int REJOIN = 2;
  localparam int GAP_LIMIT = 8;
  localparam int RESET_RETURN_STABLE = 6000;        // replaced by the register value after reset
  localparam int RETURN_STABLE = 4000;
  localparam int TIMEOUT = 80000;
  localparam real LOSS_BOUND_NS = 275.0;
  localparam real LINK_TRAIN_NS = 10000.0;
  localparam int SWITCH_WINDOW = SKEW > 7 ? 7 : SKEW - 1;   // samples out of service before a switch
  localparam int REF_PER_FRAME = PERIOD * REF_CYCLES_PER_SAMPLE;

  // Data edge after the reference edge, +data_delay_ns=N to move it. With
  // +hold_phase the edge alternates from message to message between 0.5 ns
  // before and 0.5 ns after the rising core edge in the reference period, so
  // the receiver's sample choice moves message_valid by one core cycle.
  int  data_delay_ns = 6;
  real data_delay;
  bit  hold_phase;
  initial begin
    if (!$value$plusargs("data_delay_ns=%d", data_delay_ns)) data_delay_ns = 6;
    data_delay = real'(data_delay_ns);
    hold_phase = $test$plusargs("hold_phase");
  end

  // CHECK BOOKKEEPING
  int errors;
  int checks;
  string phase_name = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %t [%s] %s", $realtime, phase_name, message);
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected) fail($sformatf("%s: got %0d, expected %0d", what, actual, expected));
  endfunction

  // CLOCKS
  // The timing system runs from ts_fast (80 MHz). The reference pin is half of
  // it and can be stopped. The core PLL on the reference is modeled as ts_fast
  // itself, and the oscillator PLL runs 50 ppm slow on its own.
  logic ts_fast = 1'b0;
  logic ts_ref = 1'b0;
  logic ref_running = 1'b1;
  logic ref_clk;
  logic osc_fast = 1'b0;
  logic osc_clk = 1'b0;
  logic core_clk = 1'b0;
  logic word_clk_left = 1'b0;
  logic word_clk_right = 1'b0;
  logic tx_clk = 1'b0;
  logic [2:0] rx_clk = '0;
  longint ref_index = 0;                         // rising edges of ts_ref since time 0
  realtime last_ref_rise = 0;
  realtime last_core_rise = -100.0;

  initial begin
    #5;
    forever begin
      ts_fast = 1'b1;
      #6.25 ts_fast = 1'b0;
      #6.25;
    end
  end

  assign ref_clk = ts_ref && ref_running;
  always @(posedge ref_clk) last_ref_rise = $realtime;

  // 8 periods of 12500 and 12501 ps average 12500.625 ps, 50 ppm long.
  initial begin
    int step;
    step = 0;
    #3;
    forever begin
      osc_fast = 1'b1;
      #6.25 osc_fast = 1'b0;
      if (step % 8 < 5) #6.251;
      else              #6.250;
      step++;
    end
  end

  always @(posedge osc_fast) osc_clk <= !osc_clk;

  always #5 word_clk_left = !word_clk_left;
  always #5.1 word_clk_right = !word_clk_right;
  always #4 tx_clk = !tx_clk;
  always #4.01 rx_clk[0] = !rx_clk[0];
  always #4.02 rx_clk[1] = !rx_clk[1];
  always #3.99 rx_clk[2] = !rx_clk[2];

  // ref_index becomes B on the rising reference edge called edge B.
  logic [44:0] message_bits;
  longint      message_first = -1000;

  always @(posedge ts_fast) ts_ref <= !ts_ref;

  // Glitch-free clock select: a rising edge closer than 11 ns to the last one
  // is dropped, as a DCSC would stretch the cycle.
  logic use_local;

  always @(posedge ts_fast)
    if (!use_local && $realtime - last_core_rise > 11.0) begin
      last_core_rise = $realtime;
      core_clk = 1'b1;
    end

  always @(posedge osc_fast)
    if (use_local && $realtime - last_core_rise > 11.0) begin
      last_core_rise = $realtime;
      core_clk = 1'b1;
    end

  always @(posedge core_clk) begin
    #6.25;
    core_clk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic               core_rst;
  logic               osc_rst;
  logic               word_rst_left;
  logic               word_rst_right;
  logic [7:0]         link_rst;
  logic               tx_rst;
  logic [2:0]         rx_rst;
  logic [1:0]         main_locked = 2'b01;     // the oscillator chain's lock ends the power-up reset
  logic [1:0]         tx_locked = 2'b11;
  logic               word_clk_ready = 1'b1;
  logic [6:0]         domain_reset = '0;
  logic [7:0]         link_injected = '0;
  logic               core_request, tx_request, word_request_left, word_request_right;
  logic [7:0]         link_reset = '0;
  logic [31:0]        return_stable = 32'(RETURN_STABLE);
  logic               timing_data = 1'b0;
  logic [7:0]         link_ready = '0;
  logic [7:0]         link_out_of_sync = '0;
  logic [7:0][5:0]    link_loss_slot = '0;
  settings_t          settings_shadow = TEST_SETTINGS;
  settings_t          settings;
  table_write_t [7:0] table_write_in = '0;
  table_write_t [7:0] table_write;
  slot_t              slot;
  frame_info_t        frame_info;
  logic               slot_clock_switch;
  logic               slot_stale, slot_epoch, epoch;
  logic               command_valid = 1'b0;
  logic [2:0]         command_opcode = '0;
  logic [3:0]         command_address = '0;
  logic [6:0]         command_argument = '0;
  logic               command_accept;
  logic [1:0]         asic_cmd;
  logic               asic_clk_toggle;
  logic               timing_crc_error;
  logic               timing_type_error;
  logic               realignment;
  logic               gap_event;
  logic               restart_event;
  logic               clock_switch;
  logic               started, message_valid;
  logic [31:0]        message_count;
  logic [6:0]         domain_block;
  logic [2:0]         watchdog_block, rx_stopped = '0;

  timing_core #(
    .RESET_SETTINGS        (TEST_SETTINGS),
    .FIRST_MESSAGE_TIMEOUT (TIMEOUT),
    .RETURN_STABLE         (RESET_RETURN_STABLE)
  ) dut (.*);

  // TIMING SYSTEM
  always @(posedge ts_fast)
    if (!ts_ref) begin
      longint position;
      ref_index = ref_index + 1;
      position = ref_index - message_first;
      if (position >= 0 && position < 45) timing_data <= #(data_delay) message_bits[44 - position];
      else                                timing_data <= #(data_delay) 1'b0;
    end

  function automatic logic [44:0] make_message(int unsigned count, logic [3:0] kind_type, bit bad_crc);
    logic [35:0] body;
    logic [7:0]  crc;
    body = {kind_type, count};
    crc = CRC8_INIT;
    for (int i = 35; i >= 0; i--) crc = crc8_step(crc, body[i]);
    if (bad_crc) crc = crc ^ 8'h10;
    return {1'b1, body, crc};
  endfunction

  task automatic wait_ref(longint index);
    while (ref_index < index) @(posedge ts_fast);
  endtask

  function automatic realtime ref_time(longint index);
    return 5.0 + 25.0 * real'(index - 1);
  endfunction

  // MODEL OF BOARD TIME
  typedef struct {
    realtime     boundary_time;
    realtime     tick_time;                      // boundary tick from the receiver latency alone
    int unsigned count;
  } expected_message_t;

  typedef struct {
    int unsigned sample;
    bit          frame_start;
    int          in_frame;
    frame_info_t info;
    bit [7:0]    ready;                          // links ready through the whole board sample
    bit          moved;                          // its frame started at a moved boundary
    bit          tail;                           // before a moved boundary, its slot can be taken
    bit          before_switch;                  // within SWITCH_WINDOW before a clock switch
  } record_t;

  bit [7:0] board_ready_held;

  expected_message_t messages [$];
  record_t           records [$];

  bit          model_started;
  int unsigned model_sample;
  int          model_in_frame;
  int unsigned model_count;
  int unsigned model_frame_sample;
  int unsigned model_highest;
  bit          model_moved;
  int          tail_marks;
  int          model_boundaries;
  bit          model_return_training;
  frame_info_t model_info;
  int          switches_pending;
  bit          switched_to_reference;
  bit          local_in_advance;
  realtime     last_board_tick = 0;
  longint      core_cycles = 0;
  longint      last_tick_cycle = 0;
  longint      reset_release_cycle = 0;
  bit          expect_timeout_start;
  int          forced_phase_changes;
  int          boundary_offset_max = -1000;
  int          messages_sent;
  int          phase_holds [2];                // boundary due a cycle before, after the own tick
  int          realignment_checks;

  // A message for the boundary at reference edge B starts on edge B - 60 and
  // its last CRC bit goes out on edge B - 16. Kind 1 has a bad CRC and kind 2
  // a foreign type. The model expects only good messages that arrive while the
  // core runs on the reference. A data edge in the second half of the
  // reference period puts the tick one core cycle after edge B.
  task automatic send(longint boundary, int unsigned count, int kind = 0);
    int unsigned sent_count;
    realtime     tick_time;
    sent_count = count;
    if ($test$plusargs("bad_count") && phase_name == "ahead") sent_count = count + 1;
    wait_ref(boundary - 61);
    if (hold_phase) data_delay = messages_sent % 2 ? 13.0 : 12.0;
    messages_sent++;
    message_bits  = make_message(sent_count, kind == 2 ? 4'd2 : TIMING_TYPE_HEARTBEAT, kind == 1);
    message_first = boundary - 60;
    tick_time = ref_time(boundary) + (data_delay > 12.5 ? 12.5 : 0.0);
    wait_ref(boundary - 15);
    if (kind == 0 && !dut.local_last) messages.push_back('{ref_time(boundary), tick_time, count});
  endtask

  function automatic bit later(int unsigned a, int unsigned b);
    return int'(a - b) > 0;
  endfunction

  function automatic void model_frame(bit restart, bit hold, int gap);
    model_boundaries = model_boundaries + (model_boundaries < 255 ? 1 : 0);
    if (model_boundaries >= TRAIN) model_return_training = 1'b0;
    model_info = '{
      heartbeat:     model_count,
      local_clock:   local_in_advance || model_return_training,
      count_restart: restart,
      force_empty:   model_boundaries < TRAIN,
      hold:          hold,
      gap_frames:    8'(gap)
    };
  endfunction

  // A boundary whose tick falls within one core cycle of the generator's own
  // tick is taken at the own tick, with no realignment. Any other boundary
  // moves the tick to where the receiver puts it.
  realtime previous_tick_time;

  task automatic model_step(realtime tick_time);
    bit          forced;
    bit          on_own_tick;
    bit          moved_phase;
    bit          expect_realignment;
    int unsigned count;
    int unsigned sample_before;
    int          difference;
    int          span;
    realtime     own_time;
    realtime     expected_time;

    forced = 1'b0;
    moved_phase = 1'b0;
    own_time = previous_tick_time + CORE_CYCLES_PER_SAMPLE * 12.5;
    previous_tick_time = tick_time;
    if (messages.size() > 0 && messages[0].tick_time <= tick_time + 13.5) begin
      span = int'(tick_time - messages[0].boundary_time);
      if (span > boundary_offset_max) boundary_offset_max = span;
      on_own_tick = model_started && messages[0].tick_time > own_time - 13.0 &&
                    messages[0].tick_time < own_time + 13.0;
      expected_time = on_own_tick ? own_time : messages[0].tick_time;
      moved_phase = !on_own_tick;
      if (on_own_tick && messages[0].tick_time != own_time) phase_holds[messages[0].tick_time > own_time]++;
      checks++;
      if (tick_time < expected_time - 1.0 || tick_time > expected_time + 1.0)
        fail($sformatf("boundary tick %0.1f ns after the reference edge, expected %0.1f ns",
                       tick_time - messages[0].boundary_time, expected_time - messages[0].boundary_time));
      forced = 1'b1;
      count = messages[0].count;
      void'(messages.pop_front());
    end
    sample_before = model_sample;
    expect_realignment = 1'b0;

    if (switches_pending > 0 && model_started) begin
      model_boundaries = 0;
      if (switched_to_reference) model_return_training = 1'b1;
    end
    switches_pending = 0;
    switched_to_reference = 1'b0;

    if (!model_started) begin
      // The generator counts TIMEOUT cycles from the first edge out of reset
      // and starts on the next free tick, seen here one cycle later.
      if (!forced && !(expect_timeout_start && core_cycles - reset_release_cycle >= TIMEOUT + 1)) return;
      if (!forced) count = 0;
      model_started = 1'b1;
      model_sample = 0;
      model_in_frame = 0;
      model_count = count;
      model_frame_sample = 0;
      model_highest = count;
      model_moved = 1'b0;
      model_boundaries = -1;
      model_frame(1'b0, 1'b0, 0);
    end else if (forced) begin
      int unsigned expected;
      int unsigned base;
      bit restart;
      bit hold;
      int gap;
      expected = model_count + 1;
      difference = int'(count - expected);
      restart = (difference > GAP_LIMIT) || (difference < -GAP_LIMIT);
      hold = 1'b0;
      gap = 0;
      if (restart) model_highest = count;
      else if (later(count, model_highest)) begin
        base = later(model_count, model_highest) ? model_count : model_highest;
        gap = int'(count - 1 - base);
        model_highest = count;
      end else hold = 1'b1;
      model_sample = model_frame_sample + PERIOD * (count - model_count);
      model_frame_sample = model_sample;
      model_in_frame = 0;
      model_count = count;
      model_frame(restart, hold, gap);
      if (core_cycles - last_tick_cycle != CORE_CYCLES_PER_SAMPLE) forced_phase_changes++;
      expect_realignment = difference != 0 || model_sample != sample_before + 1 || moved_phase;
      model_moved = model_sample != sample_before + 1;
    end else begin
      model_sample++;
      model_in_frame++;
      if (model_in_frame >= PERIOD) begin
        model_in_frame = 0;
        model_moved = 1'b0;
        model_count++;
        model_frame_sample = model_sample;
        if (later(model_count, model_highest)) begin
          model_highest = model_count;
          model_frame(1'b0, 1'b0, 0);
        end else begin
          model_frame(1'b0, 1'b1, 0);
        end
      end
    end

    // tick spacing
    if (model_started && records.size() > 0) begin
      checks++;
      if (!forced && core_cycles - last_tick_cycle != CORE_CYCLES_PER_SAMPLE)
        fail($sformatf("free tick after %0d cycles", core_cycles - last_tick_cycle));
      if (forced && (core_cycles - last_tick_cycle < 20 || core_cycles - last_tick_cycle > 39))
        fail($sformatf("forced tick after %0d cycles", core_cycles - last_tick_cycle));
    end

    if (model_started) begin
      realignment_checks++;
      expect_equal(realignment, expect_realignment, "realignment at the tick");
    end
    expect_equal(dut.heartbeat.board_sample, model_sample, "board sample");
    expect_equal(dut.heartbeat.sample_in_frame, model_in_frame, "board sample in frame");
    expect_equal(dut.heartbeat.frame_start, model_in_frame == 0, "board frame start");
    if (model_in_frame == 0) begin
      checks++;
      if (dut.heartbeat.frame_info != model_info)
        fail($sformatf("board frame info %p, expected %p", dut.heartbeat.frame_info, model_info));
    end
    records.push_back('{model_sample, model_in_frame == 0, model_in_frame, model_info,
                        board_ready_held & dut.ready, model_moved, 1'b0, 1'b0});

    // The tail of a moved boundary N: the sample m records back is still to be read, and is
    // stale when it lies 3 to SKEW - m - 1 slots after N.
    if (model_moved && model_in_frame == 0)
      for (int back = 1; back <= SKEW - STALE_SAMPLES && back < records.size(); back++) begin
        int unsigned offset;
        offset = (records[records.size() - 1 - back].sample - model_sample) % 64;
        if (offset >= STALE_SAMPLES - 1 && offset <= SKEW - back - 1) begin
          records[records.size() - 1 - back].tail = 1'b1;
          tail_marks++;
        end
      end
  endtask

  // BOARD TIME CHECKS
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (dut.core_rst) begin
      model_started <= 1'b0;
      records.delete();
      messages.delete();
      reset_release_cycle <= core_cycles + 1;
      last_tick_cycle <= core_cycles;
    end else begin
      if (dut.heartbeat.tick) begin
        model_step(last_board_tick);
        if (model_started) last_tick_cycle <= core_cycles;
      end
      board_ready_held = dut.heartbeat.tick ? dut.ready : board_ready_held & dut.ready;
      if (dut.clock_switch) begin
        switches_pending++;
        switched_to_reference = !dut.local_last;
        // the switch flags the record of this tick, or else the next one
        for (int back = 1; back <= SWITCH_WINDOW; back++) begin
          int index;
          index = records.size() - back - (dut.heartbeat.tick ? 1 : 0);
          if (index >= 0) records[index].before_switch = 1'b1;
        end
      end
      local_in_advance <= dut.local_last;
    end
  end

  always @(posedge dut.heartbeat.tick) last_board_tick = $realtime;

  // PROCESSING SLOT CHECKS
  // The expected service of a slot is worked out in the cycle of the
  // processing tick, from the synchronized ready bits and the shadow enable
  // that the core sees in that cycle, and compared with the slot one cycle
  // later.
  int          slots;
  int          tail_slots;
  int          boundaries_seen;
  int          first_entry [8];
  bit          entered_once [8];
  int          since_loss [8];
  bit          in_training;
  bit          switch_waiting;
  bit [7:0]    dropped_since_tick;
  bit          switch_since_tick;
  bit [7:0]    expected_service;
  bit [7:0]    expected_start;
  bit [7:0]    previous_service;
  bit          service_due;
  frame_info_t directed [$];
  int          switch_flags_seen;
  int          holds_seen;
  int          switches_seen;

  always @(posedge core_clk) begin
    if (dut.core_rst) begin
      slots = 0;
      boundaries_seen = 0;
      in_training = 1'b1;
      switch_waiting = 1'b0;
      service_due = 1'b0;
      previous_service = '0;
      dropped_since_tick = '0;
      switch_since_tick = 1'b0;
      for (int link = 0; link < 8; link++) since_loss[link] = 255;
    end else begin
      // slot against the board record SKEW samples back
      if (slot.tick) begin
        record_t expected;
        checks++;
        if (slots >= records.size() || records.size() != slots + SKEW + 1) begin
          fail($sformatf("slot %0d arrived with %0d board samples recorded", slots, records.size()));
        end else begin
          expected = records[slots];
          expect_equal(slot.sample, expected.sample, "slot sample");
          expect_equal(slot.pos.frame_start, expected.frame_start, "slot frame start");
          expect_equal(slot.pos.sample_in_frame, expected.in_frame, "slot sample in frame");
          expect_equal(slot_stale, expected.moved && expected.in_frame < STALE_SAMPLES || expected.tail,
                       $sformatf("slot stale, sample %0d", expected.sample));
          if (expected.tail && slot_stale) tail_slots++;
          if (expected.frame_start) begin
            checks++;
            if (frame_info != expected.info)
              fail($sformatf("slot frame info %p, expected %p", frame_info, expected.info));
          end
        end

        if (slot.pos.frame_start && directed.size() > 0 && directed[0].heartbeat == frame_info.heartbeat) begin
          checks++;
          if (frame_info != directed[0])
            fail($sformatf("frame %0d info %p, rule gives %p", frame_info.heartbeat, frame_info, directed[0]));
          void'(directed.pop_front());
        end

        checks++;
        if (!service_due) fail("slot without a processing tick");
        for (int link = 0; link < 8; link++) begin
          expect_equal(slot.in_service[link], expected_service[link], $sformatf("link %0d in service", link));
          expect_equal(slot.service_start[link], expected_start[link], $sformatf("link %0d service start", link));
          if (slot.service_start[link] && !entered_once[link]) begin
            entered_once[link] = 1'b1;
            first_entry[link] = boundaries_seen;
          end
        end
        if (slot_clock_switch) switch_flags_seen++;
        if (slot.pos.frame_start && frame_info.hold) holds_seen++;
        previous_service = slot.in_service;
        if ((slot.pos.frame_start || slot_clock_switch) && $test$plusargs("trace"))
          $display("%t slot %0d switch %0d sample %0d frame %0d force_empty %0d local %0d hold %0d gap %0d restart %0d service %02h start %02h ready %02h",
                   $realtime, slots, slot_clock_switch, slot.sample, frame_info.heartbeat, frame_info.force_empty, frame_info.local_clock,
                   frame_info.hold, frame_info.gap_frames, frame_info.count_restart, slot.in_service,
                   slot.service_start, dut.ready);
        if (slot.pos.frame_start) boundaries_seen++;
        slots++;
        service_due = 1'b0;
      end

      // service rules at the processing tick
      if (dut.sequence_unit.proc_tick && slots < records.size()) begin
        bit [7:0] ready_now;
        bit [7:0] enable;
        bit       boundary;
        bit       switch_now;
        bit       end_of_training;
        boundary = records[slots].frame_start;
        switch_now = switch_since_tick || (clock_switch && dut.heartbeat.started);
        // readiness recorded with the processed sample, a skew window earlier
        ready_now = records[slots].before_switch ? 8'h00 : records[slots].ready;
        enable = boundary ? settings_shadow.link_enable : 8'hFF;
        end_of_training = 1'b0;
        if (switch_now) begin
          in_training = 1'b1;
          switch_waiting = 1'b1;
        end else if (dut.sequence_unit.record_out.clock_switch && switch_waiting) begin
          switch_waiting = 1'b0;
        end else if (boundary && in_training && !switch_waiting && !records[slots].info.force_empty) begin
          in_training = 1'b0;
          end_of_training = 1'b1;
        end
        for (int link = 0; link < 8; link++) begin
          bit kept;
          if (boundary && since_loss[link] < 255) since_loss[link]++;
          if (end_of_training) since_loss[link] = 255;
          if (previous_service[link] && !ready_now[link] && !in_training && !switch_now) since_loss[link] = 0;
          kept = previous_service[link] && ready_now[link] && !dut.sequence_unit.record_out.clock_switch &&
                 enable[link];
          expected_start[link] = boundary && !kept && ready_now[link] && enable[link] && !in_training &&
                                 since_loss[link] >= REJOIN;
          expected_service[link] = kept || expected_start[link];
        end
        service_due = 1'b1;
        dropped_since_tick = '0;
        switch_since_tick = 1'b0;
      end else begin
        dropped_since_tick |= ~dut.ready;
        if (clock_switch && dut.heartbeat.started) switch_since_tick = 1'b1;
      end
      if (clock_switch && dut.heartbeat.started) switches_seen++;
    end
  end

  // SETTINGS TIMING
  settings_t settings_last;
  bit        boundary_last;

  always @(posedge core_clk) begin
    if (!dut.core_rst && settings != settings_last) begin
      checks++;
      if (!boundary_last) fail("settings changed outside the cycle after a boundary tick");
    end
    settings_last <= settings;
    boundary_last <= slot.tick && slot.pos.frame_start;
  end

  // ASIC COMMAND DECODER
  // Each line is read on every rising ASIC clock edge. The bit read there was
  // driven on the edge before, so the parity bit is latched one edge after
  // it appears on the line.
  typedef struct {
    longint latch_edge;
    int     argument;
  } command_t;

  longint   asic_edges;
  logic [1:0] line_last;
  int       line_bits [2];
  logic [15:0] line_word [2];
  command_t syncs [$];
  command_t last_heartbeat;
  int       sync_count;
  int       heartbeat_count;
  int       reset_commands;
  int       sync_landings;
  int       heartbeat_checks;

  bit realigned_since_sync;
  always @(posedge core_clk) if (realignment) realigned_since_sync <= 1'b1;

  always @(posedge asic_clk_toggle) begin
    #1;
    asic_edges++;
    if (dut.core_rst) begin
      line_bits[0] = 0;
      line_bits[1] = 0;
    end
    for (int line = 0; line < 2; line++) begin
      if (line_bits[line] == 0) begin
        if (line_last[line]) begin
          line_word[line] = 16'h1;
          line_bits[line] = 1;
        end
      end else begin
        line_word[line] = {line_word[line][14:0], line_last[line]};
        line_bits[line]++;
      end
      if (line_bits[line] == 16) begin
        logic [15:0] word;
        word = line_word[line];
        line_bits[line] = 0;
        if ($test$plusargs("trace")) $display("%t line %0d command %04h", $realtime, line, word);
        checks++;
        if (^word) fail($sformatf("command %04h on line %0d has bad parity", word, line));
        if (word[11:8] == CMD_BROADCAST && line == 1 && line_word[0] != word)
          fail("broadcast differs between the lines");
        if (line == 0 || word[11:8] != CMD_BROADCAST) begin
          case (word[14:12])
            CMD_SYNC: begin
              syncs.push_back('{asic_edges + 10, int'(word[7:1])});
              sync_count++;
            end
            CMD_HEARTBEAT: begin
              last_heartbeat = '{asic_edges, int'(word[7:1])};
              heartbeat_count++;
            end
            CMD_RESET: begin
              reset_commands++;
              expect_equal(line, 1, "line of the RESET for ASIC 5");
              expect_equal(word[11:8], 5, "RESET address");
            end
            default: fail($sformatf("unexpected command %04h", word));
          endcase
        end
      end
    end
    line_last = asic_cmd;

    // the SYNC tag lands on a board tick
    while (syncs.size() > 0 && syncs[0].latch_edge <= asic_edges) begin
      checks++;
      if (syncs[0].latch_edge == asic_edges) begin
        sync_landings++;
        if (!dut.heartbeat.tick || dut.heartbeat.board_sample[6:0] != 7'(syncs[0].argument))
          if (!realigned_since_sync)
            fail($sformatf("SYNC tag %0d lands on board sample %0d (tick %0d)", syncs[0].argument,
                           dut.heartbeat.board_sample, dut.heartbeat.tick));
      end
      void'(syncs.pop_front());
      realigned_since_sync = 1'b0;
    end
  end

  // Every boundary that a message did not move was announced by HEARTBEAT at
  // least two samples (20 ASIC clocks) before.
  always @(posedge core_clk)
    if (dut.heartbeat.tick && dut.heartbeat.frame_start && !realignment && dut.heartbeat.board_sample != 0) begin
      checks++;
      heartbeat_checks++;
      if (last_heartbeat.argument != int'(dut.heartbeat.board_sample[6:0]) ||
          asic_edges - last_heartbeat.latch_edge < 20)
        fail($sformatf("HEARTBEAT %0d latched %0d ASIC clocks before boundary sample %0d",
                       last_heartbeat.argument, asic_edges - last_heartbeat.latch_edge,
                       dut.heartbeat.board_sample));
    end

  // HEARTBEAT announces only the generator's own boundary: it starts four samples before the
  // end of the frame and carries the tag of the sample after it. A boundary that a message
  // moved is therefore not announced, and a HEARTBEAT already sent for the own boundary
  // still carries the tag in the old numbering. The model marks its stimulus by this rule.
  int          moved_checks;
  int          moved_after_heartbeat;
  int          heartbeat_starts;
  logic [31:0] own_boundary;                     // sample after the last frame, old numbering
  longint      boundary_edge;

  always @(posedge core_clk) begin
    if (!dut.core_rst && dut.commands.start && dut.commands.opcode == CMD_HEARTBEAT) begin
      checks++;
      heartbeat_starts++;
      if (dut.heartbeat.sample_in_frame != 12'(PERIOD - 4) || dut.commands.argument != 7'(dut.heartbeat.board_sample + 4))
        fail($sformatf("HEARTBEAT %0d started in board sample %0d, %0d into its frame",
                       dut.commands.argument, dut.heartbeat.board_sample, dut.heartbeat.sample_in_frame));
    end

    if (dut.heartbeat.tick && dut.heartbeat.frame_start && realignment &&
        dut.heartbeat.board_sample != 0) begin
      checks++;
      moved_checks++;
      if (last_heartbeat.latch_edge > boundary_edge && last_heartbeat.argument != int'(own_boundary[6:0])) begin
        fail($sformatf("moved boundary sample %0d: HEARTBEAT %0d latched since the last boundary, own boundary %0d",
                       dut.heartbeat.board_sample, last_heartbeat.argument, own_boundary));
      end
      if (last_heartbeat.latch_edge > boundary_edge) moved_after_heartbeat++;
      checks++;
      if (last_heartbeat.argument == int'(dut.heartbeat.board_sample[6:0]) &&
          dut.heartbeat.board_sample[6:0] != own_boundary[6:0])
        fail($sformatf("moved boundary sample %0d announced by HEARTBEAT %0d", dut.heartbeat.board_sample,
                       last_heartbeat.argument));
    end
    if (dut.heartbeat.tick && dut.heartbeat.frame_start) begin
      own_boundary <= dut.heartbeat.board_sample + 32'(PERIOD);
      boundary_edge <= asic_edges;
    end
  end

  // Every ASIC clock edge that the command shifter counts is its own rising
  // edge at the pin, so no two come in consecutive core cycles.
  logic edge_last;
  int   edges_merged;

  always @(posedge core_clk) begin
    if (!dut.core_rst && dut.asic_edge && edge_last) begin
      edges_merged++;
      fail($sformatf("ASIC clock edges in consecutive core cycles at board sample %0d",
                     dut.heartbeat.board_sample));
    end
    edge_last <= dut.asic_edge && !dut.core_rst;
  end

  // No command is taken while the core is in reset.
  int     accepts;
  longint accept_cycle;
  always @(posedge core_clk) begin
    if (command_accept && dut.core_rst) fail("command accepted in reset");
    if (command_accept) begin
      accepts++;
      accept_cycle = core_cycles;
    end
  end

  logic [7:0] link_rst_seen;
  always @(posedge word_clk_left or posedge word_clk_right) link_rst_seen |= link_rst;

  // LINK MODEL
  // A link trains for LINK_TRAIN_NS after its reset ends, unless it is held
  // down by the scenario.
  bit [7:0] link_down;
  realtime  link_free_since [8];

  always @(posedge word_clk_left)
    for (int link = 0; link < 8; link++) begin
      if (link_rst[link] || link_down[link]) begin
        link_ready[link] <= 1'b0;
        link_free_since[link] = $realtime;
      end else if ($realtime - link_free_since[link] > LINK_TRAIN_NS) begin
        link_ready[link] <= 1'b1;
      end
    end

  // CLOCK LOSS TIMING
  realtime loss_detect_ns;
  realtime loss_detect_max_ns;
  realtime return_detect_ns;
  realtime ref_back_at;

  always @(posedge use_local) begin
    loss_detect_ns = $realtime - last_ref_rise;
    if (loss_detect_ns > loss_detect_max_ns) loss_detect_max_ns = loss_detect_ns;
    checks++;
    if (loss_detect_ns > LOSS_BOUND_NS)
      fail($sformatf("clock loss detected %0.1f ns after the last reference edge", loss_detect_ns));
  end


  // STATUS COUNTS
  int crc_errors;
  int type_errors;
  int realignments;
  int gaps;
  int restarts;

  always @(posedge core_clk) begin
    crc_errors   += timing_crc_error;
    type_errors  += timing_type_error;
    realignments += realignment;
    gaps         += gap_event;
    restarts     += restart_event;
  end

  // SCENARIO
  task automatic lose_reference(longint stop_index, realtime outage_ns);
    phase_name = "clock loss";
    wait_ref(stop_index);
    @(negedge ts_ref);
    ref_running = 1'b0;
    #(outage_ns);
    phase_name = "clock return";
    ref_running = 1'b1;
    ref_back_at = $realtime;
    wait (!use_local);
    return_detect_ns = $realtime - ref_back_at;
    checks++;
    if (return_detect_ns < RETURN_STABLE * 25.0 || return_detect_ns > RETURN_STABLE * 25.0 + 500.0)
      fail($sformatf("switched back %0.1f ns after the reference returned", return_detect_ns));
  endtask

  function automatic frame_info_t rule(int unsigned count, bit restart, bit hold, int gap);
    return '{heartbeat: count, local_clock: 1'b0, count_restart: restart, force_empty: 1'b0, hold: hold,
             gap_frames: 8'(gap)};
  endfunction

  initial begin
    longint      boundary;
    int unsigned count;
    int          sync_before;

    $timeformat(-9, 1, " ns", 12);
    #200 main_locked[1] = 1'b1;

    // regular heartbeats from count 1000, links enter after the training time
    phase_name = "regular";
    boundary = 2000;
    count = 1000;
    link_down[6] = 1'b1;
    for (int frame = 0; frame < 6; frame++) begin
      send(boundary, count);
      boundary += REF_PER_FRAME;
      count++;
    end
    for (int link = 0; link < 8; link++)
      if (link != 6) expect_equal(first_entry[link], TRAIN, $sformatf("first boundary in service, link %0d", link));
    link_down[6] = 1'b0;

    // missing message, the generator free-runs through frame 1006
    phase_name = "missing";
    boundary += REF_PER_FRAME;
    count++;

    // three counts ahead: frame 1010 with three gap frames before it
    phase_name = "ahead";
    sync_before = sync_count;
    directed.push_back(rule(count + 3, 1'b0, 1'b0, 3));
    send(boundary, count + 3);
    count += 4;
    boundary += REF_PER_FRAME;
    send(boundary, count);
    expect_equal(sync_count - sync_before, 1, "SYNC after the count jump");

    // two counts behind: frames 1010 and 1011 are held, 1012 is sent
    phase_name = "behind";
    boundary += REF_PER_FRAME;
    count++;
    directed.push_back(rule(count - 2, 1'b0, 1'b1, 0));
    send(boundary, count - 2);
    boundary += REF_PER_FRAME;
    count--;
    send(boundary, count);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);

    // a link drops for 5 us and rejoins two boundaries later
    phase_name = "link drop";
    link_down[3] = 1'b1;
    #5000 link_down[3] = 1'b0;

    // a register reset of link 2 alone
    phase_name = "link reset";
    link_rst_seen = '0;
    @(negedge core_clk) link_reset = 8'h04;
    @(negedge core_clk) link_reset = 8'h00;
    repeat (8) @(negedge word_clk_left);
    expect_equal(link_rst_seen, 8'h04, "links reset by a reset of link 2");
    expect_equal(link_rst, 8'h00, "link resets after release");

    // beyond the gap limit: restart flag, nothing held
    phase_name = "restart";
    boundary += REF_PER_FRAME;
    count += 101;
    directed.push_back(rule(count, 1'b1, 1'b0, 0));
    send(boundary, count);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);

    // a message half way through a frame and half way through a sample
    phase_name = "realign";
    sync_before = sync_count;
    boundary += REF_PER_FRAME / 2 + 5;
    count++;
    send(boundary, count);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);
    expect_equal(sync_count - sync_before, 1, "SYNC after the realignment");

    // a message two samples before the own boundary, after its HEARTBEAT has gone out
    phase_name = "late move";
    sync_before = sync_count;
    boundary += REF_PER_FRAME - 2 * REF_CYCLES_PER_SAMPLE;
    count++;
    send(boundary, count);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);
    expect_equal(sync_count - sync_before, 1, "SYNC after the late move");

    // five samples behind with the count of the next frame, so the numbering steps on by 59 and
    // takes the slots of the cut frame's last two samples before they are read
    phase_name = "behind by 5";
    boundary += REF_PER_FRAME + 5 * REF_CYCLES_PER_SAMPLE;
    count += 2;
    send(boundary, count);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);

    // corrupted and foreign messages are dropped and counted
    phase_name = "bad messages";
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count, 1);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count, 2);
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);
    expect_equal(crc_errors, 1, "timing CRC errors");
    expect_equal(type_errors, 1, "timing type errors");

    // a RESET command for ASIC 5 goes out on the second line only
    phase_name = "command";
    @(negedge core_clk);
    command_address = 4'd5;
    command_opcode = CMD_RESET;
    command_valid = 1'b1;
    do @(negedge core_clk); while (!command_accept);
    @(negedge core_clk) command_valid = 1'b0;

    // link 1 disabled by a settings write in mid-frame, enabled again
    phase_name = "settings";
    @(negedge core_clk) settings_shadow.link_enable = 8'hFD;
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);
    expect_equal(slot.in_service[1], 0, "link 1 after disable");
    @(negedge core_clk) settings_shadow.link_enable = 8'hFF;
    boundary += REF_PER_FRAME;
    count++;
    send(boundary, count);

    // reference lost in mid-frame, back after 200 us, stable for RETURN_STABLE,
    // and the timing system's count is then two ahead of ours
    lose_reference(boundary + 237, 200000.0);
    phase_name = "ahead after return";
    while (boundary < ref_index + 100) begin
      boundary += REF_PER_FRAME;
      count++;
    end
    count += 2;
    send(boundary, count);
    for (int frame = 0; frame < TRAIN + 3; frame++) begin
      boundary += REF_PER_FRAME;
      count++;
      send(boundary, count);
    end

    // lost again for 150 us, and now the count is two behind: two frames held
    lose_reference(boundary + 411, 150000.0);
    phase_name = "behind after return";
    while (boundary < ref_index + 100) begin
      boundary += REF_PER_FRAME;
      count++;
    end
    count -= 2;
    send(boundary, count);
    for (int frame = 0; frame < TRAIN + 3; frame++) begin
      boundary += REF_PER_FRAME;
      count++;
      send(boundary, count);
    end

    // both main PLLs out of lock in mid-frame reset the core with a command
    // waiting, then no messages: numbering starts on the timeout and the
    // command leaves after the reset
    phase_name = "timeout";
    #3000;
    main_locked = 2'b00;
    wait (dut.core_rst);
    @(negedge core_clk);
    command_valid = 1'b1;
    accepts = 0;
    #100 main_locked = 2'b11;
    do @(negedge core_clk); while (!command_accept);
    @(negedge core_clk) command_valid = 1'b0;
    expect_equal(accepts, 1, "commands accepted after reset");
    checks++;
    if (accept_cycle - reset_release_cycle > 8)
      fail($sformatf("command waiting through reset taken %0d cycles after release", accept_cycle - reset_release_cycle));
    expect_timeout_start = 1'b1;
    #1200000;
    expect_equal(dut.heartbeat.started, 1, "started after the first-message timeout");
    #20000;

    // SUMMARY
    phase_name = "summary";
    expect_equal(messages.size(), 0, "messages left without a boundary");
    checks++;
    if (forced_phase_changes < 1) fail("no realignment changed the sample phase");
    checks++;
    if (moved_checks < 1 || moved_after_heartbeat < 1 || heartbeat_starts < 40)
      fail($sformatf("%0d moved boundaries, %0d of them after a HEARTBEAT, %0d HEARTBEAT commands checked",
                     moved_checks, moved_after_heartbeat, heartbeat_starts));
    checks++;
    if (hold_phase && (phase_holds[0] < 2 || phase_holds[1] < 2))
      fail($sformatf("only %0d boundaries a core cycle early and %0d late", phase_holds[0], phase_holds[1]));
    checks++;
    if (sync_count < 4) fail($sformatf("only %0d SYNC commands", sync_count));
    expect_equal(reset_commands, 2, "RESET commands");
    checks++;
    if (gaps != 2 || restarts != 1) fail($sformatf("%0d gap events and %0d restarts", gaps, restarts));
    checks++;
    if (tail_slots < 2) fail($sformatf("only %0d slots in the tail of a moved boundary", tail_slots));
    expect_equal(directed.size(), 0, "directed frames not processed");
    expect_equal(switch_flags_seen, 4, "slots flagged with a clock switch");
    expect_equal(switches_seen, 4, "clock switches");
    expect_equal(holds_seen, 4, "held frames");

    $display("clock loss detected at most %0.1f ns after the last reference edge (bound %0.1f ns)",
             loss_detect_max_ns, LOSS_BOUND_NS);
    $display("switched back %0.1f ns after the reference returned", return_detect_ns);
    $display("boundary tick at most %0d ns after the reference edge of the boundary", boundary_offset_max);
    $display("slots %0d, SYNC %0d (%0d landings checked), HEARTBEAT %0d (%0d boundaries checked)", slots,
             sync_count, sync_landings, heartbeat_count, heartbeat_checks);
    $display("realignments %0d, phase changes %0d, gap events %0d, restarts %0d, %0d moved boundaries checked (%0d after a HEARTBEAT)",
             realignments, forced_phase_changes, gaps, restarts, moved_checks, moved_after_heartbeat);
    $display("%0d slots stale in the tail of a moved boundary (%0d marked)", tail_slots, tail_marks);
    $display("%0d ticks checked for a realignment, boundaries taken at the own tick: %0d a core cycle early, %0d late",
             realignment_checks, phase_holds[0], phase_holds[1]);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 1000) begin
      $display("PASS tb_timing_core");
      $finish;
    end else begin
      $display("FAIL tb_timing_core");
      $fatal(1, "tb_timing_core failed");
    end
  end

  // about 40 frames of messages, two outages and the first-message timeout
  initial begin
    #(3000000.0 + 60.0 * PERIOD * 250.0);
    $display("FAIL tb_timing_core: time-out");
    $fatal(1, "time-out");
  end
endmodule
