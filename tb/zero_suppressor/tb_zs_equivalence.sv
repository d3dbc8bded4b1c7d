// Cycle-by-cycle comparison of the zero suppressor with an earlier revision.
module tb_zs_equivalence;
  import tpc_pkg::*;

  localparam int ASIC = 3;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  settings_t       settings;
  logic            in_valid;
  cm_group_t       in_group;
  logic [1:0]      out_take;

  logic [2:0]      avail, avail_ref;
  zs_word_t [3:0]  word, word_ref;
  logic [15:0]     done, done_ref;
  logic            overflow, overflow_ref;

  always #6.25 clk = ~clk;

  zero_suppressor #(.ASIC(ASIC)) dut (
    .clk(clk), .rst(rst), .settings(settings), .in_valid(in_valid), .in_group(in_group),
    .out_avail(avail), .out_word(word), .out_take(out_take),
    .done_passes(done), .overflow(overflow));

  zero_suppressor_reference #(.ASIC(ASIC)) reference (
    .clk(clk), .rst(rst), .settings(settings), .in_valid(in_valid), .in_group(in_group),
    .out_avail(avail_ref), .out_word(word_ref), .out_take(out_take),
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

  // COMPARISON

  longint cycles, words, mismatches, overflow_cycles;
  longint owed_cycles, stale_drops, pressure_drops;

  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (overflow) overflow_cycles++;

      // How often the drop paths of the reference were taken
      if (reference.owed) owed_cycles++;
      if (reference.next_valid && reference.next_checked && !reference.next_fresh) stale_drops++;
      if (reference.next_valid && reference.next_checked && !reference.queue_calm) pressure_drops++;

      if (avail != avail_ref || done != done_ref || overflow != overflow_ref) begin
        if (mismatches < 10)
          $display("FAIL at %0t: avail %0d/%0d done %0d/%0d overflow %0d/%0d", $time, avail,
                   avail_ref, done, done_ref, overflow, overflow_ref);
        mismatches++;
      end
      for (int i = 0; i < 4; i++)
        if (i < int'(avail_ref)) begin
          if (word[i] !== word_ref[i]) begin
            if (mismatches < 10)
              $display("FAIL at %0t: word %0d is %0d %h, reference %0d %h", $time, i, word[i].kind,
                       word[i].data, word_ref[i].kind, word_ref[i].data);
            mismatches++;
          end
          if (i >= int'(out_take) && i < int'(out_take) + int'(take_now)) words++;
        end
    end
  end

  // READER
  // Phases of greedy reading, random reading and long stalls, so that the
  // buffer both runs dry and fills up.

  // The take is registered, as in the frame builder.
  int reader_mode, reader_left;
  logic [1:0] want, take_now;
  logic [2:0] fresh;

  assign fresh    = avail_ref - 3'(out_take);
  assign take_now = (3'(want) > fresh) ? fresh[1:0] : want;

  always @(posedge clk)
    if (rst) begin
      want     <= 2'd0;
      out_take <= 2'd0;
    end else begin
      out_take <= take_now;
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
    overflow_cycles = 0;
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

    if (mismatches != 0 || words == 0 || overflow_cycles == 0) begin
      $display("FAIL seed %0d: %0d mismatches, %0d words, %0d overflow pulses", seed, mismatches,
               words, overflow_cycles);
      $fatal(1);
    end
    $display("PASS seed %0d: %0d cycles, %0d words, %0d overflow pulses, %0d owed cycles, %0d stale and %0d pressure verdicts",
             seed, cycles, words, overflow_cycles, owed_cycles, stale_drops, pressure_drops);
    $finish;
  end
endmodule
