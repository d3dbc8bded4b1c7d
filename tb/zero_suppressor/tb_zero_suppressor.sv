// Unit testbench of the zero suppressor against words from the Python model.
module tb_zero_suppressor;
  import tpc_pkg::*;

  localparam int ASIC = 5;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_SEGMENTS = 8;
  localparam int DRAIN_CYCLES = 200000;

  localparam int READER_RANDOM = 0;
  localparam int READER_GREEDY = 1;
  localparam int READER_STALLS = 2;
  localparam int READER_DRAIN = 3;
  localparam int READER_HOLD = 4;
  localparam int HOLD_SAMPLES = 256;         // input samples sent before the holding reader takes a word
  localparam int DRAIN_BACKLOG = 200;        // words that at least one drain must start from

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  settings_t       settings;
  logic            in_valid;
  cm_group_t       in_group;
  logic [2:0]      out_avail;
  zs_word_t [1:0][1:0] out_lane;

  // word j of the shown words in order, from the bank of the oldest
  function automatic zs_word_t zs_shown_word(input zs_word_t [1:0][1:0] lanes, input logic oldest_bank,
                                             input int j);
    return lanes[oldest_bank ^ 1'(j % 2)][j / 2];
  endfunction
  logic [1:0]      out_take;
  logic [15:0]     done_passes;
  logic            overflow;
  logic            loss_valid, loss_take;
  logic [6:0]      loss_frame;

  always #6.25 clk = ~clk;

  zero_suppressor #(.ASIC(ASIC)) dut (
    .clk(clk), .rst(rst), .settings(settings), .in_valid(in_valid), .in_group(in_group),
    .out_avail(out_avail), .out_lane(out_lane), .out_take(out_take),
    .done_passes(done_passes), .overflow(overflow),
    .loss_valid(loss_valid), .loss_frame(loss_frame), .loss_take(loss_take));

  // LOSS STROBES
  // Taken in the suppressor's turn of eight, as the frame builder does. A strobe may only name a
  // frame that has started at the input, at most 96 frames back.
  logic [2:0] loss_turn;
  logic [6:0] frames_started;
  int         loss_strobes;
  int         owed_gap, closest_owed, last_owed, hold_cycles;   // owed drops, and drops held for a strobe
  bit         strobed [int];                 // frame numbers named by loss strobes

  always @(posedge clk)
    if (rst) begin
      loss_turn      <= 3'd0;
      loss_take      <= 1'b0;
      frames_started <= '1;
      loss_strobes   <= 0;
      owed_gap       <= 0;
      closest_owed   <= 1 << 30;
      last_owed      <= -1;
      hold_cycles    <= 0;
    end else begin
      owed_gap <= owed_gap + 1;
      if (dut.owed_write) begin
        if (last_owed >= 0 && owed_gap + 1 < closest_owed) closest_owed <= owed_gap + 1;
        last_owed <= 0;
        owed_gap  <= 0;
      end
      if (dut.next_valid && dut.give_up && dut.loss_hold && dut.copy_state == 1'b0 && !dut.owed_out)
        hold_cycles <= hold_cycles + 1;
      loss_turn <= loss_turn + 1'b1;
      loss_take <= loss_valid && loss_turn == 3'(ASIC);
      if (in_valid && in_group.first && in_group.pos.frame_start) frames_started <= frames_started + 1'b1;
      if (loss_valid && loss_turn == 3'(ASIC)) begin
        loss_strobes <= loss_strobes + 1;
        strobed[int'(loss_frame)] = 1'b1;
        if (7'(frames_started - loss_frame) >= 7'd96)
          $error("loss strobe names frame %0d, %0d frames ahead of the input", loss_frame,
                 7'(loss_frame - frames_started));
      end
    end

  // STIMULUS

  typedef struct {
    bit          reset_before;
    logic [31:0] sample;
    bit          frame_start;
    logic [11:0] sif;
    int          pre, post, max_cluster;
    bit          fallback;
    int          window;
    int          slot [8];
    logic [15:0] pad [32];                   // valid, hit, saturated, zero, value
  } sample_t;

  sample_t stimulus [MAX_SAMPLES];
  int      sample_count;
  int      reader_mode;
  bit      overflow_allowed;
  int      reset_pre [MAX_SEGMENTS], reset_post [MAX_SEGMENTS], reset_max [MAX_SEGMENTS];
  int      reset_count;

  // EXPECTED WORDS

  int       expect_pass [MAX_WORDS];
  zs_word_t expect_word [MAX_WORDS];
  int       segment_first [MAX_SEGMENTS];
  int       segment_end [MAX_SEGMENTS];
  int       expect_count;
  int       final_passes;

  string stim_file, expect_file;
  int    seed;
  bit    failed = 1'b0;

  task automatic abort(input string message);
    $display("%s", message);
    $fatal(1);
  endtask

  task automatic fail(input string message);
    if (!failed) $display("FAIL %s at %0t: %s", stim_file, $time, message);
    failed = 1'b1;
  endtask

  task automatic read_stimulus();
    int    file, code, index;
    string tag;
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      abort($sformatf("FAIL cannot open %s", stim_file));
    end
    sample_count = 0;
    reset_count = 0;
    code = $fscanf(file, "M %d %d %d\n", reader_mode, overflow_allowed, seed);
    if (code != 3) begin
      abort($sformatf("FAIL bad first line in %s", stim_file));
    end
    forever begin
      code = $fscanf(file, "%s", tag);
      if (code != 1) begin
        abort($sformatf("FAIL %s ends without E", stim_file));
      end
      if (tag == "E") break;
      if (tag == "R") begin
        code = $fscanf(file, "%d %d %d\n", reset_pre[reset_count], reset_post[reset_count],
                       reset_max[reset_count]);
        if (code != 3) begin
          abort($sformatf("FAIL bad reset line in %s", stim_file));
        end
        if (sample_count < MAX_SAMPLES) stimulus[sample_count].reset_before = 1'b1;
        reset_count++;
      end else if (tag == "S") begin
        index = sample_count;
        code = $fscanf(file, "%d %d %d %d %d %d %d %d", stimulus[index].sample,
                       stimulus[index].frame_start, stimulus[index].sif, stimulus[index].pre,
                       stimulus[index].post, stimulus[index].max_cluster,
                       stimulus[index].fallback, stimulus[index].window);
        for (int i = 0; i < 8; i++) code += $fscanf(file, "%d", stimulus[index].slot[i]);
        for (int i = 0; i < 32; i++) code += $fscanf(file, "%h", stimulus[index].pad[i]);
        if (code != 48) begin
          abort($sformatf("FAIL bad sample line %0d in %s", index, stim_file));
        end
        sample_count++;
        if (sample_count < MAX_SAMPLES) stimulus[sample_count].reset_before = 1'b0;
      end else begin
        abort($sformatf("FAIL unknown line %s in %s", tag, stim_file));
      end
    end
    $fclose(file);
  endtask

  task automatic read_expected();
    int    file, code, segment, kind;
    string tag;
    logic [31:0] data;
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      abort($sformatf("FAIL cannot open %s", expect_file));
    end
    expect_count = 0;
    segment = -1;
    final_passes = -1;
    forever begin
      code = $fscanf(file, "%s", tag);
      if (code != 1) break;
      if (tag == "R") begin
        if (segment >= 0) segment_end[segment] = expect_count;
        segment++;
        segment_first[segment] = expect_count;
      end else if (tag == "W") begin
        code = $fscanf(file, "%d %d %h\n", expect_pass[expect_count], kind, data);
        if (code != 3 || segment < 0) begin
          abort($sformatf("FAIL bad word line %0d in %s", expect_count, expect_file));
        end
        expect_word[expect_count] = '{kind: zs_kind_t'(kind), data: data};
        expect_count++;
      end else if (tag == "D") begin
        code = $fscanf(file, "%d\n", final_passes);
      end else begin
        abort($sformatf("FAIL unknown line %s in %s", tag, expect_file));
      end
    end
    if (segment < 0 || final_passes < 0) begin
      abort($sformatf("FAIL %s is incomplete", expect_file));
    end
    segment_end[segment] = expect_count;
    if (segment + 1 != reset_count) begin
      abort($sformatf("FAIL %s and %s disagree on resets", stim_file, expect_file));
    end
    $fclose(file);
  endtask

  // RANDOM NUMBERS

  logic [31:0] rng_state;

  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // DRIVER

  int  segment_now;
  int  passes_sent;

  function automatic settings_t settings_of(input int pre, input int post, input int max_cluster);
    settings_t value;
    value = SETTINGS_DEFAULT;
    value.pre_samples = 3'(pre);
    value.post_samples = 4'(post);
    value.max_cluster = 8'(max_cluster);
    return value;
  endfunction

  task automatic drive_reset(input int segment);
    settings <= settings_of(reset_pre[segment], reset_post[segment], reset_max[segment]);
    rst <= 1'b1;

    // Groups offered during reset must be ignored.
    for (int cycle = 0; cycle < 4; cycle++) begin
      in_valid <= 1'b1;
      in_group <= cm_group_t'({next_random(), next_random(), next_random(), next_random()});
      @(posedge clk);
      if (out_avail != 3'd0 || done_passes != 16'd0) fail("output not idle during reset");
    end
    rst <= 1'b0;
    in_valid <= 1'b0;
    segment_now = segment;
    passes_sent = 0;
    written = 0;
    taken = 0;
    counted_pass = 0;
    counted_words = 0;
    count_pointer = segment_first[segment];
  endtask

  task automatic drive_sample(input int index);
    sample_t s;
    int      group;
    s = stimulus[index];
    settings <= settings_of(s.pre, s.post, s.max_cluster);
    // A slot of -1 leaves its group out, and slots out of order send groups out of turn.
    for (int cycle = 0; cycle < s.window; cycle++) begin
      group = 8;
      for (int g = 0; g < 8; g++) if (s.slot[g] == cycle) group = g;
      if (group < 8) begin
        in_valid <= 1'b1;
        in_group.first <= group == 0;
        in_group.last <= group == 7;
        in_group.group <= 3'(group);
        in_group.sample <= s.sample;
        in_group.pos.frame_start <= group == 0 ? s.frame_start : 1'b0;
        in_group.pos.sample_in_frame <= group == 0 ? s.sif : 12'hABC;
        in_group.fallback <= s.fallback;
        for (int i = 0; i < 4; i++) begin
          in_group.valid[i] <= s.pad[4 * group + i][15];
          in_group.hit[i] <= s.pad[4 * group + i][14];
          in_group.saturated[i] <= s.pad[4 * group + i][13];
          in_group.value[i] <= s.pad[4 * group + i][11:0];
        end
      end else begin
        in_valid <= 1'b0;
        in_group <= cm_group_t'({next_random(), next_random(), next_random(), next_random()});
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    passes_sent++;
  endtask

  // READER AND CHECKER

  int  pointer;                              // next expected word of this segment
  int  pass_sample;                          // sample of the pass being read, -1 between passes
  int  words_read, overflow_words, dropped_passes, overflow_pulses, span_words;
  int  stall_left, read_left;
  int  min_space, max_queue, max_age;
  bit  copy_was_pairs, header_issued;
  logic [15:0] done_before;
  int          done_full;                   // done_passes without the wrap

  // Words written into the output buffer, which reach out_avail three cycles later.
  int  written, visible;
  int  written_pipe [2];
  int  counted_pass, counted_words;         // words of passes below counted_pass
  int  count_pointer;

  // HELD WORDS AND DRAINS
  int  taken, held;
  bit  draining;
  int  drain_cycles, drain_words, largest_backlog;

  function automatic int cluster_words(input logic [31:0] header);
    return 1 + (int'(header[11:4]) + 1) / 2;
  endfunction

  // Word index just past the pass that starts at word index.
  function automatic int pass_end(input int index);
    int next;
    next = index + 1;
    while (next < segment_end[segment_now] && expect_word[next].kind != ZS_PASS)
      next += cluster_words(expect_word[next].data);
    return next;
  endfunction

  // FRAME MARKS
  // Every frame that lost a pass must be named by an overflow word, or lie in
  // the range of a span word and be named by a loss strobe. A strobe must name
  // a frame that lost a pass.
  int frame_of [logic [31:0]];              // input sample to frame index
  int number_of [int];                      // frame index to the suppressor's frame number
  int pass_after [logic [31:0]];            // input sample to the pass that closes clusters ending there
  bit frame_dropped [int];
  bit frame_marked [int];

  task automatic index_frames();
    int frame, pass, number;
    frame = 0;
    pass = 0;
    number = 127;
    for (int index = 0; index < sample_count; index++) begin
      if (stimulus[index].reset_before) begin
        pass = 0;
        number = 127;
      end
      if (stimulus[index].frame_start || stimulus[index].reset_before) frame++;
      if (stimulus[index].frame_start) number = (number + 1) % 128;
      number_of[frame] = number;
      frame_of[stimulus[index].sample] = frame;
      pass_after[stimulus[index].sample] = pass + 8;
      pass++;
    end
  endtask

  function automatic int frame_of_pass(input int index);
    return frame_of.exists(expect_word[index].data) ? frame_of[expect_word[index].data] : -1;
  endfunction

  task automatic check_marks();
    int missing;
    missing = 0;
    foreach (frame_dropped[frame])
      if (!frame_marked.exists(frame)) begin
        if (missing == 0) fail($sformatf("frame %0d lost clusters and carries no overflow mark", frame));
        missing++;
      end
    foreach (strobed[number]) begin
      bit found;
      found = 1'b0;
      foreach (frame_dropped[frame]) if (number_of[frame] == number) found = 1'b1;
      if (!found) fail($sformatf("loss strobe names frame number %0d, which lost nothing", number));
    end
    $display("frames with drops %0d, unmarked %0d, span words %0d, loss strobes %0d", frame_dropped.size(), missing,
             span_words, loss_strobes);
    $display("owed drops at least %0d cycles apart, %0d cycles held for a strobe", closest_owed, hold_cycles);
  endtask

  task automatic check_word(input zs_word_t word);
    int search, span_first;
    words_read++;
    if (word.kind == ZS_OVERFLOW || word.kind == ZS_OVERFLOW_SPAN) begin
      overflow_words++;
      if (word.kind == ZS_OVERFLOW_SPAN) span_words++;
      if (!overflow_allowed) fail($sformatf("unexpected overflow word %h", word.data));
      if (pass_sample >= 0) begin
        if (word.data != 32'(pass_sample)) fail($sformatf("overflow word %h inside pass %h", word.data, pass_sample));
        if (word.kind == ZS_OVERFLOW_SPAN) fail($sformatf("span word %h inside a pass", word.data));
        frame_dropped[frame_of[word.data]] = 1'b1;
        frame_marked[frame_of[word.data]] = 1'b1;
        while (pointer < segment_end[segment_now] && expect_word[pointer].kind != ZS_PASS)
          pointer += cluster_words(expect_word[pointer].data);
        pass_sample = -1;
      end else if (!pass_after.exists(word.data)) begin
        fail($sformatf("overflow word %h names no input sample", word.data));
      end else begin
        // Every expected pass up to the named one is dropped, which need not have clusters.
        search = pointer;
        span_first = -1;
        while (search < segment_end[segment_now] && expect_pass[search] <= pass_after[word.data]) begin
          if (frame_of_pass(search) >= 0) begin
            frame_dropped[frame_of_pass(search)] = 1'b1;
            if (span_first < 0) span_first = frame_of_pass(search);
          end
          search = pass_end(search);
          dropped_passes++;
        end
        frame_marked[frame_of[word.data]] = 1'b1;
        if (word.kind == ZS_OVERFLOW_SPAN && span_first >= 0)
          for (int frame = span_first; frame < frame_of[word.data]; frame++)
            if (strobed.exists(number_of[frame])) frame_marked[frame] = 1'b1;
        pointer = search;
      end
      return;
    end

    if (pointer >= segment_end[segment_now]) begin
      fail($sformatf("extra word %0d %h", word.kind, word.data));
      return;
    end
    if (word !== expect_word[pointer])
      fail($sformatf("word %0d of pass %0d: got %0d %h, expected %0d %h", pointer - segment_first[segment_now],
                     expect_pass[pointer], word.kind, word.data, expect_word[pointer].kind,
                     expect_word[pointer].data));
    if (word.kind == ZS_PASS) pass_sample = int'(word.data);
    pointer++;
    if (pointer >= segment_end[segment_now] || expect_word[pointer].kind == ZS_PASS) pass_sample = -1;
  endtask

  // The reader registers its take, as the frame builder does, so the words
  // it took in the cycle before are still shown and are skipped.
  logic [1:0] want, took, take_now;
  logic [2:0] fresh;

  assign fresh    = out_avail - 3'(took);
  assign take_now = (3'(want) > fresh) ? fresh[1:0] : want;
  assign out_take = took;

  always @(posedge clk) begin
    logic [1:0] take;
    if (rst) begin
      want <= 2'd0;
      took <= 2'd0;
      done_before <= 16'd0;
      done_full = 0;
      visible <= 0;
      written_pipe <= '{0, 0};
      taken = 0;
      draining = 1'b0;
    end else begin
      if ($signed(done_passes - done_before) < 0) fail("done_passes went back");
      done_full += int'(16'(done_passes - done_before));

      // No pass may be counted while one of its words cannot be seen.
      if (fresh == 3'd0 && pointer < segment_end[segment_now] && expect_pass[pointer] < done_full)
        fail($sformatf("pass %0d counted with words not visible", expect_pass[pointer]));

      // Without drops, every word of a counted pass must have reached the buffer.
      if (!overflow_allowed) begin
        while (counted_pass < done_full) begin
          while (count_pointer < segment_end[segment_now] && expect_pass[count_pointer] <= counted_pass) begin
            counted_words++;
            count_pointer++;
          end
          counted_pass++;
        end
        if (visible < counted_words)
          fail($sformatf("pass %0d counted before its words were written", counted_pass - 1));
      end
      // The head refills two words per cycle, so every word written three
      // cycles ago or earlier must be on the port unless two fresh words are.
      held = visible - taken;
      if (fresh < 3'd2 && int'(fresh) < held)
        fail($sformatf("out_avail %0d with %0d words held", fresh, held));
      if (draining && held >= 2) begin
        drain_cycles++;
        drain_words += int'(take_now);
      end
      taken += int'(take_now);
      took <= take_now;

      if (dut.write_en) written++;
      visible <= written_pipe[1];
      written_pipe[1] <= written_pipe[0];
      written_pipe[0] <= written;
      done_before <= done_passes;
      if (overflow) overflow_pulses++;

      if (int'(dut.space) < min_space) min_space = int'(dut.space);
      if (int'(dut.queue_count) > max_queue) max_queue = int'(dut.queue_count);
      if (dut.queue_push && int'(dut.queue_count) >= 64) fail("event queue overrun");
      if (dut.pass_push && int'(dut.pass_count) >= 32) fail("pass queue overrun");
      if (dut.copy_state && !copy_was_pairs && !header_issued) fail("pair words started without a header");
      copy_was_pairs = dut.copy_state;
      header_issued = dut.emit && !dut.emit_pair && dut.emit_word.kind == ZS_DATA;
      if (!dut.copy_state && dut.next_valid && dut.admit && !dut.give_up && !dut.owed_out
          && !dut.pass_word_due && int'(16'(dut.in_index - dut.next.first)) > max_age)
        max_age = int'(16'(dut.in_index - dut.next.first));

      for (int i = 0; i < 2; i++)
        if (i < int'(take_now))
          // The oldest shown word is the one taken first in the cycle before, and the tester counts
          // the words from the reset that the buffer counts its banks from.
          check_word(zs_shown_word(out_lane, 1'(taken - int'(take_now) - int'(took)), int'(took) + i));

      case (reader_mode)
        READER_GREEDY: take = 2'd2;
        READER_STALLS: begin
          if (stall_left > 0) begin
            stall_left--;
            take = 2'd0;
            if (stall_left == 0) read_left = 200 + int'(next_random() % 2000);
          end else begin
            take = 2'(next_random() % 3);
            read_left--;
            if (read_left <= 0) stall_left = 500 + int'(next_random() % 4000);
          end
        end
        READER_DRAIN: begin
          // Stall until a backlog has built up, then take two words every
          // cycle until fewer than two are held.
          if (draining && held < 2) begin
            draining = 1'b0;
            stall_left = 300 + int'(next_random() % 300);
          end else if (!draining && stall_left > 0) begin
            stall_left--;
            if (stall_left == 0) begin
              draining = 1'b1;
              if (held > largest_backlog) largest_backlog = held;
            end
          end
          take = draining ? 2'd2 : 2'd0;
        end
        READER_HOLD: take = (passes_sent < HOLD_SAMPLES) ? 2'd0 : 2'd2;
        default: take = 2'(next_random() % 3);
      endcase
      want <= take;
    end
  end

  // RUN

  initial begin
    int drain;
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      abort("FAIL missing +stim or +expect");
    end
    read_stimulus();
    read_expected();
    if (overflow_allowed) index_frames();
    rng_state = 32'h9E37_79B9 ^ 32'(seed);

    in_valid = 1'b0;
    in_group = '0;
    pointer = 0;
    pass_sample = -1;
    words_read = 0;
    overflow_words = 0;
    overflow_pulses = 0;
    span_words = 0;
    dropped_passes = 0;
    stall_left = 0;
    read_left = 1000;
    if (reader_mode == READER_DRAIN) stall_left = 300;
    drain_cycles = 0;
    drain_words = 0;
    largest_backlog = 0;
    min_space = 512;
    max_queue = 0;
    max_age = 0;
    segment_now = 0;

    for (int index = 0; index < sample_count; index++) begin
      if (stimulus[index].reset_before) begin
        drive_reset(segment_now + (index == 0 ? 0 : 1));
        pointer = segment_first[segment_now];
        pass_sample = -1;
      end
      drive_sample(index);
    end

    for (drain = 0; drain < DRAIN_CYCLES; drain++) begin
      @(posedge clk);
      if (done_passes == 16'(passes_sent) && out_avail == 3'd0 && dut.queue_count == 0) break;
    end
    repeat (50) @(posedge clk);

    if (drain == DRAIN_CYCLES) fail("output did not drain");
    if (done_passes != 16'(final_passes)) fail($sformatf("done_passes %0d, expected %0d", done_passes, final_passes));
    if (pointer != segment_end[segment_now]) fail($sformatf("%0d expected words never came", segment_end[segment_now] - pointer));
    if (overflow_allowed && overflow_words == 0) fail("overflow case produced no overflow word");
    // A span word carries on a drop already counted, or follows the overflow word of a restart.
    if (overflow_pulses < overflow_words - span_words) fail("fewer overflow pulses than overflow words");
    if (overflow_allowed) check_marks();
    if (reader_mode == READER_DRAIN && largest_backlog < DRAIN_BACKLOG)
      fail($sformatf("largest backlog %0d words, drain not shown", largest_backlog));
    if (drain_words != 2 * drain_cycles)
      fail($sformatf("backlog drained %0d words in %0d cycles", drain_words, drain_cycles));

    if (reader_mode == READER_DRAIN)
      $display("drain: %0d words in %0d cycles, largest backlog %0d words", drain_words, drain_cycles,
               largest_backlog);
    if (failed) $fatal(1);
    $display("PASS %s samples %0d words %0d overflow_words %0d dropped_passes %0d min_space %0d max_queue %0d max_age %0d",
               stim_file, sample_count, words_read, overflow_words, dropped_passes, min_space, max_queue,
               max_age);
    $finish;
  end
endmodule
