// Stale flags of the sequencer around moved boundaries, at several skew windows.
module tb_sequencer_tail;
  import tpc_pkg::*;

  localparam int WINDOWS = 5;
  localparam int WINDOW [WINDOWS] = '{4, 5, 8, 14, 32};
  localparam int TICK_CYCLES = CORE_CYCLES_PER_SAMPLE;
  localparam int RANDOM_MOVES = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  // BOARD SAMPLES
  logic        tick = 1'b0;
  logic [31:0] board_sample = '0;
  logic        frame_start = 1'b0;
  logic        frame_moved = 1'b0;

  typedef struct {
    int unsigned sample;
    bit          moved_frame;                    // its frame started at a moved boundary
    int          in_frame;
    bit          moved_start;
  } record_t;

  record_t records [$];
  int      moves;
  int      close_moves;                          // within 28 samples of the move before

  // STIMULUS
  // One board sample every 20 cycles. A move jumps the numbering and starts a frame, and
  // another frame starts every 64 samples. Moves are at least four samples apart.
  int unsigned next_sample;
  int          in_frame;
  bit          moved_frame;
  int          since_move;

  task automatic board_tick(int unsigned sample, bit start, bit moved);
    @(negedge clk);
    tick         = 1'b1;
    board_sample = sample;
    frame_start  = start;
    frame_moved  = start ? moved : frame_moved;
    if (start) begin
      in_frame    = 0;
      moved_frame = moved;
    end
    records.push_back('{sample, moved_frame, in_frame, start && moved});
    if (start && moved) begin
      moves++;
      if (since_move < 28) close_moves++;
      since_move = 0;
    end else begin
      since_move++;
    end
    in_frame++;
    next_sample = sample + 1;
    @(negedge clk) tick = 1'b0;
    repeat (TICK_CYCLES - 2) @(negedge clk);
  endtask

  task automatic run_on(int samples);
    repeat (samples) board_tick(next_sample, in_frame >= 64, 1'b0);
  endtask

  task automatic move(int jump);
    board_tick(next_sample + jump, 1'b1, jump != 0);
  endtask

  // DEVICES UNDER TEST
  settings_t   shadow;
  logic [WINDOWS-1:0] slot_stale;
  slot_t       slot [WINDOWS];

  int errors;
  int checks;
  int tail_seen [WINDOWS];
  bit directed_seen;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %t %s", $realtime, message);
  endfunction

  // The sample k records back from a moved boundary N is stale when it lies 3 to
  // window - k - 1 slots after N, as the specification's rule states it.
  function automatic bit expected_stale(int index, int window);
    if (records[index].moved_frame && records[index].in_frame < STALE_SAMPLES) return 1'b1;
    for (int back = 1; back <= window - STALE_SAMPLES && index + back < records.size(); back++)
      if (records[index + back].moved_start) begin
        int unsigned offset;
        offset = (records[index].sample - records[index + back].sample) % 64;
        if (offset >= STALE_SAMPLES - 1 && offset <= window - back - 1) return 1'b1;
      end
    return 1'b0;
  endfunction

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    localparam settings_t SETTINGS = '{
      hb_period:         13'd64,
      train_heartbeats:  8'd0,
      rejoin_heartbeats: 8'd2,
      skew_window:       6'(WINDOW[w]),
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
      gap_limit:         32'd64,
      board_address:     4'd0
    };

    frame_info_t frame_info;
    logic        slot_epoch, slot_clock_switch;
    settings_t   settings;
    int          slots;

    sequencer #(.RESET_SETTINGS(SETTINGS)) dut (
      .clk               (clk),
      .rst               (rst),
      .tick              (tick),
      .started           (!rst),
      .board_sample      (board_sample),
      .frame_start       (frame_start),
      .board_frame_info  ('0),
      .frame_moved       (frame_moved),
      .epoch             (1'b0),
      .clock_switch      (1'b0),
      .link_ready        (8'hFF),
      .settings_shadow   (SETTINGS),
      .slot              (slot[w]),
      .frame_info        (frame_info),
      .slot_stale        (slot_stale[w]),
      .slot_epoch        (slot_epoch),
      .slot_clock_switch (slot_clock_switch),
      .settings          (settings)
    );

    always @(posedge clk)
      if (!rst && slot[w].tick) begin
        bit expected;
        checks++;
        if (slots >= records.size()) begin
          fail($sformatf("window %0d: slot %0d without a record", WINDOW[w], slots));
        end else begin
          if (slot[w].sample != records[slots].sample)
            fail($sformatf("window %0d: slot %0d sample %0d, expected %0d", WINDOW[w], slots,
                           slot[w].sample, records[slots].sample));
          expected = expected_stale(slots, WINDOW[w]);
          if (slot_stale[w] != expected)
            fail($sformatf("window %0d: sample %0d stale %0d, expected %0d", WINDOW[w],
                           records[slots].sample, slot_stale[w], expected));
          if (expected && slot_stale[w] && !(records[slots].moved_frame && records[slots].in_frame < STALE_SAMPLES))
            tail_seen[w]++;
          if (WINDOW[w] == 14 && records[slots].sample == 579 && slot_stale[w]) directed_seen = 1'b1;
        end
        slots++;
      end
  end

  // SEQUENCE
  initial begin
    int jump;
    next_sample = 540;
    in_frame = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    board_tick(next_sample, 1'b1, 1'b0);
    run_on(35);

    // two close moves at a period of 16 (design review, row A20): an own frame from 576, a
    // message at 580 with a count seven on, and one five samples later with a count one on
    run_on(576 - next_sample);
    in_frame = 64;
    run_on(4);
    move(688 - 580);
    run_on(4);
    move(704 - 693);
    run_on(40);

    // moves behind by 4 to 8 with the count stepped on, then random moves, some close
    for (int shift = 4; shift <= 8; shift++) begin
      in_frame = 64;
      run_on(shift);
      move(64 - shift);
      run_on(70);
    end
    for (int index = 0; index < RANDOM_MOVES; index++) begin
      case ($urandom_range(3))
        0: jump = -int'($urandom_range(40));
        1: jump = 64 * int'($urandom_range(3)) - int'($urandom_range(32));
        2: jump = int'($urandom_range(200)) - 100;
        default: jump = -64 * int'($urandom_range(2)) + int'($urandom_range(16));
      endcase
      move(jump);
      run_on($urandom_range(3) == 0 ? 3 + $urandom_range(8) : 3 + $urandom_range(60));
    end
    run_on(40);

    // SUMMARY
    $display("%0d moves, %0d of them within 28 samples of the move before, %0d slots checked",
             moves, close_moves, checks);
    for (int w = 0; w < WINDOWS; w++)
      $display("window %0d: %0d samples stale in the tail of a move", WINDOW[w], tail_seen[w]);
    if (!directed_seen) fail("sample 579 of the close moves was not stale at window 14");
    if (tail_seen[0] != 0) fail("a tail at window 4");
    for (int w = 1; w < WINDOWS; w++)
      if (tail_seen[w] < 10) fail($sformatf("only %0d tail samples at window %0d", tail_seen[w], WINDOW[w]));
    if (errors == 0 && checks > 10000) begin
      $display("PASS tb_sequencer_tail");
      $finish;
    end else begin
      $display("FAIL tb_sequencer_tail: %0d errors", errors);
      $fatal(1, "tb_sequencer_tail failed");
    end
  end
endmodule
