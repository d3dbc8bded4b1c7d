// Common-mode correction, hit decision and pedestal tracking for one ASIC.
module cm_engine
  import tpc_pkg::*;
#(
  parameter int ASIC = 0,
  parameter int LOOP_LATENCY = 16   // group in to hit bits readable, in cycles
) (
  input  logic         clk,
  input  logic         rst,
  input  settings_t    settings,
  input  logic         neighbour_exclusion,
  input  table_write_t table_write,
  input  logic         in_valid,
  input  raw_group_t   in_group,
  output logic         out_valid,
  output cm_group_t    out_group,
  input  logic [4:0]   pedestal_pad,     // register read
  output logic [10:0]  pedestal_value    // rounded, a cycle after pedestal_pad
);
  localparam int MIN_LOOP_LATENCY = 16;
  localparam int LOOP_PAD = LOOP_LATENCY - MIN_LOOP_LATENCY;
  localparam int PEDESTAL_LATENCY = LOOP_LATENCY + 1;
  localparam logic [9:0] FULL_SCALE = 10'd1023;
  localparam logic [13:0] HALF = 14'h2000;    // stored pedestals carry this offset
  localparam int PEDESTAL_BITS = 24;           // 10 whole and 14 fractional bits

  // LOOP BUDGET
  // The pedestal memory is read one cycle ahead of its group, so its loop has
  // one cycle less than the hit loop.
  if (LOOP_LATENCY < MIN_LOOP_LATENCY) begin : g_loop_too_short
    $fatal(1, "LOOP_LATENCY %0d is below the pipeline depth %0d", LOOP_LATENCY, MIN_LOOP_LATENCY);
  end
  // The exclusion of group g also reads the first pad of group g + 1, whose
  // hit bits are written one cycle after those of group g.
  if (LOOP_LATENCY + 1 > CORE_CYCLES_PER_SAMPLE) begin : g_hit_loop_too_long
    $fatal(1, "hit loop of %0d cycles with the neighbour exclusion exceeds the sample period",
           LOOP_LATENCY + 1);
  end
  if (PEDESTAL_LATENCY > CORE_CYCLES_PER_SAMPLE - 1) begin : g_pedestal_loop_too_long
    $fatal(1, "pedestal loop of %0d cycles exceeds the sample period", PEDESTAL_LATENCY);
  end

  // Entry buffer words, one for each correction stage that reads them
  typedef struct packed {
    logic [10:0] error;                  // raw minus rounded pedestal
    logic [13:0] fraction;               // of the pedestal plus HALF
    logic        valid_out;              // pad valid and not masked
  } margin_entry_t;

  typedef struct packed {
    logic        updatable;              // pad valid and not saturated
    logic        full_scale;
  } decision_entry_t;

  typedef struct packed {
    logic [9:0]  whole;                  // of the pedestal plus HALF
    logic        saturated;
  } write_entry_t;

  typedef struct packed {
    logic [9:0] threshold;
    logic [9:0] weight;
  } pad_setting_t;

  function automatic logic [63:0][15:0] reciprocal_table();
    logic [63:0][15:0] table_value;
    for (int n = 0; n < 64; n++)
      table_value[n] = (n == 0 || n > PADS) ? 16'd0 : 16'((32768 + n / 2) / n);
    return table_value;
  endfunction

  localparam logic [63:0][15:0] RECIPROCAL = reciprocal_table();

  // SAMPLE START
  logic sample_start;
  logic frame_start;

  assign sample_start = in_valid && in_group.first;
  assign frame_start  = sample_start && in_group.pos.frame_start;

  // SETTINGS IN FORCE
  logic [5:0]  min_pads;
  logic [3:0]  ped_shift;
  logic [3:0]  learn_shift;
  logic [15:0] learn_samples;
  logic [15:0] stuck_limit;
  logic        neighbours;               // neighbour exclusion in force

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      neighbours    <= 1'b1;
      min_pads      <= SETTINGS_DEFAULT.min_pads;
      ped_shift     <= SETTINGS_DEFAULT.ped_shift;
      learn_shift   <= SETTINGS_DEFAULT.learn_shift;
      learn_samples <= SETTINGS_DEFAULT.learn_samples;
      stuck_limit   <= SETTINGS_DEFAULT.stuck_limit;
    end else if (frame_start) begin
      neighbours    <= neighbour_exclusion;
      min_pads      <= settings.min_pads;
      ped_shift     <= settings.ped_shift;
      learn_shift   <= settings.learn_shift;
      learn_samples <= settings.learn_samples;
      stuck_limit   <= settings.stuck_limit;
    end

  // LEARNING
  logic [15:0] learn_left;
  logic [15:0] learn_count;              // before this sample
  logic        learning;                 // for the sample in phase A

  always_comb
    if (!in_group.service_start) learn_count = learn_left;
    else if (frame_start)        learn_count = settings.learn_samples;
    else                         learn_count = learn_samples;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      learn_left <= '0;
      learning   <= 1'b0;
    end else if (sample_start) begin
      learning   <= learn_count != 0;
      learn_left <= learn_count - 16'(learn_count != 0);
    end

  // SAMPLE TAG
  // Every group of a sample carries the same sample number and position, so
  // one copy per sample is kept and the group fields are rebuilt at the output.
  logic [31:0] in_sample, correct_sample;
  sample_pos_t in_pos, correct_pos;

  always_ff @(posedge clk)
    if (sample_start) begin
      in_sample <= in_group.sample;
      in_pos    <= in_group.pos;
    end

  // TABLES
  // Writes are registered here, so a write takes effect at a frame start only
  // when it was presented at least one cycle before that group 0.
  table_write_t    table_request;
  logic [3:0][9:0] threshold;
  logic [3:0][9:0] weight;
  logic [3:0]      mask;
  logic [3:0][9:0] pedestal_load;
  logic [3:0]      pedestal_loading;
  logic [3:0]      pedestal_loaded;

  // Kept per engine, because the request fields other than valid are the same
  // for every engine and Yosys would merge them into one far-reaching copy.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) table_request <= '0;
    else     table_request <= table_write;

  // Threshold and weight are read once the sums are complete, in cycles 12
  // to 19 of the sample, so the read ends before the next sample can start.
  logic totals_ready;

  cm_pad_table pad_table (
    .clk, .rst, .request(table_request), .apply(frame_start), .read_group(in_group.group),
    .setting_start(totals_ready), .mask, .threshold, .weight);

  cm_load_table load_table (
    .clk, .rst, .request(table_request), .advance(in_valid),
    .apply(frame_start), .read_group(in_group.group), .load(pedestal_load),
    .loading(pedestal_loading), .loaded(pedestal_loaded));

  // PEDESTAL MEMORY
  // Each pedestal is stored plus one half (HALF), so its rounded value is the
  // top ten bits and the adders that use it take plain operands. A stored
  // pedestal never exceeds 1023.5 * 2**14, because a load starts it at most
  // there and every update moves it towards a raw value of at most 1022 plus
  // one half, so 24 bits hold it.
  //
  // Read one cycle ahead: the address is the group after the one presented,
  // and group 0 while idle, so the word is ready when its group arrives.
  logic [2:0]        pedestal_read_group;
  logic [3:0][PEDESTAL_BITS-1:0] pedestal_read;
  logic              pedestal_write;
  logic [2:0]        pedestal_write_group;
  logic [3:0][PEDESTAL_BITS-1:0] pedestal_write_data;
  logic [7:0]        stored;             // group has been written since reset

  assign pedestal_read_group = in_valid ? in_group.group + 3'd1 : 3'd0;

  // Idle cycles keep reading group 0 ahead of the next sample. A read that meets
  // the write-back of the same group is skipped, because the block RAM returns
  // undefined data then, and a later idle cycle reads the group again.
  sdp_ram #(.WIDTH(4 * PEDESTAL_BITS), .DEPTH(512)) pedestal_memory (
    .wr_clk(clk), .wr_en(pedestal_write),
    .wr_addr({6'd0, pedestal_write_group}), .wr_data(pedestal_write_data),
    .rd_clk(clk), .rd_en(!(pedestal_write && pedestal_write_group == pedestal_read_group)),
    .rd_addr({6'd0, pedestal_read_group}), .rd_data(pedestal_read));

  // EXCLUSION BY PREVIOUS HITS
  // A pad is blocked by its own hit of the previous sample and, with the
  // neighbour exclusion, by those of pads p - 1 and p + 1. The four bits of a
  // group are picked as it enters, to keep the multiplexer off the error
  // adders. The setting bypasses its latch at a frame start, because group 0
  // of that sample already uses the new value.
  logic [31:0] prev_hit;
  logic [33:0] prev_hit_edged;           // pads -1 and 32 never hit
  logic [5:0]  window;                   // pads 4g - 1 to 4g + 4
  logic [3:0]  blocked;
  logic        neighbours_next;

  assign neighbours_next = frame_start ? neighbour_exclusion : neighbours;
  assign prev_hit_edged  = {1'b0, prev_hit, 1'b0};
  assign window          = prev_hit_edged[{1'b0, in_group.group, 2'b00} +: 6];

  for (genvar lane = 0; lane < 4; lane++) begin : g_blocked
    assign blocked[lane] = window[lane + 1] || (neighbours_next && (window[lane] || window[lane + 2]));
  end

  // STAGE 0: INPUT
  // A pad with no stored pedestal, or one being loaded, starts from zero. The
  // zero comes from the set and reset inputs of the register.
  logic             s0_valid, s0_first, s0_last;
  logic [2:0]       s0_group;
  logic [3:0]       s0_pad_valid;
  logic [3:0][9:0]  s0_raw;
  logic [3:0][9:0]  s0_stored_whole;
  logic [3:0][13:0] s0_stored_fraction;
  logic [3:0]       s0_blocked;

  always_ff @(posedge clk or posedge rst)
    if (rst) s0_valid <= 1'b0;
    else     s0_valid <= in_valid;

  always_ff @(posedge clk) begin
    s0_first     <= in_group.first;
    s0_last      <= in_group.last;
    s0_group     <= in_group.group;
    s0_pad_valid <= in_group.valid;
    s0_raw       <= in_group.raw;
    s0_blocked   <= blocked;
    for (int lane = 0; lane < 4; lane++) begin
      s0_stored_whole[lane]    <= stored[in_group.group] ? pedestal_read[lane][PEDESTAL_BITS-1:14] : 10'd0;
      s0_stored_fraction[lane] <= stored[in_group.group] && !pedestal_loading[lane]
                                  ? pedestal_read[lane][13:0] : HALF;
    end
  end

  // STAGE 1: ERROR AND EXCLUSION
  logic [3:0][PEDESTAL_BITS-1:0] pedestal;
  logic [3:0][10:0]  error;
  logic [3:0]        saturated;
  logic [3:0]        usable;
  logic [3:0]        included;
  margin_entry_t [3:0]   margin_entry;
  decision_entry_t [3:0] decision_entry;
  write_entry_t [3:0]    write_entry;

  assign included = usable & (~s0_blocked | {4{learning}});

  for (genvar lane = 0; lane < 4; lane++) begin : g_error
    assign pedestal[lane] = {pedestal_loaded[lane] ? pedestal_load[lane] : s0_stored_whole[lane],
                             s0_stored_fraction[lane]};
    assign error[lane] = {1'b0, s0_raw[lane]} - {1'b0, pedestal[lane][PEDESTAL_BITS-1:14]};
    assign saturated[lane] = s0_raw[lane] == '0 || s0_raw[lane] == FULL_SCALE;
    assign usable[lane] = s0_pad_valid[lane] && !mask[lane] && !saturated[lane];
    assign margin_entry[lane]   = '{error: error[lane], fraction: pedestal[lane][13:0],
                                    valid_out: s0_pad_valid[lane] && !mask[lane]};
    assign decision_entry[lane] = '{updatable: s0_pad_valid[lane] && !saturated[lane],
                                    full_scale: s0_raw[lane] == FULL_SCALE};
    assign write_entry[lane]    = '{whole: pedestal[lane][PEDESTAL_BITS-1:14], saturated: saturated[lane]};
  end

  // Errors left out of a sum are cleared through the reset input of their
  // register, which costs no logic.
  logic             s1_valid, s1_first, s1_last;
  logic [3:0][10:0] s1_error_included, s1_error_usable;
  logic [3:0]       s1_usable;
  logic [3:0]       s1_include;

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= s0_valid;

  always_ff @(posedge clk) begin
    s1_first   <= s0_first;
    s1_last    <= s0_last;
    s1_usable  <= usable;
    s1_include <= included;
    for (int lane = 0; lane < 4; lane++) begin
      s1_error_included[lane] <= included[lane] ? error[lane] : 11'd0;
      s1_error_usable[lane]   <= usable[lane] ? error[lane] : 11'd0;
    end
  end

  // ENTRY BUFFER
  // Each stage of the correction reads its own part of the entry straight
  // from the buffer, so no field is carried through stages that do not use
  // it. Group g of the next sample is written at least three cycles after the
  // last of these reads, as the pedestal loop check shows.
  margin_entry_t [3:0]   margin_memory [8];
  decision_entry_t [3:0] decision_memory [8];
  write_entry_t [3:0]    write_memory [8];

  always_ff @(posedge clk)
    if (s0_valid) begin
      margin_memory[s0_group]   <= margin_entry;
      decision_memory[s0_group] <= decision_entry;
      write_memory[s0_group]    <= write_entry;
    end

  // STAGE 2: GROUP SUMS
  function automatic logic signed [12:0] group_sum(input logic [3:0][10:0] value);
    logic signed [11:0] pair [2];
    for (int half = 0; half < 2; half++)
      pair[half] = 12'(signed'(value[2 * half])) + 12'(signed'(value[2 * half + 1]));
    return 13'(pair[0]) + 13'(pair[1]);
  endfunction

  logic               s2_valid, s2_last;
  logic signed [12:0] s2_sum_included, s2_sum_usable;
  logic [2:0]         s2_count_included, s2_count_usable;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_last           <= s1_last;
    s2_sum_included   <= group_sum(s1_error_included);
    s2_sum_usable     <= group_sum(s1_error_usable);
    s2_count_included <= 3'(s1_include[0]) + 3'(s1_include[1]) + 3'(s1_include[2]) + 3'(s1_include[3]);
    s2_count_usable   <= 3'(s1_usable[0]) + 3'(s1_usable[1]) + 3'(s1_usable[2]) + 3'(s1_usable[3]);
  end

  // STAGE 3: SAMPLE SUMS
  // The sums are cleared while group 0 is one stage ahead, through the reset
  // input of the register, instead of being multiplexed on group 0.
  logic signed [15:0] total_included, total_usable;
  logic [5:0]         count_included, count_usable;

  always_ff @(posedge clk or posedge rst)
    if (rst) totals_ready <= 1'b0;
    else     totals_ready <= s2_valid && s2_last;

  always_ff @(posedge clk)
    if (s1_valid && s1_first) begin
      total_included <= '0;
      total_usable   <= '0;
      count_included <= '0;
      count_usable   <= '0;
    end else if (s2_valid) begin
      total_included <= total_included + 16'(s2_sum_included);
      total_usable   <= total_usable + 16'(s2_sum_usable);
      count_included <= count_included + 6'(s2_count_included);
      count_usable   <= count_usable + 6'(s2_count_usable);
    end

  // ESTIMATE SELECT
  logic               fallback;
  logic [5:0]         count;
  logic               select_valid;
  logic signed [15:0] select_total;
  logic [15:0]        select_reciprocal;
  logic               sample_fallback;
  logic               sample_learning;
  logic [3:0]         sample_shift;
  logic [15:0]        sample_scale;        // 2 ** (15 - shift)
  logic [15:0]        sample_stuck_below;  // stuck from here after the increment, limit above zero
  logic               stuck_limit_zero;
  logic               stuck_from_zero;     // a run of zero is stuck

  assign fallback = count_included < min_pads;
  assign count    = fallback ? count_usable : count_included;

  always_ff @(posedge clk or posedge rst)
    if (rst) select_valid <= 1'b0;
    else     select_valid <= totals_ready;

  always_ff @(posedge clk)
    if (totals_ready) begin
      select_total       <= fallback ? total_usable : total_included;
      select_reciprocal  <= RECIPROCAL[count];
      sample_fallback    <= fallback;
      sample_learning    <= learning;
      sample_shift       <= learning ? learn_shift : ped_shift;
      sample_scale       <= 16'h8000 >> (learning ? learn_shift : ped_shift);
      sample_stuck_below <= stuck_limit - 16'd1;
      stuck_limit_zero   <= stuck_limit == 0;
      stuck_from_zero    <= stuck_limit <= 1;
      correct_sample     <= in_sample;
      correct_pos        <= in_pos;
    end

  // SETTING DELAY
  pad_setting_t [LOOP_PAD:0][3:0] setting_stage;   // delayed to stage C0

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      setting_stage[0][lane] <= '{threshold: threshold[lane], weight: weight[lane]};
    for (int stage = 1; stage <= LOOP_PAD; stage++) setting_stage[stage] <= setting_stage[stage - 1];
  end

  // RECIPROCAL PRODUCT
  // LOOP_PAD extra registers follow the multiplier, for closure in the full
  // device. They delay the estimate and every later stage alike.
  logic [LOOP_PAD:0][32:0] product_stage;
  logic [LOOP_PAD+1:0]     estimate_valid;
  logic signed [32:0]      product;
  logic signed [15:0]      estimate;         // rounded, 4 fractional bits

  always_ff @(posedge clk) begin
    product_stage[0] <= select_total * $signed({1'b0, select_reciprocal});
    for (int stage = 1; stage <= LOOP_PAD; stage++) product_stage[stage] <= product_stage[stage - 1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) estimate_valid[LOOP_PAD+1:1] <= '0;
    else     estimate_valid[LOOP_PAD+1:1] <= estimate_valid[LOOP_PAD:0];

  assign estimate_valid[0] = select_valid;
  assign product           = product_stage[LOOP_PAD];

  // The estimate is rounded once per sample here, while the correction
  // sequence reads its first group, so that every lane sees an exact product.
  always_ff @(posedge clk)
    estimate <= product[26:11] + 16'(product[10]);

  // CORRECTION SEQUENCE
  logic       correct_busy;
  logic [2:0] correct_group;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      correct_busy  <= 1'b0;
      correct_group <= '0;
    end else if (estimate_valid[LOOP_PAD]) begin
      correct_busy  <= 1'b1;
      correct_group <= '0;
    end else if (correct_busy) begin
      correct_busy  <= correct_group != 3'd7;
      correct_group <= correct_group + 3'd1;
    end

  // HIT RUN MEMORY
  // Read with the buffer, written back with the pedestal. The read of group g
  // and the write of group g - 3 share a cycle, so they never meet.
  logic [3:0][15:0] hit_run_read;
  logic             hit_run_write_enable;
  logic [2:0]       hit_run_write_group;
  logic [3:0][15:0] hit_run_write;

  sdp_ram #(.WIDTH(64), .DEPTH(512)) hit_run_memory (
    .wr_clk(clk), .wr_en(hit_run_write_enable),
    .wr_addr({6'd0, hit_run_write_group}), .wr_data(hit_run_write),
    .rd_clk(clk), .rd_en(correct_busy),
    .rd_addr({6'd0, correct_group}), .rd_data(hit_run_read));

  // STAGE C0: BUFFER READ
  logic               c0_valid;
  logic [2:0]         c0_group;
  margin_entry_t [3:0] c0_entry;
  pad_setting_t [3:0] c0_setting;

  always_ff @(posedge clk or posedge rst)
    if (rst) c0_valid <= 1'b0;
    else     c0_valid <= correct_busy;

  always_ff @(posedge clk) begin
    c0_group <= correct_group;
  end

  assign c0_entry = margin_memory[c0_group];

  assign c0_setting = setting_stage[LOOP_PAD];

  // STAGE C1: WEIGHT PRODUCTS
  // The correction is (product + 2**11) >> 12, which is the product's bits
  // 24:12 plus its bit 11. Subtracting {bits 24:12, bit 11} from twice the
  // minuend and dropping the low bit gives the floor of the difference, so
  // the rounding needs no adder of its own.
  logic             c1_valid;
  logic [2:0]       c1_group;
  logic [3:0][24:0] c1_product;
  logic [3:0][11:0] c1_margin;           // error minus threshold
  logic [3:0][24:0] c1_difference;       // raw << 14 minus pedestal
  logic [3:0][10:0] c1_error;
  logic [3:0][13:0] c1_fraction;
  logic [3:0][15:0] c1_hit_run;
  logic [3:0]       c1_stuck;
  logic [3:0]       c1_can_hit, c1_valid_out;
  decision_entry_t [3:0] c1_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) c1_valid <= 1'b0;
    else     c1_valid <= c0_valid;

  always_ff @(posedge clk) begin
    c1_group <= c0_group;
    for (int lane = 0; lane < 4; lane++) begin
      c1_product[lane]    <= 25'($signed({1'b0, c0_setting[lane].weight}) * estimate);
      c1_margin[lane]     <= 12'(signed'(c0_entry[lane].error)) - 12'(c0_setting[lane].threshold);
      c1_difference[lane] <= {c0_entry[lane].error, HALF} - 25'(c0_entry[lane].fraction);
      c1_error[lane]      <= c0_entry[lane].error;
      c1_fraction[lane]   <= c0_entry[lane].fraction;
      c1_hit_run[lane]    <= stored[c0_group] ? hit_run_read[lane] : 16'd0;
      c1_stuck[lane]      <= stored[c0_group] ? stuck_limit_zero || hit_run_read[lane] >= sample_stuck_below
                                              : stuck_from_zero;
      c1_can_hit[lane]    <= c0_entry[lane].valid_out && !sample_learning;
      c1_valid_out[lane]  <= c0_entry[lane].valid_out;
    end
  end

  assign c1_entry = decision_memory[c1_group];

  // STAGE C2: HIT DECISION
  // y >= threshold is the same as margin - correction >= 0, and the clamp of
  // y cannot change it for thresholds below 1024.
  logic [3:0]       hit;
  logic [3:0][14:0] hit_margin;          // twice the margin left after correction

  for (genvar lane = 0; lane < 4; lane++) begin : g_hit
    assign hit_margin[lane] = {c1_margin[lane][11], c1_margin[lane][11], c1_margin[lane], 1'b0}
                            - {c1_product[lane][24], c1_product[lane][24:11]};
    assign hit[lane] = c1_can_hit[lane] && (!hit_margin[lane][14] || c1_entry[lane].full_scale);
  end

  // The corrected value is clamped before its register, so the output stage
  // only copies it.
  logic [3:0][11:0] value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_value
    logic [14:0] doubled;                // corrected value in bits 14:1
    logic [13:0] corrected;

    assign doubled     = {{3{c1_error[lane][10]}}, c1_error[lane], 1'b0}
                       - {c1_product[lane][24], c1_product[lane][24:11]};
    assign corrected   = 14'(doubled >> 1);
    assign value[lane] = corrected[13:11] == {3{corrected[13]}} ? corrected[11:0]
                       : corrected[13] ? 12'h800 : 12'h7FF;
  end

  // The pedestal step is the difference shifted right by the sample's shift.
  // Its top 18 bits are multiplied by 2 ** (15 - shift) and its low 7 bits
  // go through a small shifter. The two parts never overlap, because the
  // product has 7 - shift zero bits at the bottom, so they are merged by OR.
  // A step that is not applied is cleared through the reset of its register.
  logic [3:0]       update;
  logic [3:0][24:0] step;

  for (genvar lane = 0; lane < 4; lane++) begin : g_step
    logic signed [34:0] scaled;
    logic [6:0]         fraction;
    logic               unused_scaled;

    assign update[lane] = c1_entry[lane].updatable && (!hit[lane] || c1_stuck[lane]);
    assign scaled       = $signed(c1_difference[lane][24:7]) * $signed({1'b0, sample_scale});
    assign fraction     = c1_difference[lane][6:0] >> sample_shift;
    assign step[lane]   = {scaled[32:15], scaled[14:8] | fraction};
    assign unused_scaled = ^{scaled[34:33], scaled[7:0]};
  end

  logic             c2_valid;
  logic [2:0]       c2_group;
  logic [3:0]       c2_hit;
  logic [3:0][11:0] c2_value;           // corrected and clamped
  logic [3:0][24:0] c2_step;
  logic [3:0][13:0] c2_fraction;
  logic [3:0][15:0] c2_hit_run;
  logic [3:0]       c2_run_full, c2_run_empty;
  logic [3:0]       c2_valid_out;
  write_entry_t [3:0] c2_entry;
  logic [3:0][PEDESTAL_BITS-1:0] c2_pedestal;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c2_valid <= 1'b0;
      prev_hit <= '0;
    end else begin
      c2_valid <= c1_valid;
      if (c1_valid) prev_hit[{c1_group, 2'b00} +: 4] <= hit;
    end

  always_ff @(posedge clk) begin
    c2_group <= c1_group;
    c2_hit   <= hit;
    for (int lane = 0; lane < 4; lane++) begin
      c2_value[lane]     <= value[lane];
      c2_step[lane]      <= update[lane] ? step[lane] : 25'd0;
      c2_fraction[lane]  <= c1_fraction[lane];
      c2_hit_run[lane]   <= c1_hit_run[lane];
      c2_run_full[lane]  <= &c1_hit_run[lane];
      c2_run_empty[lane] <= c1_hit_run[lane] == 16'd0;
      c2_valid_out[lane] <= c1_valid_out[lane];
    end
  end

  assign c2_entry = write_memory[c2_group];

  // STAGE C3: STATE WRITE AND OUTPUT
  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    logic run_moves;

    // The update never leaves 0 to 2**24 - 1, so the sum needs no clamp.
    assign c2_pedestal[lane]         = {c2_entry[lane].whole, c2_fraction[lane]};
    assign pedestal_write_data[lane] = PEDESTAL_BITS'(c2_pedestal[lane] + c2_step[lane]);

    // The run counts up on a hit and down otherwise, saturating at both ends.
    assign run_moves = c2_hit[lane] ? !c2_run_full[lane] : !c2_run_empty[lane];
    assign hit_run_write[lane] = c2_hit_run[lane] + {{15{run_moves && !c2_hit[lane]}}, run_moves};
  end

  assign pedestal_write        = c2_valid;
  assign pedestal_write_group  = c2_group;
  assign hit_run_write_enable  = c2_valid;
  assign hit_run_write_group   = c2_group;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stored    <= '0;
      out_valid <= 1'b0;
    end else begin
      if (c2_valid) stored[c2_group] <= 1'b1;
      out_valid <= c2_valid;
    end

  // PEDESTAL READ-BACK
  // A copy of the rounded pedestals for register reads, written a cycle after
  // the block RAM to keep the copy off the update adder.
  logic             readback_write;
  logic [2:0]       readback_group;
  logic [3:0][9:0]  readback_data;
  logic [7:0]       readback_stored;
  logic [3:0][9:0]  readback_memory [8];   // distributed RAM

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      readback_write  <= 1'b0;
      readback_stored <= '0;
    end else begin
      readback_write <= c2_valid;
      if (readback_write) readback_stored[readback_group] <= 1'b1;
    end

  always_ff @(posedge clk) begin
    readback_group <= c2_group;
    for (int lane = 0; lane < 4; lane++) readback_data[lane] <= pedestal_write_data[lane][PEDESTAL_BITS-1:14];
    if (readback_write) readback_memory[readback_group] <= readback_data;
    pedestal_value <= readback_stored[pedestal_pad[4:2]] ? {1'b0, readback_memory[pedestal_pad[4:2]][pedestal_pad[1:0]]}
                                                         : 11'd0;
  end

  always_ff @(posedge clk) begin
    out_group.first     <= c2_group == 3'd0;
    out_group.last      <= c2_group == 3'd7;
    out_group.group     <= c2_group;
    out_group.sample    <= correct_sample;
    out_group.pos       <= correct_pos;
    out_group.fallback  <= sample_fallback;
    out_group.valid     <= c2_valid_out;
    out_group.hit       <= c2_hit;
    for (int lane = 0; lane < 4; lane++) out_group.saturated[lane] <= c2_entry[lane].saturated;
    out_group.value     <= c2_value;
  end

  logic unused;
  assign unused = ^{settings, product[32:27], product[9:0]};

`ifndef SYNTHESIS
  // PEDESTAL RANGE
  always_ff @(posedge clk)
    if (!rst && c2_valid)
      for (int lane = 0; lane < 4; lane++)
        assert ($signed({2'b00, c2_pedestal[lane]}) + 27'($signed(c2_step[lane])) < 27'sd16777216
                && $signed({2'b00, c2_pedestal[lane]}) + 27'($signed(c2_step[lane])) >= 0)
          else $error("pedestal of group %0d lane %0d leaves 24 bits", c2_group, lane);

  // LOOP CHECKS
  // A group's hit bits must be written before the same group of the next
  // sample arrives, and its pedestal before the read one cycle ahead of it.
  // The pad table must have read the settings of the previous sample.
  logic [7:0] hit_owed, pedestal_owed, pedestal_owed_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_owed           <= '0;
      pedestal_owed      <= '0;
      pedestal_owed_late <= '0;
    end else begin
      if (in_valid) begin
        assert (!hit_owed[in_group.group])
          else $error("hit bits of group %0d not ready within %0d cycles", in_group.group, CORE_CYCLES_PER_SAMPLE);
        assert (in_group.group == 3'd7 || !hit_owed[in_group.group + 3'd1])
          else $error("hit bits of group %0d not ready for the neighbours of group %0d",
                      in_group.group + 3'd1, in_group.group);
        assert (!pedestal_owed_late[in_group.group])
          else $error("pedestal of group %0d not written before its read", in_group.group);
        assert (!pad_table.setting_read || pad_table.setting_group == 3'd7)
          else $error("group %0d arrived while the settings of the previous sample were read", in_group.group);
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (in_valid && in_group.group == 3'(group)) begin
          hit_owed[group]      <= 1'b1;
          pedestal_owed[group] <= 1'b1;
        end else begin
          if (c1_valid && c1_group == 3'(group)) hit_owed[group] <= 1'b0;
          if (c2_valid && c2_group == 3'(group)) pedestal_owed[group] <= 1'b0;
        end
      end
      pedestal_owed_late <= pedestal_owed;
    end
`endif
endmodule
