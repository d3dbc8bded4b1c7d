// Cycle-by-cycle comparison of the zero suppressor with an earlier revision.
module tb_zs_equivalence;
  import tpc_pkg::*;

  localparam int ASIC = 3;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  settings_t       settings;
  logic            in_valid;
  cm_group_t       in_group;
  logic [1:0]      out_take, out_take_dut;

  logic [2:0]      avail, avail_ref;
  zs_word_t [1:0][1:0] lane, lane_ref;
  zs_word_t [3:0]  word, word_ref;   // in order, from the bank of each oldest word

  // word j of the shown words in order, from the bank of the oldest
  function automatic zs_word_t zs_shown_word(input zs_word_t [1:0][1:0] lanes, input logic oldest_bank,
                                             input int j);
    return lanes[oldest_bank ^ 1'(j % 2)][j / 2];
  endfunction
  logic [15:0]     done, done_ref;
  logic            overflow, overflow_ref;
  logic            loss_valid, loss_take;
  logic [6:0]      loss_frame;
  logic [2:0]      loss_turn;

  always #6.25 clk = ~clk;

  always_comb
    for (int j = 0; j < 4; j++) begin
      word[j]     = zs_shown_word(lane, dut.output_buffer.head_bank, j);
      word_ref[j] = zs_shown_word(lane_ref, reference.output_buffer.head_bank, j);
    end

  zero_suppressor #(.ASIC(ASIC)) dut (
    .clk(clk), .rst(rst), .settings(settings), .in_valid(in_valid), .in_group(in_group),
    .out_avail(avail), .out_lane(lane), .out_take(out_take_dut),
    .done_passes(done), .overflow(overflow),
    .loss_valid(loss_valid), .loss_frame(loss_frame), .loss_take(loss_take));

  // loss strobes, taken in the suppressor's turn of eight

  always @(posedge clk)
    if (rst) begin
      loss_turn <= 3'd0;
      loss_take <= 1'b0;
    end else begin
      loss_turn <= loss_turn + 1'b1;
      loss_take <= loss_valid && loss_turn == 3'(ASIC);
    end

  zero_suppressor_reference #(.ASIC(ASIC)) reference (
    .clk(clk), .rst(rst), .settings(settings), .in_valid(in_valid), .in_group(in_group),
    .out_avail(avail_ref), .out_lane(lane_ref), .out_take(out_take),
    .done_passes(done_ref), .overflow(overflow_ref));

  // RANDOM NUMBERS

  logic [31:0] rng_state;

  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(input int per_mille);
    return int'(next_random() % 1000) < per_mille;
  endfunction

  // OWED OVERFLOW WORDS
  // The reference keeps two owed overflow words per owed run, the first dropped pass and the
  // latest. The suppressor keeps one word per frame after the first, in four places, and turns
  // the newest into a span word when a fifth frame loses clusters (specification, Zero
  // suppressor). From its second owed word on, a run can therefore hold more or fewer words,
  // and a word can be a span word. Only a difference that starts at those words is let
  // through, and the owed word model below checks them instead. The extra words take buffer
  // slots and cycles, so later drops and the output timing part as well. The comparison is
  // then suspended until both suppressors have drained and hold the same copy engine state.

  logic dut_run_going, ref_run_going;            // the first owed word of the run is out
  logic dut_later_word, ref_later_word;          // an owed word after the first is issued
  logic owed_cause;                              // the two issue different owed words, or one is still owed
  logic [5:0] owed_history;

  assign dut_later_word = dut.owed_out && !dut.owed_first[dut.owed_head];
  assign ref_later_word = reference.owed_out && ref_run_going;
  assign owed_cause = ((dut_later_word || ref_later_word) &&
                       (dut.emit != reference.emit || dut.emit_word != reference.emit_word)) ||
                      (dut.owed != reference.owed && (dut_run_going || ref_run_going));

  always @(posedge clk)
    if (rst) begin
      dut_run_going <= 1'b0;
      ref_run_going <= 1'b0;
      owed_history  <= '0;
    end else begin
      dut_run_going <= dut.owed && (dut_run_going || dut.owed_out);
      ref_run_going <= reference.owed && (ref_run_going || reference.owed_out);
      owed_history  <= {owed_history[4:0], owed_cause};
    end

  // OWED WORD MODEL
  // The owed words of the suppressor are checked against places kept here from its drops and
  // from the frame of each sample as driven, so neither the new_frame bit nor the place logic
  // of the RTL takes part. A drop opens a place unless the newest place is a later word of the
  // same frame or a span word, and with four places held the newest becomes a span word.

  typedef struct {
    logic [31:0] sample;
    bit          first;
    bit          span;
  } place_t;

  place_t places [$];
  int     frame_of [logic [31:0]];
  int     frame_count;
  longint run_errors, owed_words, span_words;

  function automatic int frame_at(input logic [31:0] number);
    if (frame_of.exists(number)) return frame_of[number];
    if (run_errors < 10) $display("FAIL at %0t: owed pass at sample %h was never driven", $time, number);
    run_errors++;
    return -1;
  endfunction

  always @(posedge clk)
    if (rst) places.delete();
    else if (dut.owed_out) begin
      zs_kind_t kind;
      kind = (places.size() != 0 && places[0].span) ? ZS_OVERFLOW_SPAN : ZS_OVERFLOW;
      if (places.size() == 0 || dut.emit_word.kind != kind || dut.emit_word.data != places[0].sample) begin
        if (run_errors < 10)
          $display("FAIL at %0t: owed word %0d %h, expected %0d %h", $time, dut.emit_word.kind,
                   dut.emit_word.data, kind, places.size() != 0 ? places[0].sample : 32'hx);
        run_errors++;
      end
      owed_words++;
      if (kind == ZS_OVERFLOW_SPAN) span_words++;
      if (places.size() != 0) void'(places.pop_front());
    end else if (dut.owed_write) begin
      logic [31:0] number;
      number = dut.next.sample;
      if (places.size() == 0)
        places.push_back('{sample: number, first: 1'b1, span: 1'b0});
      else if (!places[$].first && (places[$].span || frame_at(places[$].sample) == frame_at(number)))
        places[$].sample = number;
      else if (places.size() == 4)
        places[$] = '{sample: number, first: 1'b0, span: 1'b1};
      else
        places.push_back('{sample: number, first: 1'b0, span: 1'b0});
    end

  // RESYNCHRONIZATION
  // Both copy engines idle, no word owed or on its way, both buffers empty, and every register
  // that outlives the idle state equal. The registered room follows the space of the cycle
  // before, so the state must hold for two cycles.

  logic settled, settled_before;

  assign settled =
    dut.idle && reference.idle && !dut.owed && !reference.owed &&
    !dut.d_emit && !reference.d_emit && !dut.write_en && !reference.write_en &&
    dut.output_buffer.space == 10'd512 && reference.output_buffer.space == 10'd512 &&
    dut.output_buffer.head_count == 3'd0 && reference.output_buffer.head_count == 3'd0 &&
    dut.output_buffer.arrive == 2'd0 && reference.output_buffer.arrive == 2'd0 &&
    out_take_dut == 2'd0 && out_take == 2'd0 &&
    dut.spare_valid == reference.spare_valid && dut.next_checked == reference.next_checked &&
    dut.pass_word_written == reference.pass_word_written &&
    dut.drop_pass == reference.drop_pass && dut.drop_id == reference.drop_id &&
    dut.drop_stale == reference.drop_stale && dut.done_pipe == reference.done_pipe &&
    dut.overflow == reference.overflow && !dut.lost;

  // COMPARISON

  longint cycles, words, mismatches, overflow_cycles;
  longint owed_cycles, stale_drops, pressure_drops;
  longint owed_runs, partings, drain_resyncs, suspended_cycles, compared_words;
  bit     compared, reference_owed;

  always @(posedge clk) begin
    if (rst) begin
      compared = 1'b1;
    end else begin
      cycles++;
      if (overflow) overflow_cycles++;

      // How often the drop paths of the reference were taken
      if (reference.owed) owed_cycles++;
      if (reference.owed && !reference_owed) owed_runs++;
      if (reference.next_valid && reference.next_checked && !reference.next_fresh) stale_drops++;
      if (reference.next_valid && reference.next_checked && !reference.queue_calm) pressure_drops++;

      if (!compared && settled && settled_before) begin
        compared = 1'b1;
        drain_resyncs++;
        $display("compared again from %0t", $time);
      end

      // A difference is let through only if an owed cause came no later than the cycle that
      // made it: the issue two cycles before a buffer write, the drop a cycle before the
      // overflow pulse, and done_now four cycles before done_passes.
      if (compared) begin
        bit parted, excused;
        bit write_parted, overflow_parted, late_parted;
        write_parted = dut.write_en != reference.write_en ||
                       (dut.write_en && dut.write_word != reference.write_word);
        overflow_parted = overflow != overflow_ref;
        late_parted = avail != avail_ref || done != done_ref;
        for (int i = 0; i < 4; i++)
          if (i < int'(avail_ref) && word[i] !== word_ref[i]) late_parted = 1'b1;
        parted = write_parted || overflow_parted || late_parted;
        excused = (!write_parted || owed_history[5:1] != '0) &&
                  (!overflow_parted || owed_history != '0) &&
                  (!late_parted || owed_history[5:3] != '0);

        if (parted && excused) begin
          compared = 1'b0;
          partings++;
          $display("parted at %0t by the owed words of a run, write %0d %0d %h, reference %0d %0d %h",
                   $time, dut.write_en, dut.write_word.kind, dut.write_word.data, reference.write_en,
                   reference.write_word.kind, reference.write_word.data);
        end else if (parted) begin
          if (mismatches < 10) begin
            $display("FAIL at %0t: write %0d %0d %h, reference %0d %0d %h", $time, dut.write_en,
                     dut.write_word.kind, dut.write_word.data, reference.write_en,
                     reference.write_word.kind, reference.write_word.data);
            $display("FAIL at %0t: avail %0d/%0d done %0d/%0d overflow %0d/%0d", $time, avail,
                     avail_ref, done, done_ref, overflow, overflow_ref);
            for (int i = 0; i < 4; i++)
              if (i < int'(avail_ref) && word[i] !== word_ref[i])
                $display("FAIL at %0t: word %0d is %0d %h, reference %0d %h", $time, i,
                         word[i].kind, word[i].data, word_ref[i].kind, word_ref[i].data);
          end
          mismatches++;
        end
      end

      if (!compared) suspended_cycles++;
      else compared_words += longint'(take_now);
      words += longint'(take_now);
    end
    settled_before <= settled;
    reference_owed <= reference.owed;
  end

  // READER
  // Phases of greedy reading, random reading and long stalls, so that the
  // buffer both runs dry and fills up.

  // The take is registered, as in the frame builder.
  int reader_mode, reader_left;
  logic [1:0] want, take_now, take_now_dut;
  logic [2:0] fresh, fresh_dut;

  assign fresh        = avail_ref - 3'(out_take);
  assign take_now     = (3'(want) > fresh) ? fresh[1:0] : want;
  assign fresh_dut    = avail - 3'(out_take_dut);
  assign take_now_dut = (3'(want) > fresh_dut) ? fresh_dut[1:0] : want;

  always @(posedge clk)
    if (rst) begin
      want         <= 2'd0;
      out_take     <= 2'd0;
      out_take_dut <= 2'd0;
    end else begin
      out_take     <= take_now;
      out_take_dut <= take_now_dut;
      if (reader_left == 0) begin
        reader_mode = int'(next_random() % 4);
        reader_left = 50 + int'(next_random() % 3000);
      end
      reader_left--;
      case (reader_mode)
        0: want <= 2'd2;
        1: want <= 2'(next_random() % 3);
        2: want <= 2'd0;
        default: want <= chance(300) ? 2'd1 : 2'd0;
      endcase
    end

  // STIMULUS

  logic [31:0] sample;
  int          period, sif;
  int          hit_left [32];
  int          hit_rate;                      // per mille per pad and sample
  int          invalid_rate, saturated_rate;
  bit          tight;

  task automatic new_settings();
    settings.pre_samples  <= 3'(next_random() % 8);
    settings.post_samples <= 4'(next_random() % 16);
    settings.max_cluster  <= chance(500) ? 8'd64 : 8'(next_random() % 70);
  endtask

  task automatic new_regime();
    hit_rate       = chance(200) ? 300 : int'(next_random() % 60);
    invalid_rate   = chance(500) ? 0 : int'(next_random() % 300);
    saturated_rate = int'(next_random() % 200);
    tight          = chance(500);
    period         = chance(300) ? 16 + int'(next_random() % 48) : 512;
  endtask

  task automatic drive_sample();
    int window, group;
    int slot [8];
    bit frame_start, fallback;
    logic [3:0] valid, hit, saturated;

    if (chance(3)) begin
      sample += next_random() % 5000;
      sif = 0;
    end
    frame_start = sif == 0;
    if (frame_start) frame_count++;
    frame_of[sample] = frame_count;
    fallback = chance(100);
    if (chance(20)) new_settings();

    window = tight ? 20 : 20 + int'(next_random() % 7);
    if (tight) for (int i = 0; i < 8; i++) slot[i] = i;
    else begin
      int next_slot;
      next_slot = 0;
      for (int i = 0; i < 8; i++) begin
        slot[i] = next_slot + int'(next_random() % 3);
        if (slot[i] > window - 8 + i) slot[i] = window - 8 + i;
        next_slot = slot[i] + 1;
      end
    end

    group = 0;
    for (int cycle = 0; cycle < window; cycle++) begin
      if (group < 8 && slot[group] == cycle) begin
        for (int i = 0; i < 4; i++) begin
          int pad;
          pad = 4 * group + i;
          if (hit_left[pad] == 0 && chance(hit_rate)) hit_left[pad] = 1 + int'(next_random() % 40);
          hit[i] = hit_left[pad] > 0;
          if (hit_left[pad] > 0) hit_left[pad]--;
          valid[i] = !chance(invalid_rate);
          saturated[i] = chance(saturated_rate);
        end
        in_valid <= 1'b1;
        in_group <= cm_group_t'({next_random(), next_random(), next_random(), next_random()});
        in_group.first <= group == 0;
        in_group.last <= group == 7;
        in_group.group <= 3'(group);
        in_group.sample <= sample;
        in_group.pos.frame_start <= frame_start;
        in_group.pos.sample_in_frame <= 12'(sif);
        in_group.fallback <= fallback;
        in_group.valid <= valid;
        in_group.hit <= hit;
        in_group.saturated <= saturated;
        group++;
      end else begin
        in_valid <= 1'b0;
        in_group <= cm_group_t'({next_random(), next_random(), next_random(), next_random()});
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    sample++;
    sif = (sif + 1) % period;
  endtask

  task automatic drive_reset();
    rst <= 1'b1;
    in_valid <= 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  endtask

  // RUN

  initial begin
    int seed, samples;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("samples=%d", samples)) samples = 20000;
    rng_state = 32'h2545_F491 ^ 32'(seed * 7919);
    cycles = 0;
    words = 0;
    mismatches = 0;
    run_errors = 0;
    owed_words = 0;
    span_words = 0;
    frame_count = 0;
    overflow_cycles = 0;
    owed_runs = 0;
    partings = 0;
    drain_resyncs = 0;
    suspended_cycles = 0;
    compared_words = 0;
    compared = 1'b1;
    owed_cycles = 0;
    stale_drops = 0;
    pressure_drops = 0;
    reader_left = 0;
    sample = next_random();
    sif = 0;
    for (int pad = 0; pad < 32; pad++) hit_left[pad] = 0;
    settings = SETTINGS_DEFAULT;
    in_valid = 1'b0;
    in_group = '0;
    new_regime();
    new_settings();
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    for (int index = 0; index < samples; index++) begin
      if (chance(2)) drive_reset();
      if (chance(5)) new_regime();
      drive_sample();
    end
    repeat (20000) @(posedge clk);

    if (mismatches != 0 || run_errors != 0 || compared_words == 0 || overflow_cycles == 0) begin
      $display("FAIL seed %0d: %0d mismatches, %0d bad owed words, %0d of %0d words compared, %0d overflow pulses",
               seed, mismatches, run_errors, compared_words, words, overflow_cycles);
      $fatal(1);
    end
    $display("PASS seed %0d: %0d cycles, %0d words, %0d overflow pulses, %0d owed cycles, %0d stale and %0d pressure verdicts",
             seed, cycles, words, overflow_cycles, owed_cycles, stale_drops, pressure_drops);
    $display("PASS seed %0d: %0d of %0d owed runs parted, %0d taken up again after draining, %0d of %0d cycles and %0d of %0d words compared",
             seed, partings, owed_runs, drain_resyncs, cycles - suspended_cycles, cycles, compared_words,
             words);
    $display("PASS seed %0d: %0d owed words, %0d of them span words, as the owed word model expects",
             seed, owed_words, span_words);
    if (!compared) $display("PASS seed %0d: suspended at the end", seed);
    $finish;
  end
endmodule
