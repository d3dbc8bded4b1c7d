// Zero suppression of one ASIC's corrected samples into cluster words.
module zero_suppressor
  import tpc_pkg::*;
#(
  parameter int ASIC = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  settings_t       settings,
  input  logic            in_valid,
  input  cm_group_t       in_group,
  output logic [2:0]      out_avail,
  output zs_word_t [1:0][1:0] out_lane,  // shown words by bank (zs_output_buffer)
  input  logic [1:0]      out_take,       // words taken a cycle earlier
  output logic [15:0]     done_passes,
  output logic            overflow,
  output logic            loss_valid,     // held until loss_take
  output logic [6:0]      loss_frame,     // frame number modulo 128
  input  logic            loss_take       // registered, the strobe shown a cycle earlier was taken
);
  localparam int STORE_SAMPLES = 128;        // per-pad sample history, two banks
  localparam int AGE_LIMIT = 126;            // input samples since the first sample of a cluster
  localparam int QUEUE_DEPTH = 64;           // group entries
  localparam int QUEUE_PRESSURE = 40;        // clusters are dropped at this queue fill
  localparam int PASS_DEPTH = 32;
  localparam int PASS_PRESSURE = 24;
  localparam int DONE_DELAY = 4;             // word register, then write, read and head refill
  localparam int OWED_DEPTH = 4;             // frames that can wait for an overflow word

  // Closure of one pad in one pass.
  typedef struct packed {
    logic [5:0] length_m1;
    logic       saturated;
    logic       fallback;
    logic       continued;
  } closed_t;

  // Pass fields, carried by the first queue entry of each pass.
  typedef struct packed {
    logic [15:0] id;
    logic [31:0] sample;                     // last sample of the clusters
    logic [11:0] sif_last;
    logic        new_frame;                  // a frame started after the previous pass in the queue
    logic [2:0]  frame_low;                  // frame number bits 2:0, see FRAME NUMBERS
  } pass_t;

  // Queue entry, one per group that closes clusters.
  typedef struct packed {
    logic          first;                    // first entry of its pass
    logic [2:0]    group;
    logic [3:0]    mask;
    closed_t [3:0] closed;
    pass_t         pass;
  } entry_t;

  // Per-pad state, four pads per group.
  typedef struct packed {
    logic [6:0] covered;                     // covered[k]: sample t-k lies in an extension
    logic [6:0] valid;
    logic [6:0] saturated;
    logic [3:0] reach;                       // later samples still covered by a past hit
    logic       open;
    logic [5:0] length_m1;
    logic       saturated_any;
    logic       fallback_any;
    logic       continued;
  } pad_state_t;

  typedef struct packed {
    pad_state_t [3:0] pad;
    logic [6:0]       fallback;
  } group_state_t;

  // Pad state as stored, the reach apart.
  typedef struct packed {
    logic [6:0] covered;
    logic [6:0] valid;
    logic [6:0] saturated;
    logic       open;
    logic [5:0] length_m1;
    logic       saturated_any;
    logic       fallback_any;
    logic       continued;
  } pad_stored_t;

  typedef struct packed {
    pad_stored_t [3:0] pad;
    logic [6:0]        fallback;
  } group_stored_t;

  // Position of one input sample.
  typedef struct packed {
    logic [31:0] sample;
    logic [11:0] sif;
    logic        frame_start;
    logic [5:0]  limit_m1;
  } position_t;

  // SETTINGS LATCH

  logic [2:0] pre_frame;
  logic [3:0] post_frame;
  logic [5:0] limit_frame_m1;
  logic       frame_begin;
  logic [2:0] pre_now;
  logic [3:0] post_now;
  logic [5:0] limit_now_m1;

  function automatic logic [5:0] limit_m1_of(input logic [7:0] max_cluster);
    if (max_cluster == 8'd0) return 6'd0;
    if (max_cluster > 8'd64) return 6'd63;
    return 6'(max_cluster - 8'd1);
  endfunction

  assign frame_begin  = in_valid && in_group.first && in_group.pos.frame_start;
  assign pre_now      = frame_begin ? settings.pre_samples : pre_frame;
  assign post_now     = frame_begin ? settings.post_samples : post_frame;
  assign limit_now_m1 = frame_begin ? limit_m1_of(settings.max_cluster) : limit_frame_m1;

  // Values in force before the first frame start are those seen during reset.
  always_ff @(posedge clk)
    if (rst || frame_begin) begin
      pre_frame      <= settings.pre_samples;
      post_frame     <= settings.post_samples;
      limit_frame_m1 <= limit_m1_of(settings.max_cluster);
    end

  // INPUT INDEX

  logic [15:0] in_index;                     // input sample now arriving
  logic [6:0]  in_frame;                     // frame of the latest frame start, modulo 128

  // ALIGNMENT
  // The state store below is addressed by the group of stage B and C, so every sample must
  // bring its eight groups in order. A group that arrives out of turn stops the input. Samples
  // are then counted by their sample number, so the pass count stays in step with the frame
  // builder, and the suppressor restarts at the first frame start after its output has
  // drained, with no history, as after a reset. The lost passes are marked by an overflow
  // word and a span word (see OWED OVERFLOW WORDS), and the lost frames by the loss strobe.
  logic [2:0]  group_expected;
  logic        group_error, lost, realign, take_in;
  logic        sample_counted;               // the last group of seen_sample has arrived
  logic [31:0] seen_sample;                  // sample number of the latest group
  logic        new_sample;
  logic        drained;                      // copy engine idle and no word owed

  assign group_error = in_valid && (in_group.group != group_expected || in_group.first != (group_expected == 3'd0)
                                    || in_group.last != (group_expected == 3'd7));
  assign new_sample  = in_group.sample != seen_sample;
  assign take_in     = in_valid && !group_error && (!lost || realign);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_index       <= '0;
      in_frame       <= '1;
      group_expected <= '0;
      lost           <= 1'b0;
      sample_counted <= 1'b0;
      seen_sample    <= '0;
    end else if (in_valid) begin
      if (frame_begin) in_frame <= in_frame + 1'b1;
      group_expected <= in_group.group + 1'b1;
      seen_sample    <= in_group.sample;
      if (group_error) lost <= 1'b1;
      else if (realign) lost <= 1'b0;

      // A sample that ended without its last group is counted when the next one shows.
      if (lost || group_error) begin
        in_index <= in_index + 16'(new_sample && !sample_counted) + 16'(in_group.last);
        sample_counted <= in_group.last || (sample_counted && !new_sample);
      end else begin
        if (in_group.last) in_index <= in_index + 1'b1;
        sample_counted <= in_group.last;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && group_error)
      $warning("zero_suppressor: group %0d arrived where group %0d was due, input stopped until a frame start",
               in_group.group, group_expected);
`endif

  // SAMPLE STORE
  // Even input samples go to bank 0 and odd ones to bank 1, so the two
  // samples of a pair word are always read from different banks.

  logic [1:0]       store_wr_en;
  logic [8:0]       store_wr_addr;
  logic [63:0]      store_wr_data;
  logic [1:0]       store_rd_en;
  logic [1:0][8:0]  store_rd_addr;
  logic [1:0][63:0] store_rd_data;

  assign store_wr_addr = {in_index[6:1], in_group.group};
  assign store_wr_en   = {take_in && in_index[0], take_in && !in_index[0]};

  always_comb
    for (int i = 0; i < GROUP_PADS; i++)
      store_wr_data[16*i +: 16] = {in_group.saturated[i], in_group.hit[i], in_group.fallback,
                                   1'b0, in_group.value[i]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdp_ram #(.WIDTH(64), .DEPTH(STORE_SAMPLES / 2 * GROUPS)) store (
      .wr_clk(clk), .wr_en(store_wr_en[b]), .wr_addr(store_wr_addr), .wr_data(store_wr_data),
      .rd_clk(clk), .rd_en(store_rd_en[b]), .rd_addr(store_rd_addr[b]),
      .rd_data(store_rd_data[b]));
  end

  // POSITION LINE
  // Entry k holds the position of the input sample k+1 before the one now
  // arriving, so entry 7 belongs to the sample that the arriving pass decides.

  position_t positions [8];

  always_ff @(posedge clk)
    if (take_in && in_group.first) begin
      positions[0] <= '{sample: in_group.sample, sif: in_group.pos.sample_in_frame,
                        frame_start: in_group.pos.frame_start, limit_m1: limit_now_m1};
      for (int k = 1; k < 8; k++) positions[k] <= positions[k-1];
    end

  // The frame starts of the line again, for the frame count only. The line holds no valid
  // position after a reset, and after a restart those of the samples taken in before the input
  // stopped are never decided, so both clear it.
  logic [7:0] start_line;
  logic       decided_counts;                // decided is a counted frame start

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_line     <= '0;
      decided_counts <= 1'b0;
    end else begin
      if (take_in && in_group.first)
        start_line <= {realign ? 7'd0 : start_line[6:0], in_group.pos.frame_start};
      decided_counts <= start_line[7];
    end

  // GROUP PIPELINE, STAGE B

  logic        b_valid, b_last;
  logic [2:0]  b_group;
  logic [15:0] b_index;
  logic [3:0]  b_hit, b_pad_valid, b_saturated;
  logic        b_fallback;
  logic [2:0]  b_pre;
  logic [3:0]  b_post;

  always_ff @(posedge clk or posedge rst)
    if (rst) b_valid <= 1'b0;
    else     b_valid <= take_in;

  always_ff @(posedge clk) begin
    b_last      <= in_group.last;
    b_group     <= in_group.group;
    b_index     <= in_index;
    b_hit       <= in_group.hit;
    b_pad_valid <= in_group.valid;
    b_saturated <= in_group.saturated;
    b_fallback  <= in_group.fallback;
    b_pre       <= pre_now;
    b_post      <= post_now;
  end

  // STAGE C

  logic         c_valid, c_last;
  logic [2:0]   c_group;
  logic [15:0]  c_index;
  logic [3:0]   c_hit, c_pad_valid, c_saturated;
  logic         c_fallback;
  logic [2:0]   c_pre;
  logic [3:0]   c_post;
  group_state_t c_state;
  position_t    decided;                    // sample d = t-7

  always_ff @(posedge clk or posedge rst)
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;

  assign realign = lost && frame_begin && !group_error && sample_counted && drained && !b_valid && !c_valid;

  always_ff @(posedge clk) begin
    c_last      <= b_last;
    c_group     <= b_group;
    c_index     <= b_index;
    c_hit       <= b_hit;
    c_pad_valid <= b_pad_valid;
    c_saturated <= b_saturated;
    c_fallback  <= b_fallback;
    c_pre       <= b_pre;
    c_post      <= b_post;
    decided     <= positions[7];
  end

  // STATE STORE
  // The state of each group is kept in distributed RAM at its group number and
  // written back from stage C, where the same group of the next sample finds
  // it at least seven groups later. Stage C reads it there, so it takes no
  // flip-flops, except the reach, which stage B reads into c_reach.
  // Reset and restart leave the RAM as it is, and the state of an older run is
  // hidden instead. The reach is cleared and the open flag ignored in the first
  // pass, and no sample is kept before the eighth pass, the first whose
  // valid[6] was written since. Every other field is read only under an open
  // cluster or a kept sample, so each group starts as a pad with no open
  // cluster and no valid history.

  logic [3:0][3:0]   reach_store [GROUPS];
  group_stored_t     state_store [GROUPS];
  logic [3:0][3:0]   c_reach;
  group_stored_t     c_stored;
  logic [2:0]        history;               // passes through stage C since the restart, up to 7
  logic              b_live;                // the pass in stage B is the second or later
  logic              c_live;                // the same for stage C
  logic              c_aged;                // the pass in stage C is the eighth or later
  group_state_t      next_state;

  always_ff @(posedge clk)
    if (c_valid) begin
      for (int i = 0; i < GROUP_PADS; i++) begin
        reach_store[c_group][i] <= next_state.pad[i].reach;
        state_store[c_group].pad[i] <= '{covered: next_state.pad[i].covered, valid: next_state.pad[i].valid,
                                         saturated: next_state.pad[i].saturated, open: next_state.pad[i].open,
                                         length_m1: next_state.pad[i].length_m1,
                                         saturated_any: next_state.pad[i].saturated_any,
                                         fallback_any: next_state.pad[i].fallback_any,
                                         continued: next_state.pad[i].continued};
      end
      state_store[c_group].fallback <= next_state.fallback;
    end

  // Groups arrive in order from a restart on, so one count of passes tells
  // every group how long it has been written.
  always_ff @(posedge clk or posedge rst)
    if (rst)                                          history <= '0;
    else if (realign)                                 history <= '0;
    else if (c_valid && c_last && history != 3'd7)    history <= history + 1'b1;

  assign b_live = history != 3'd0 || (c_valid && c_last);
  assign c_live = history != 3'd0;
  assign c_aged = history == 3'd7;

  always_ff @(posedge clk)
    c_reach <= b_live ? reach_store[b_group] : '0;

  assign c_stored = state_store[c_group];

  always_comb begin
    c_state.fallback = c_stored.fallback;
    for (int i = 0; i < GROUP_PADS; i++)
      c_state.pad[i] = '{covered: c_stored.pad[i].covered, valid: c_stored.pad[i].valid,
                         saturated: c_stored.pad[i].saturated, reach: c_reach[i],
                         open: c_stored.pad[i].open && c_live, length_m1: c_stored.pad[i].length_m1,
                         saturated_any: c_stored.pad[i].saturated_any,
                         fallback_any: c_stored.pad[i].fallback_any, continued: c_stored.pad[i].continued};
  end

  // DECISION
  // The pass of input sample t decides sample d = t-7. A cluster is closed one
  // pass after its last sample, when d shows that it cannot grow, so every
  // cluster closed in this pass ends at d-1.

  position_t    previous;                   // sample d-1
  logic         decided_frame_start;
  logic [5:0]   decided_limit_m1;
  logic [31:0]  previous_sample;
  logic [11:0]  previous_sif;
  logic [3:0]   close;
  closed_t [3:0] closed;

  always_ff @(posedge clk)
    if (c_valid && c_last) previous <= decided;

  assign decided_frame_start = decided.frame_start;
  assign decided_limit_m1    = decided.limit_m1;
  assign previous_sample     = previous.sample;
  assign previous_sif        = previous.sif;

  always_comb begin
    logic [7:0] covered;
    logic       keep, stop;
    pad_state_t old, fresh;

    next_state.fallback = {c_state.fallback[5:0], c_fallback};
    for (int i = 0; i < GROUP_PADS; i++) begin
      old = c_state.pad[i];
      fresh = old;

      covered = {old.covered, old.reach != 4'd0};
      for (int k = 0; k < 8; k++)
        if (c_hit[i] && k <= int'(c_pre)) covered[k] = 1'b1;
      keep = covered[7] && old.valid[6] && c_aged;

      fresh.covered   = covered[6:0];
      fresh.valid     = {old.valid[5:0], c_pad_valid[i]};
      fresh.saturated = {old.saturated[5:0], c_saturated[i]};
      fresh.reach     = (c_hit[i] && c_post >= old.reach) ? c_post
                        : old.reach - 4'(old.reach != 4'd0);

      stop = old.open && (!keep || decided_frame_start || old.length_m1 >= decided_limit_m1);
      close[i] = stop;
      closed[i] = '{length_m1: old.length_m1, saturated: old.saturated_any,
                    fallback: old.fallback_any, continued: old.continued};

      fresh.open = keep;
      if (keep && old.open && !stop) begin
        fresh.length_m1     = old.length_m1 + 1'b1;
        fresh.saturated_any = old.saturated_any || old.saturated[6];
        fresh.fallback_any  = old.fallback_any || c_state.fallback[6];
      end else if (keep) begin
        fresh.length_m1     = '0;
        fresh.saturated_any = old.saturated[6];
        fresh.fallback_any  = c_state.fallback[6];
        fresh.continued     = old.open;
      end
      next_state.pad[i] = fresh;
    end
  end

  // QUEUE
  // One block RAM holds the group entries, and the first entry of a pass also
  // carries the pass fields, so no separate pass memory is needed. Entries are
  // written straight from stage C, one cycle ahead of the push that makes them
  // visible, so the registered read always has the head ready in time.

  localparam int QBITS = $clog2(QUEUE_DEPTH);
  localparam int PBITS = $clog2(PASS_DEPTH);

  logic               queue_write;
  entry_t             queue_wr_data;
  logic [QBITS:0]     queue_fill;           // entries written, one cycle ahead of queue_wr
  logic [QBITS:0]     queue_wr, queue_rd, queue_count;
  logic [QBITS:0]     queue_rd_next;
  logic               queue_push, queue_pop;
  entry_t             head;
  logic [PBITS:0]     pass_count;
  logic               pass_open;            // this pass has put an entry in the queue
  logic               pass_push, pass_pop;
  logic               pass_decided;
  logic [15:0]        decided_next;         // input index after the pass now in stage C
  logic [15:0]        decided_passes;
  logic               frame_passed;         // a frame start was decided after the last pass queued
  logic [6:0]         decided_frame;        // frame of sample d-1, that of the clusters closing now

  assign queue_count = queue_wr - queue_rd;

  assign queue_write   = c_valid && close != 4'd0;
  assign queue_wr_data = '{first: !pass_open, group: c_group, mask: close, closed: closed,
                           pass: '{id: c_index, sample: previous_sample, sif_last: previous_sif,
                                   new_frame: frame_passed, frame_low: decided_frame[2:0]}};
  assign queue_rd_next = queue_rd + QBITS'(queue_pop);

  // A read of the address being written is skipped. That entry is not visible
  // yet, and the next read fetches it in time.
  sdp_ram #(.WIDTH($bits(entry_t)), .DEPTH(QUEUE_DEPTH)) queue (
    .wr_clk(clk), .wr_en(queue_write), .wr_addr(queue_fill[QBITS-1:0]), .wr_data(queue_wr_data),
    .rd_clk(clk), .rd_en(queue_rd_next[QBITS-1:0] != queue_fill[QBITS-1:0]),
    .rd_addr(queue_rd_next[QBITS-1:0]), .rd_data(head));

  // FRAME NUMBERS
  // A pass carries the number of its frame, counted in step with the frames that the builder
  // takes up. The queue RAM has room for three bits only, so the other four sit beside it in
  // distributed RAM with the same addresses.
  (* ram_style = "distributed" *) logic [3:0] frame_high_store [QUEUE_DEPTH];
  logic [3:0] head_frame_high;

  always_ff @(posedge clk)
    if (queue_write) frame_high_store[queue_fill[QBITS-1:0]] <= decided_frame[6:3];

  always_ff @(posedge clk)
    if (queue_rd_next[QBITS-1:0] != queue_fill[QBITS-1:0])
      head_frame_high <= frame_high_store[queue_rd_next[QBITS-1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_fill   <= '0;
      queue_wr     <= '0;
      queue_push   <= 1'b0;
      pass_push    <= 1'b0;
      pass_open    <= 1'b0;
      pass_decided <= 1'b0;
      pass_count   <= '0;
      decided_passes <= '0;
      frame_passed <= 1'b1;
      decided_frame <= '1;
    end else begin
      if (queue_write) queue_fill <= queue_fill + 1'b1;
      queue_wr     <= queue_fill;
      queue_push   <= queue_write;
      pass_push    <= queue_write && !pass_open;
      pass_decided <= c_valid && c_last;
      if (realign)      pass_open <= 1'b0;
      else if (c_valid) pass_open <= !c_last && (pass_open || close != 4'd0);
      pass_count   <= pass_count + {{PBITS{pass_pop && !pass_push}}, pass_pop != pass_push};
      if (pass_decided) decided_passes <= decided_next;
      if (realign || (c_valid && c_last && decided.frame_start)) frame_passed <= 1'b1;
      else if (queue_write && !pass_open)                        frame_passed <= 1'b0;
      if (realign)                                     decided_frame <= in_frame;
      else if (c_valid && c_last && decided_counts)    decided_frame <= decided_frame + 1'b1;
    end

  // in_index has already moved past the sample in stage C, so it gives the
  // count of decided passes without an adder.
  always_ff @(posedge clk)
    decided_next <= in_index;

  // UNPACKER
  // Turns queue entries into one cluster descriptor per cycle. Entries of a
  // pass that the copy engine is dropping are discarded whole, so the queue
  // drains at one entry per cycle while clusters are lost.

  // The pad field of the header holds the group and lane, and its length field
  // the sample count.
  typedef struct packed {
    logic        pass_first;                 // first cluster of its pass
    logic [15:0] pass_id;
    logic [31:0] sample;
    logic        new_frame;
    logic [6:0]  frame;
    logic [31:0] header;
    logic [15:0] first;                      // input index of the first sample
    logic [4:0]  pairs_m1;                   // pair words less one
  } cluster_t;

  entry_t       current;
  pass_t        current_pass;
  logic [6:0]   current_frame;
  logic         current_valid;
  logic         current_opens;              // next cluster unpacked opens a pass
  logic [3:0]   remaining;
  logic [1:0]   pick;
  closed_t      picked;
  logic [3:0]   left_after;
  logic         discard, unpack, finish;
  cluster_t     unpacked;

  cluster_t     next, spare;
  logic         next_valid, spare_valid;
  logic         next_checked, next_fresh;
  logic         slot_write, slot_pop, next_load;

  logic         drop_pass;
  logic [15:0]  drop_id;
  logic [9:0]   age;

  // The age is kept modulo 1024. A descriptor reaches next within about 460
  // input samples of its first sample (up to 71 until its pass is decided, 127
  // while an older cluster waits for the reader, and the clusters of 40 queue
  // entries ahead at 33 cycles each), so the short difference never wraps.
  assign age = 10'(in_index - next.first);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && next_valid && 16'(in_index - next.first) > 16'(AGE_LIMIT) && age <= 10'(AGE_LIMIT))
      $error("zero_suppressor: descriptor age %0d wrapped", 16'(in_index - next.first));
`endif

  assign pick = remaining[0] ? 2'd0 : remaining[1] ? 2'd1 : remaining[2] ? 2'd2 : 2'd3;
  assign picked = current.closed[pick];
  assign left_after = remaining & ~(4'd1 << pick);
  assign discard = drop_pass && drop_id == current_pass.id;
  assign unpack = current_valid && (discard || !spare_valid);
  assign finish = unpack && (discard || left_after == 4'd0);
  assign slot_write = unpack && !discard;

  always_comb begin
    unpacked.pass_first = current_opens;
    unpacked.pass_id = current_pass.id;
    unpacked.sample  = current_pass.sample;
    unpacked.new_frame = current_pass.new_frame;
    unpacked.frame   = current_frame;
    unpacked.header  = {8'(PADS * ASIC) + 8'({current.group, pick}),
                        current_pass.sif_last - 12'(picked.length_m1), 8'(picked.length_m1) + 8'd1,
                        1'b0, picked.fallback, picked.saturated, picked.continued};
    unpacked.first   = current_pass.id - 16'(7'(picked.length_m1) + 7'd8);
    unpacked.pairs_m1 = 5'(picked.length_m1 >> 1);
  end

  assign queue_pop = queue_wr != queue_rd && (!current_valid || finish);
  assign pass_pop  = queue_pop && head.first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_valid <= 1'b0;
      current       <= '0;
      current_pass  <= '0;
      current_frame <= '0;
      current_opens <= 1'b0;
      remaining     <= '0;
      queue_rd      <= '0;
    end else begin
      if (unpack) begin
        remaining <= left_after;
        current_opens <= 1'b0;
      end
      if (finish || !current_valid) current_valid <= 1'b0;
      if (queue_pop) begin
        queue_rd      <= queue_rd_next;
        current       <= head;
        current_valid <= 1'b1;
        remaining     <= head.mask;
        if (head.first) begin
          current_pass  <= head.pass;
          current_frame <= {head_frame_high, head.pass.frame_low};
          current_opens <= 1'b1;
        end
      end
    end

  // DESCRIPTOR BUFFER
  // The copy engine reads next, and spare holds one more. The age of next is
  // compared again each cycle, so a verdict is at most one cycle old when used.

  assign next_load = !next_valid || slot_pop;

  always_ff @(posedge clk) begin
    if (next_load) next <= spare_valid ? spare : unpacked;
    if (slot_write && (spare_valid || !next_load)) spare <= unpacked;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      next_checked <= 1'b0;
      next_fresh   <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid  <= spare_valid || slot_write;
        spare_valid <= spare_valid && slot_write;
      end else if (slot_write) begin
        spare_valid <= 1'b1;
      end
      next_checked <= !next_load;
      next_fresh <= age <= 10'(AGE_LIMIT);
    end

  // COPY ENGINE

  typedef enum logic {SCAN, PAIRS} copy_state_t;

  copy_state_t  copy_state;
  logic         pass_word_written;          // ZS_PASS of the pass of next is out
  logic         pass_word_due;
  logic         idle, drop_stale;
  logic         dropping;
  logic [6:0]   sample_index;               // earlier sample of the next pair, store position
  logic [6:0]   samples_left;
  logic [2:0]   pair_group;
  logic [1:0]   lane;
  logic [15:0]  held_id;                    // pass of the pairs being copied or of the first owed word

  // OWED OVERFLOW WORDS
  // A pass dropped without room for its overflow word leaves one owed, and every later pass is
  // dropped until the owed words are out. The first word keeps the pass that started it, which
  // can be one whose pass word is already out. After it one word is kept per frame, with the
  // frame's latest dropped pass, so every frame that lost clusters gets its mark. When all places
  // are taken, the newest one becomes a span word that takes every later dropped pass. The
  // builder takes the frames before the span word's pass as empty of this ASIC and flags only
  // those named by the loss strobe (see LOSS STROBE).
  // Every pass that reaches the copy engine during an owed run is dropped here in queue order, so
  // the new_frame bit of a pass tells whether it belongs to the frame of the newest word. The
  // frame number would take a pass 128 quiet frames later for one of the same frame.
  logic [31:0]                owed_sample [OWED_DEPTH];   // distributed RAM
  logic [OWED_DEPTH-1:0]      owed_first;                // the word that started the owed run
  logic [OWED_DEPTH-1:0]      owed_span;
  logic                       realign_q;                 // the span word of a restart goes in now
  logic [31:0]                span_sample;
  logic [1:0]                 owed_append;
  logic [1:0]                 owed_head, owed_newest, owed_place;
  logic [2:0]                 owed_count;
  logic                       owed, owed_same, owed_full, owed_write;

  assign owed        = owed_count != '0;
  assign owed_full   = owed_count == 3'(OWED_DEPTH);
  assign owed_newest = owed_head + 2'(owed_count - 3'd1);
  assign owed_same   = owed && !owed_first[owed_newest] &&
                       (!next.new_frame || owed_span[owed_newest]);
  assign owed_place  = (owed_same || owed_full) ? owed_newest : owed_head + 2'(owed_count);
  assign owed_append = owed_head + 2'(owed_count);
  assign drained     = idle && !owed;

  // LOSS STROBE
  // The builder flags a frame covered by a span word only when its loss bit is set, so every
  // frame after the first of an owed run that loses a pass is named to it by the strobe. The
  // first frame is left out, because the builder may already have taken it up, and its owed word
  // marks it. Frames that start while the input is stopped lose everything and are named one by
  // one by a walk from the last decided frame. An owed word after the first waits until the
  // strobe is taken, so each bit is set before the builder can pass the words that follow it.
  logic [6:0] loss_last;                    // frame of the latest drop of the owed run
  logic [6:0] walk, walk_end;               // last frame named by the walk, and its goal
  logic       walk_started;
  logic       walking, walk_step;
  logic       loss_free, loss_due, loss_hold, loss_new;

  assign loss_free = !loss_valid || loss_take;
  assign walking   = walk != walk_end;
  assign walk_step = walking && loss_free;
  assign loss_due  = owed && !dropping && next.frame != loss_last;
  assign loss_hold = loss_due && (!loss_free || walking);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk         <= '1;
      walk_end     <= '1;
      walk_started <= 1'b0;
    end else begin
      if (lost && !b_valid && !c_valid) begin
        walk_end <= in_frame;
        if (!walk_started && !walking) walk <= decided_frame;
        walk_started <= 1'b1;
      end else begin
        if (!walking) begin
          walk     <= decided_frame;
          walk_end <= decided_frame;
        end
        if (!lost) walk_started <= 1'b0;
      end
      if (walk_step) walk <= walk + 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loss_valid <= 1'b0;
      loss_frame <= '0;
      loss_last  <= '0;
    end else begin
      if (walk_step) begin
        loss_valid <= 1'b1;
        loss_frame <= walk + 1'b1;
      end else if (loss_new) begin
        loss_valid <= 1'b1;
        loss_frame <= next.frame;
      end else if (loss_take) begin
        loss_valid <= 1'b0;
      end
      if (realign)         loss_last <= in_frame;
      else if (owed_write) loss_last <= next.frame;
    end

  logic         room;                       // a word can be issued
  logic [10:0]  room_pairs;                 // free space less six, signed
  logic         fits, queue_calm, admit, give_up, owed_out;

  // Words handed to stage D, where pair data arrive from the store. A pass or
  // overflow word carries its sample number in emit_word, and a header is
  // taken from next.header when the word is registered.
  logic         emit, emit_pair, emit_second, emit_bank, emit_header;
  zs_word_t     emit_word;
  logic         d_emit, d_pair, d_second, d_bank;
  logic [1:0]   d_lane;
  zs_word_t     d_word, assembled;
  logic         write_en;
  zs_word_t     write_word;
  logic [9:0]   space;

  // The copy engine issues at most one word per cycle and two are on their
  // way to the buffer, so the free space of the previous cycle less three
  // never exceeds the space left now. A cluster also needs its header and one
  // reserved slot, and its pair words must fit in the rest.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room       <= 1'b0;
      room_pairs <= '0;
    end else begin
      room       <= space > 10'd3;
      room_pairs <= {1'b0, space} - 11'd6;
    end

  // The pass word takes one slot more than the header alone.
  always_comb begin
    pass_word_due = next.pass_first && !pass_word_written;
    dropping = drop_pass && !next.pass_first;
    fits = !room_pairs[10] && {room_pairs[9:0], !pass_word_due} >= {5'd0, next.pairs_m1, 1'b1};
    queue_calm = queue_count < QUEUE_PRESSURE[QBITS:0] && pass_count < PASS_PRESSURE[PBITS:0];
    owed_out = owed && room && copy_state == SCAN && (owed_first[owed_head] || (!loss_valid && !walking));
    give_up = dropping || owed || (next_checked && (!next_fresh || !queue_calm));
    admit = !give_up && next_checked && fits;
  end

  always_comb begin
    emit        = 1'b0;
    emit_pair   = 1'b0;
    emit_second = 1'b0;
    emit_bank   = sample_index[0];
    emit_header = 1'b0;
    emit_word   = '{kind: ZS_DATA, data: owed_out ? owed_sample[owed_head] : next.sample};
    slot_pop    = 1'b0;
    store_rd_en = '0;
    store_rd_addr[0] = {6'((sample_index + 7'(sample_index[0])) >> 1), pair_group};
    store_rd_addr[1] = {sample_index[6:1], pair_group};

    if (copy_state == PAIRS) begin
      emit = 1'b1;
      emit_pair = 1'b1;
      emit_second = samples_left >= 7'd2;
      store_rd_en = 2'b11;
    end else if (owed_out) begin
      emit = 1'b1;
      emit_word.kind = owed_span[owed_head] ? ZS_OVERFLOW_SPAN : ZS_OVERFLOW;
    end else if (next_valid) begin
      if (give_up && !loss_hold) begin
        slot_pop = 1'b1;
        if (!dropping && !owed && room) begin
          emit = 1'b1;
          emit_word.kind = ZS_OVERFLOW;
        end
      end else if (admit) begin
        emit = 1'b1;
        emit_word.kind = pass_word_due ? ZS_PASS : ZS_DATA;
        emit_header = !pass_word_due;
        slot_pop = !pass_word_due;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copy_state        <= SCAN;
      pass_word_written <= 1'b0;
      drop_pass         <= 1'b0;
      drop_id           <= '0;
      owed_count        <= '0;
      owed_head         <= '0;
      owed_first        <= '0;
      owed_span         <= '0;
      realign_q         <= 1'b0;
      span_sample       <= '0;
      held_id           <= '0;
      sample_index      <= '0;
      samples_left      <= '0;
      pair_group        <= '0;
      lane              <= '0;
      overflow          <= 1'b0;
    end else begin
      overflow <= 1'b0;
      realign_q <= realign;
      if (drop_stale) drop_pass <= 1'b0;

      if (copy_state == PAIRS) begin
        sample_index <= sample_index + 7'd2;
        samples_left <= samples_left - 7'd2;
        if (samples_left <= 7'd2) copy_state <= SCAN;
      end else if (owed_out) begin
        owed_head  <= owed_head + 1'b1;
        owed_count <= owed_count - 1'b1;
      end else if (next_valid) begin
        pass_word_written <= !slot_pop && (pass_word_written || emit);
        if (next.pass_first && !give_up) drop_pass <= 1'b0;

        // A cluster that does not fit yet waits for the reader as long as its
        // samples stay in the store and the queue is not filling up.
        if (give_up && !dropping && !loss_hold) begin
          drop_pass <= 1'b1;
          drop_id   <= next.pass_id;
          overflow  <= 1'b1;
          if (owed_write && !owed_same) begin
            owed_first[owed_place] <= !owed;
            owed_span[owed_place]  <= owed_full;
            if (!owed_full) owed_count <= owed_count + 1'b1;
            if (!owed)      held_id <= next.pass_id;
          end
        end else if (admit) begin
          if (!pass_word_due) begin
            sample_index <= next.first[6:0];
            samples_left <= next.header[10:4];
            pair_group   <= next.header[28:26];
            lane         <= next.header[25:24];
            held_id      <= next.pass_id;
            copy_state   <= PAIRS;
          end
        end
      end

      // A restart owes an overflow word for the first pass not decided, and a cycle later a
      // span word up to the pass of the sample before the restart. The copy engine is idle
      // then and nothing else is owed.
      if (realign) begin
        owed_first[owed_head] <= 1'b1;
        owed_span[owed_head]  <= 1'b0;
        owed_count            <= 3'd1;
        held_id               <= decided_passes;
        span_sample           <= seen_sample;
        overflow              <= 1'b1;
      end
      if (realign_q) begin
        owed_first[owed_append] <= 1'b0;
        owed_span[owed_append]  <= 1'b1;
        owed_count              <= owed_count + 3'd1 - 3'(owed_out);
      end
    end

  assign owed_write = copy_state == SCAN && !owed_out && next_valid && give_up && !dropping && (owed || !room) &&
                      !loss_hold;
  assign loss_new   = owed_write && loss_due;

  always_ff @(posedge clk)
    if (owed_write)     owed_sample[owed_place] <= next.sample;
    else if (realign)   owed_sample[owed_head] <= previous.sample;
    else if (realign_q) owed_sample[owed_append] <= span_sample;

  // Pass numbers wrap after 2^16 passes, so the drop mark is cleared once its
  // pass is decided and nothing of it is left.
  assign idle = copy_state == SCAN && !next_valid && !current_valid && queue_wr == queue_rd;

  always_ff @(posedge clk or posedge rst)
    if (rst) drop_stale <= 1'b0;
    else     drop_stale <= idle && decided_passes != drop_id;

  // STAGE D, WORD ASSEMBLY

  always_ff @(posedge clk or posedge rst)
    if (rst) d_emit <= 1'b0;
    else     d_emit <= emit;

  always_ff @(posedge clk) begin
    d_pair   <= emit_pair;
    d_second <= emit_second;
    d_bank   <= emit_bank;
    d_lane   <= lane;
    d_word   <= emit_header ? '{kind: ZS_DATA, data: next.header} : emit_word;
  end

  // The lane is picked in each bank first, so that both halves of a pair share
  // one lane select.
  always_comb begin
    logic [1:0][15:0] picked_lane;
    for (int b = 0; b < 2; b++) picked_lane[b] = store_rd_data[b][16*d_lane +: 16];
    assembled = d_word;
    if (d_pair) begin
      assembled.data[31:16] = picked_lane[d_bank];
      assembled.data[15:0] = d_second ? picked_lane[!d_bank] : 16'h0000;
    end
  end

  // The store read and the lane select take most of a cycle, so the word is
  // registered again before the buffer write.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_en <= 1'b0;
    else     write_en <= d_emit;

  always_ff @(posedge clk)
    write_word <= assembled;

  zs_output_buffer #(.DEPTH(512)) output_buffer (
    .clk(clk), .rst(rst),
    .wr_en(write_en), .wr_word(write_word), .space(space),
    .out_avail(out_avail), .out_lane(out_lane), .out_take(out_take));

  // PASS COUNT
  // done_now moves past a pass in the cycle after its last word is issued,
  // and that word reaches out_avail DONE_DELAY cycles later.

  logic [15:0] done_now;
  logic [DONE_DELAY-1:0][15:0] done_pipe;

  // Pairs are never copied while an overflow word is owed, so one register
  // holds the pass of either.
  always_comb
    if (owed || copy_state == PAIRS) done_now = held_id;
    else if (next_valid)             done_now = next.pass_id;
    else if (current_valid)          done_now = current_pass.id;
    else if (queue_wr != queue_rd)   done_now = head.first ? head.pass.id : current_pass.id;
    else                             done_now = decided_passes;

  always_ff @(posedge clk or posedge rst)
    if (rst) done_pipe <= '0;
    else     done_pipe <= {done_pipe[DONE_DELAY-2:0], done_now};

  assign done_passes = done_pipe[DONE_DELAY-1];

  // queue_push is kept for the testbench, which checks the queue against overrun.
  logic unused;
  assign unused = ^{settings, previous.frame_start, previous.limit_m1, current.first, current.mask,
                    current.pass, current_pass.frame_low, queue_push};
endmodule
