// Core side of the frame builder, from suppressor words to derandomizer rows and descriptors.
module fb_write
  import tpc_pkg::*;
  import fb_pkg::*;
#(
  parameter int LBUF_DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     rst,
  input  settings_t                settings,
  input  slot_t                    slot,
  input  frame_info_t              frame_info,
  input  logic                     clock_switch, // with a tick, the clocks switched in this frame
  input  logic [7:0][2:0]          zs_avail,
  input  zs_word_t [7:0][1:0][1:0] zs_lane,
  output logic [7:0][1:0]          zs_take,
  input  logic [7:0][15:0]         zs_done_passes,
  input  logic [7:0]               zs_loss_valid,
  input  logic [7:0][6:0]          zs_loss_frame,
  output logic [7:0]               zs_loss_take,

  output logic [1:0]               ram_en,
  output logic [1:0][ROW_BITS-1:0] ram_row,
  output logic [1:0][31:0]         ram_data,

  output logic                     desc_push,
  output desc_t                    desc_data,
  input  logic                     desc_full,

  input  logic                     free_valid,
  input  logic [ROW_BITS-1:0]      free_rows,
  output logic                     free_pop,

  input  logic                     store_crowded, // TX descriptor store close to full
  input  logic                     flush,        // TX side restarted, every row is free again
  input  logic                     tx_busy,      // TX side still sends rows written before a core reset
  input  logic                     retired,      // the TX side retired its oldest frame
  output logic                     owed_refused  // a frame, or a take-over, found the run table full
);
  localparam int LBITS = $clog2(LBUF_DEPTH);
  localparam int FRAME_DEPTH = 64;           // frames started and not yet loaded

  typedef struct packed {
    logic [15:0] start_tick;
    logic [31:0] start_sample;
    frame_info_t info;
    logic [10:0] payload_limit;
    logic [9:0]  deadline_us;
    logic [7:0]  port_share;
    logic [3:0]  board_address;
    logic [8:0]  prior_mask;                 // clock switch and invalid-link mask of the frame before
  } frame_rec_t;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic                half;
  } word_pos_t;

  typedef enum logic [3:0] {
    S_RUN, S_DRAIN, S_CLOSE, S_SCALE, S_BUDGET, S_ENTRY, S_COMMIT, S_GAP, S_LOAD
  } state_t;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  function automatic word_pos_t next_pos(input word_pos_t pos);
    return pos.half ? '{row: next_row(pos.row), half: 1'b0} : '{row: pos.row, half: 1'b1};
  endfunction

  // TICK LOG
  logic [15:0] tick_count;                   // ticks since reset, the first tick is pass 0
  logic [4:0]  since_tick;
  logic [7:0]  mask_accum;
  logic        switch_accum;
  logic        start_q;
  logic [15:0] start_tick_q;
  logic [31:0] start_sample_q;
  frame_info_t start_info_q;
  logic [8:0]  start_prior_q;                // unused in the first record after a reset

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      since_tick <= '1;
      mask_accum <= '0;
      switch_accum <= 1'b0;
      start_q    <= 1'b0;
    end else begin
      start_q <= slot.tick && slot.pos.frame_start;
      if (slot.tick) begin
        tick_count <= tick_count + 1'b1;
        since_tick <= '0;
        if (slot.pos.frame_start) begin
          mask_accum   <= ~slot.in_service;
          switch_accum <= clock_switch;
        end else begin
          mask_accum   <= mask_accum | ~slot.in_service;
          switch_accum <= switch_accum | clock_switch;
        end
      end else if (since_tick != '1) begin
        since_tick <= since_tick + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (slot.tick && slot.pos.frame_start) begin
      start_tick_q   <= tick_count;
      start_sample_q <= slot.sample;
      start_info_q   <= frame_info;
      start_prior_q  <= {switch_accum, mask_accum};
    end

  // Settings are taken one cycle after the start tick, because a new frame's settings load then.
  frame_rec_t ff_push_rec, ff_head;
  logic       ff_valid, ff_settling, ff_full, ff_pop;

  assign ff_push_rec = '{
    start_tick:    start_tick_q,
    start_sample:  start_sample_q,
    info:          start_info_q,
    payload_limit: settings.payload_limit,
    deadline_us:   settings.deadline_us,
    port_share:    settings.port_share,
    board_address: settings.board_address,
    prior_mask:    start_prior_q
  };

  fb_record_fifo #(.WIDTH($bits(frame_rec_t)), .DEPTH(FRAME_DEPTH)) frame_fifo (
    .clk(clk), .rst(rst),
    .push(start_q), .push_data(ff_push_rec), .full(ff_full),
    .pop(ff_pop), .head(ff_head), .valid(ff_valid), .settling(ff_settling)
  );

  // A frame's mask and clock switch are known when the next one starts, so they travel in the next
  // frame's record, which is at the head from the frame's close to its commit. A clock switch
  // during the frame makes it empty with the local-clock flag and every invalid-link bit set.
  logic switched;

  // FRAME QUEUE LEVEL
  // A builder that waits for descriptor room or for the end of a flush while the queue is almost
  // full drops the frame instead, so the queue never overflows. A dropped frame is owed as a lost
  // frame and sent later (see LOST FRAMES).
  logic [$clog2(FRAME_DEPTH):0] frames_waiting;
  logic                         queue_crowded;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_waiting <= '0;
      queue_crowded  <= 1'b0;
    end else begin
      frames_waiting <= frames_waiting + ($clog2(FRAME_DEPTH)+1)'(start_q && !ff_full)
                                       - ($clog2(FRAME_DEPTH)+1)'(ff_pop && ff_valid);
      queue_crowded  <= frames_waiting >= ($clog2(FRAME_DEPTH)+1)'(FRAME_DEPTH - 4);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && start_q && ff_full)
      $error("fb_write: frame queue overflow, a frame record is lost");
`endif

  // COPIER STATE
  state_t              state;
  logic [15:0]         pass;
  logic                cur_valid;
  frame_rec_t          cur;
  logic [31:0]         cur_sample;
  logic [31:0]         following;            // cur_sample + 1
  logic [7:0]          done_with;            // finished with this ASIC for the pass
  logic [7:0]          res_ok, res_has;      // marker resolved, and the ASIC has words
  logic                ovf_cur, ovf_next;
  logic                full_seen, lbuf_lost, flushed;
  logic                busy_hold;
  logic                run, pass_done;

  word_pos_t           wr_pos;
  logic [ROW_BITS-1:0] frame_start_row;
  logic [ROW_BITS-1:0] frame_rows;
  logic [ROW_BITS:0]   used_rows;            // rows in use, less the claim of the last cycle
  logic                row_claimed;          // a row was claimed in the last cycle

  logic                pkt_open;
  logic [ROW_BITS-1:0] pkt_row;
  logic [8:0]          pkt_words, pkt_clusters;
  logic [6:0]          frame_pkts;
  logic [14:0]         frame_words;

  logic [LBITS:0]      lbuf_wr, lbuf_commit, lbuf_rd;
  logic [LBITS:0]      frame_base;
  logic [1:0]          entry_idx;
  logic [7:0]          gap_left;
  logic [31:0]         gap_heartbeat;
  logic                cur_lost;             // taken up without descriptors, owed as a lost frame
  logic [16:0]         elapsed;              // core cycles since the frame's last tick
  logic [15:0]         budget;
  logic [16:0]         wire_bytes;
  logic [16:0]         deadline_q, elapsed_q, packet_bytes;

  logic [LBITS:0] lbuf_used;
  logic [LBITS:0] lbuf_room;
  assign lbuf_used = lbuf_wr - lbuf_rd;
  assign lbuf_room = (LBITS+1)'(LBUF_DEPTH) - lbuf_used;

  // Room flags are registered and keep a margin of one write per cycle.
  logic lbuf_room1, lbuf_room4, rows_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lbuf_room1 <= 1'b0;
      lbuf_room4 <= 1'b0;
      rows_ok    <= 1'b0;
    end else begin
      lbuf_room1 <= lbuf_room >= (LBITS+1)'(2);
      lbuf_room4 <= lbuf_room >= (LBITS+1)'(5);
      rows_ok    <= used_rows + (ROW_BITS+1)'(row_claimed) < (ROW_BITS+1)'(ROWS - 2);
    end

  // LOST FRAMES
  // Frames and gap frames dropped from a crowded queue are owed as runs of consecutive counts, sent
  // as empty frames with the overflow flag ahead of the next frame. The newest run is kept in
  // registers and the older ones wait in a table, oldest first. A run's masks and local-clock
  // flags are merged.
  logic [23:0] lost;                         // counts of the newest run still owed
  logic        lost_owed;                    // lost != 0
  logic [31:0] lost_first;                   // next count of the newest run
  logic [7:0]  lost_mask;
  logic        lost_local;
  logic        lost_restart;                 // the run's next count carries the count-restart flag
  logic        owed_any;                     // a count is owed, in the table or the newest run
  logic        walking;                      // a tx_clk reset's take-over of the handed runs
  logic        walk_start;
  logic [31:0] send_count;                   // next owed count and its flags
  logic [7:0]  send_mask;
  logic        send_local, send_restart, send_cancel, send_run_ends, send_last;
  logic        lose_now;                     // a flush lets a crowded queue drop the current frame
  logic        lose_cur, fold_gaps;
  logic [7:0]  cur_mask;
  logic        cur_local;

  // LOCAL COPIES OF THE SUPPRESSOR OUTPUTS
  logic [7:0][1:0]        lq_header;
  logic [7:0][1:0][31:0]  lq_data;
  logic [7:0]             lq_head_lane, lq_marker, lq_overflow, lq_marker_after, lq_only_data;
  logic [7:0]             lq_span;
  logic [7:0][1:0]        lq_data_count;
  logic [7:0][15:0]       lq_done;
  logic [7:0][1:0]        lq_pop;
  logic [7:0]             lq_head_eq, lq_head_eq_following, lq_head_new;

  for (genvar k = 0; k < 8; k++) begin : g_prefetch
    fb_prefetch prefetch (
      .clk(clk), .rst(rst),
      .zs_avail(zs_avail[k]), .zs_lane(zs_lane[k]), .zs_take(zs_take[k]), .zs_done_passes(zs_done_passes[k]),
      .header(lq_header[k]), .data(lq_data[k]), .head_lane(lq_head_lane[k]), .marker(lq_marker[k]),
      .overflow(lq_overflow[k]), .span(lq_span[k]), .data_count(lq_data_count[k]), .marker_after(lq_marker_after[k]),
      .only_data(lq_only_data[k]),
      .local_done(lq_done[k]), .pop(lq_pop[k]),
      .cur_sample(cur_sample), .following(following[4:0]),
      .head_eq(lq_head_eq[k]), .head_eq_following(lq_head_eq_following[k]), .head_new(lq_head_new[k])
    );
  end

  // LOSS BITS
  logic frame_lost;                          // the frame taken up lost clusters behind a span marker

  fb_loss loss (
    .clk(clk), .rst(rst),
    .loss_valid(zs_loss_valid), .loss_frame(zs_loss_frame), .loss_take(zs_loss_take),
    .take_up(ff_pop), .frame_lost(frame_lost)
  );

  // NEXT PASS
  // The pass of tick t closes the clusters whose last sample is that of tick t - 8
  // (SUPPRESS_DELAY + 1), so the next pass starts a frame when its start tick is pass + 1 - 8.
  // Registered one cycle late, so they are not used in the cycle after the pass or the frame FIFO moves.
  // The frame FIFO takes a few cycles to bring a record to its head, and the pass waits for it,
  // because a frame start missed in its own pass is never seen again.
  // next_follows says that the next pass's sample is cur_sample + 1, which holds except where a
  // frame starts after a break in the sample count.
  logic        next_starts, next_valid, next_fresh, next_follows;
  logic [31:0] next_sample;

  logic advanced;
  assign next_fresh = !advanced;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advanced     <= 1'b1;
      next_starts  <= 1'b0;
      next_valid   <= 1'b0;
      next_follows <= 1'b0;
      next_sample  <= '0;
    end else begin
      advanced     <= (run && pass_done && !next_starts) || ff_pop || ff_settling;
      next_starts  <= ff_valid && (ff_head.start_tick == pass - 16'd7);
      next_valid   <= (ff_valid && (ff_head.start_tick == pass - 16'd7)) || cur_valid;
      next_follows <= !(ff_valid && (ff_head.start_tick == pass - 16'd7)) || ff_head.start_sample == following;
      next_sample  <= (ff_valid && (ff_head.start_tick == pass - 16'd7)) ? ff_head.start_sample
                                                                          : cur_sample + 1'b1;
    end

  // Moves of cur_sample in the last cycle, a step by one or any other, and whether following
  // shared bits 31:5 with it.
  logic step_pass, cur_moved, cur_stepped, following_near;
  assign step_pass = run && (!flush || queue_crowded) && pass_done && !next_starts;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cur_moved      <= 1'b1;
      cur_stepped    <= 1'b0;
      following_near <= 1'b0;
    end else begin
      cur_moved      <= step_pass || ff_pop;
      cur_stepped    <= step_pass;
      following_near <= cur_sample[4:0] != 5'd31;
    end

  // Visibility of the current and next pass per ASIC, registered. Done counts only grow, so a stale
  // value is only late, except just after the pass moves, where next_fresh holds every user back.
  // Both come from one difference, ahead = done - pass: the current pass is seen for ahead in 1 to
  // 0x7FFF, and the next one for ahead in 2 to 0x8000.
  logic [7:0] seen_cur, seen_next;

  // A prefetch that never runs empty keeps its done count, so under a long backlog the count can
  // fall 2^15 passes behind and then read as ahead. A count that far behind the ticks shows nothing.
  logic [7:0] done_stale;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen_cur   <= '0;
      seen_next  <= '0;
      done_stale <= '0;
    end else
      for (int k = 0; k < 8; k++) begin
        logic [15:0] ahead;
        ahead         = lq_done[k] - pass;
        done_stale[k] <= (tick_count - lq_done[k]) >= 16'h4000;
        seen_cur[k]   <= !ahead[15] && ahead != 16'd0 && !done_stale[k];
        seen_next[k]  <= ((!ahead[15] && ahead[14:1] != 14'd0) || ahead == 16'h8000) && !done_stale[k];
      end

  // MARKER RESOLVERS
  // A resolver decides in one cycle and takes the marker in the next. Nothing else pops an
  // unresolved ASIC, so its head stays in place meanwhile. The head's sample is compared with
  // cur_sample and following in the prefetch, a cycle ahead. Just after a step of the pass the old
  // compare with following is the new one with cur_sample. A marker waits a cycle after it reaches
  // the head and after a frame is taken up, and the next pass is resolved ahead only when its
  // sample follows on.
  logic [7:0] res_act, res_match, res_ovf;
  logic [7:0] res_fire, res_fire_match, res_fire_ovf;   // decisions of the previous cycle

  // A suppressor that drops the rest of a pass after its pass marker has been taken sends an
  // overflow marker with that same sample behind the pass's data. It is taken here as a late mark
  // of the current frame. Left in place, it would match no later pass and block the ASIC for good.
  logic [7:0] res_late, res_fire_late, res_wait;
  logic       late_pending;

  always_comb
    for (int k = 0; k < 8; k++) begin
      logic has_frame, seen_all, head_match, compare_ready;
      has_frame     = done_with[k] ? next_valid : cur_valid;
      seen_all      = next_fresh && (done_with[k] ? seen_next[k] : seen_cur[k]);
      head_match    = (done_with[k] || cur_stepped) ? lq_head_eq_following[k] : lq_head_eq[k];
      compare_ready = !lq_head_new[k] && (done_with[k] ? next_fresh && next_follows && following_near
                                                       : (cur_stepped ? following_near : !cur_moved));
      res_match[k]  = has_frame && lq_marker[k] && head_match;
      // The compare with cur_sample is registered in the prefetch. A head that arrived in the last
      // cycle has no valid compare yet, and holds the pass back for that cycle (late_pending).
      res_late[k]   = done_with[k] && cur_valid && lq_overflow[k] && lq_head_eq[k] &&
                      !lq_head_new[k] && !res_fire_late[k];
      res_wait[k]   = done_with[k] && cur_valid && lq_overflow[k] && lq_head_new[k];
      res_act[k]    = !res_ok[k] && !res_fire[k] && !res_late[k] && !res_fire_late[k] &&
                      (lq_marker[k] ? compare_ready : seen_all);
      // A span marker of a later pass stands for no words in the frames passed meanwhile, and
      // their loss bits flag those that lost clusters.
      res_ovf[k]    = res_match[k] && lq_overflow[k];
    end

  assign late_pending = |res_late || |res_fire_late || |res_wait;

`ifndef SYNTHESIS
  // The registered compares stand for direct ones wherever res_late or a resolver uses them.
  always @(posedge clk)
    if (!rst)
      for (int k = 0; k < 8; k++) begin
        logic [31:0] head_sample;
        head_sample = lq_head_lane[k] ? lq_data[k][1] : lq_data[k][0];
        if (done_with[k] && cur_valid && lq_marker[k] && !lq_head_new[k] &&
            lq_head_eq[k] != (head_sample == cur_sample))
          $error("fb_write: registered sample compare of ASIC %0d is stale", k);
        if (res_act[k] && res_match[k] != ((done_with[k] ? next_valid : cur_valid) && lq_marker[k] &&
                                           head_sample == (done_with[k] ? next_sample : cur_sample)))
          $error("fb_write: registered sample compare of ASIC %0d is stale at its decision", k);
      end

  logic [31:0] cur_sample_q;
  always @(posedge clk) begin
    cur_sample_q <= cur_sample;
    if (!rst && (following != cur_sample + 1'b1 || (!cur_moved && cur_sample != cur_sample_q) ||
                 (cur_stepped && cur_sample != cur_sample_q + 1'b1)))
      $error("fb_write: the moves of cur_sample are not those flagged");
  end
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      res_fire       <= '0;
      res_fire_match <= '0;
      res_fire_ovf   <= '0;
      res_fire_late  <= '0;
    end else begin
      res_fire       <= res_act;
      res_fire_match <= res_match;
      res_fire_ovf   <= res_ovf;
      res_fire_late  <= res_late;
    end

  logic ovf_to_cur, ovf_to_next;
  assign ovf_to_cur  = |(res_fire & res_fire_ovf & ~done_with);
  assign ovf_to_next = |(res_fire & res_fire_ovf & done_with);

  // CURRENT ASIC
  // The ASIC to copy from is registered one-hot. Within a pass the open set only shrinks, so a stale
  // choice is never ahead of the lowest open ASIC, and a closed one only costs a cycle.
  logic [7:0] open_set, a_sel;
  logic [2:0] first_open, second_open;
  logic       a_found, a_ready;

  always_comb begin
    open_set = ~done_with & ~(res_ok & ~res_has);
    first_open = '0;
    for (int k = 7; k >= 0; k--) if (open_set[k]) first_open = 3'(k);
    second_open = '0;
    for (int k = 7; k >= 0; k--) if (open_set[k] && !a_sel[k]) second_open = 3'(k);
    a_found = |open_set;
    a_ready = |(a_sel & ~done_with & res_ok & res_has);
  end

  // MERGE STEP
  // Data words of the current ASIC move into a four-word merge queue, which the writer drains.
  logic [2:0]       m_count;
  logic [1:0]       m_rd, m_wr;
  logic [3:0]       m_head;
  logic [3:0][5:0]  m_cluster;
  logic [3:0][31:0] m_data;
  logic [1:0]       m_push, m_pop;
  logic             a_ends;
  logic [1:0]       a_header;                 // lane fronts of the current ASIC
  logic [1:0][31:0] a_data;
  logic             a_head_lane;

  always_comb begin
    logic [2:0] space;
    logic [1:0] data_count;
    logic       marker_after, only_data, seen;
    data_count   = '0;
    marker_after = 1'b0;
    only_data    = 1'b0;
    seen         = 1'b0;
    a_header     = '0;
    a_data       = '0;
    a_head_lane  = 1'b0;
    for (int k = 0; k < 8; k++)
      if (a_sel[k]) begin
        data_count   = data_count | lq_data_count[k];
        marker_after = marker_after | lq_marker_after[k];
        only_data    = only_data | lq_only_data[k];
        seen         = seen | seen_cur[k];
        a_header     = a_header | lq_header[k];
        a_data       = a_data | lq_data[k];
        a_head_lane  = a_head_lane | lq_head_lane[k];
      end
    space = 3'd4 - m_count;
    m_push = '0;
    if (run && a_ready) m_push = (space >= 3'd2) ? data_count : ((space == 3'd1 && data_count != '0) ? 2'd1 : 2'd0);
    a_ends = run && a_ready && m_push == data_count && (marker_after || (only_data && next_fresh && seen));
    pass_done = run && !a_found && next_fresh && !late_pending;
  end

  // The pops are formed per ASIC from its own flags, not from the merged ones, because they cross
  // to the prefetch of each suppressor.
  always_comb
    for (int k = 0; k < 8; k++) begin
      logic [1:0] fit;
      fit = (m_count <= 3'd2) ? lq_data_count[k] : ((m_count == 3'd3 && lq_data_count[k] != '0) ? 2'd1 : 2'd0);
      if (res_fire_late[k] || (res_fire[k] && res_fire_match[k]))           lq_pop[k] = 2'd1;
      else if (run && a_sel[k] && !done_with[k] && res_ok[k] && res_has[k]) lq_pop[k] = fit;
      else                                                                   lq_pop[k] = 2'd0;
    end

  // WRITE STEP
  logic        writing;
  logic        dropping;
  logic [8:0]  limit_words;                  // data words a packet can hold
  logic [8:0]  pkt_room, n_pkt_room;          // data words the open packet can still take
  logic [1:0]  s_valid;
  logic [1:0][31:0] s_word;
  logic [1:0]  s_head;
  logic [1:0]  s_take;
  logic        write_ok, need_row, row_refused, close_write, close_refused;
  desc_packet_t close_entry;
  word_pos_t   pos0, pos1, pos_after;

  logic                n_pkt_open;
  logic [ROW_BITS-1:0] n_pkt_row;
  logic [8:0]          n_pkt_words, n_pkt_clusters;
  logic [6:0]          n_frame_pkts;
  logic                head0, head1, open0, open1;
  logic [1:0]          room_short, room_short_or_equal;
  logic [ROW_BITS-1:0] row_next, row_after;
  logic [6:0]          frame_pkts_next;
  logic [1:0][8:0]     words_more, clusters_more, room_less, limit_less;

  // oldest word of each merge lane
  logic [1:0]       m_front_head;
  logic [1:0][5:0]  m_front_cluster;
  logic [1:0][31:0] m_front_data;

  always_comb
    for (int b = 0; b < 2; b++) begin
      logic row;
      row = (1'(b) == m_rd[0]) ? m_rd[1] : 1'((m_rd + 2'd1) >> 1);
      m_front_head[b]    = row ? m_head[b + 2] : m_head[b];
      m_front_cluster[b] = row ? m_cluster[b + 2] : m_cluster[b];
      m_front_data[b]    = row ? m_data[b + 2] : m_data[b];
    end

  // A flush overrides whatever the copy does in its cycle, so it does not gate the copy itself.
  assign run      = state == S_RUN;
  assign writing  = state == S_RUN || state == S_DRAIN;
  assign dropping = !cur_valid || ovf_cur || full_seen || lbuf_lost || flushed ||
                    cur.info.force_empty || cur.info.hold;

  always_comb begin
    logic close0, close1, cut;

    s_valid   = {m_count >= 3'd2, m_count != 3'd0};
    for (int i = 0; i < 2; i++) begin
      s_word[i]    = m_front_data[m_rd[0] ^ 1'(i)];
      s_head[i]    = m_front_head[m_rd[0] ^ 1'(i)];
    end

    // a header after a header cannot happen for a valid length, and such a pair is cut below
    close0 = s_head[0] && pkt_open && room_short[m_rd[0]];
    close1 = s_head[1] && !s_head[0] && pkt_open && room_short_or_equal[!m_rd[0]];

    // a packet starts on an even word
    case ({wr_pos.half, close0})
      2'b10: begin
        pos0      = wr_pos;
        pos1      = '{row: row_next, half: 1'b0};
        pos_after = '{row: row_next, half: 1'b1};
      end
      2'b11: begin
        pos0      = '{row: row_next, half: 1'b0};
        pos1      = '{row: row_next, half: 1'b1};
        pos_after = '{row: row_after, half: 1'b0};
      end
      default: begin
        pos0      = wr_pos;
        pos1      = '{row: wr_pos.row, half: 1'b1};
        pos_after = '{row: row_next, half: 1'b0};
      end
    endcase
    // close0 and close1 never hold together, so close1 finds pos1 odd exactly when wr_pos is even
    cut  = s_valid[1] && !dropping && ((close1 && !wr_pos.half) || (s_head[0] && s_head[1]));

    s_take = writing ? {s_valid[1] && !cut, s_valid[0]} : 2'b00;
    m_pop  = 2'(s_take[0]) + 2'(s_take[1]);
    if (!s_take[1]) pos_after = s_take[0] ? pos1 : wr_pos;

    need_row      = (s_take[0] && !pos0.half) || (s_take[1] && !pos1.half);
    row_refused   = !dropping && need_row && (!rows_ok || busy_hold);
    close_write   = !dropping && ((s_take[0] && close0) || (s_take[1] && close1));
    close_refused = close_write && !lbuf_room1;
    write_ok      = !dropping && !row_refused && !close_refused;

    // a packet closes before word 0 when that is a header, and after it otherwise
    close_entry = '{zero: 1'b0, row: pkt_row, words: s_head[0] ? pkt_words : pkt_words + 1'b1,
                    clusters: pkt_clusters};

    // packet bookkeeping
    // The sums are formed from the registers, and the late decisions only choose among them.
    head0  = s_take[0] && s_head[0];
    head1  = s_take[1] && s_head[1];
    open0  = head0 && (close0 || !pkt_open);
    open1  = head1 && (close1 || !(pkt_open || open0));
    n_pkt_open   = pkt_open || open0 || open1;
    n_frame_pkts = ((s_take[0] && close0) || (s_take[1] && close1)) ? frame_pkts_next : frame_pkts;
    if (open1) begin
      n_pkt_row      = pos1.row;
      n_pkt_words    = 9'd1;
      n_pkt_clusters = 9'd1;
      n_pkt_room     = limit_less[0];
    end else if (open0) begin
      n_pkt_row      = pos0.row;
      n_pkt_words    = s_take[1] ? 9'd2 : 9'd1;
      n_pkt_clusters = head1 ? 9'd2 : 9'd1;
      n_pkt_room     = limit_less[s_take[1]];
    end else begin
      n_pkt_row      = pkt_row;
      n_pkt_words    = (s_take == 2'b11) ? words_more[1] : (s_take != 2'b00 ? words_more[0] : pkt_words);
      n_pkt_clusters = (head0 && head1) ? clusters_more[1]
                                        : ((head0 || head1) ? clusters_more[0] : pkt_clusters);
      n_pkt_room     = (s_take == 2'b11) ? room_less[1] : (s_take != 2'b00 ? room_less[0] : pkt_room);
    end
  end

  // Each merge lane front is compared with the room before the lanes are put in order. A cluster
  // holds at most 33 words, so a room of 64 or more never closes a packet.
  always_comb
    for (int b = 0; b < 2; b++) begin
      room_short[b]          = pkt_room[8:6] == '0 && m_front_cluster[b] > pkt_room[5:0];
      room_short_or_equal[b] = pkt_room[8:6] == '0 && m_front_cluster[b] >= pkt_room[5:0];
    end

  // candidates from the registers
  logic [ROW_BITS:0]   rows_kept;
  logic [ROW_BITS-1:0] frame_rows_next;
  logic [1:0][14:0]    frame_words_more;
  logic [LBITS:0]      lbuf_wr_next;

  always_comb begin
    rows_kept           = used_rows + (ROW_BITS+1)'(row_claimed) - (free_pop ? (ROW_BITS+1)'(free_rows) : '0);
    frame_rows_next     = frame_rows + 1'b1;
    frame_words_more[0] = frame_words + 15'd1;
    frame_words_more[1] = frame_words + 15'd2;
    lbuf_wr_next        = lbuf_wr + 1'b1;
    row_next            = next_row(wr_pos.row);
    row_after           = next_row(row_next);
    frame_pkts_next     = frame_pkts + 1'b1;
    for (int i = 0; i < 2; i++) begin
      words_more[i]    = pkt_words + 9'(i + 1);
      clusters_more[i] = pkt_clusters + 9'(i + 1);
      room_less[i]     = pkt_room - 9'(i + 1);
      limit_less[i]    = limit_words - 9'(i + 1);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)         a_sel <= 8'd1;
    else if (a_ends) a_sel <= 8'd1 << second_open;
    else             a_sel <= 8'd1 << first_open;

  // merge queue
  // A ring with its own read and write places, so the pops, which wait for the packet checks,
  // only move the read place and never steer the data. Places of one parity form a lane, which
  // always takes the same lane of the prefetch in a cycle.
  logic [1:0]       m_in_head;
  logic [1:0][5:0]  m_in_cluster;
  logic [1:0][31:0] m_in_data;

  always_comb
    for (int b = 0; b < 2; b++) begin
      logic lane;
      lane = a_head_lane ^ m_wr[0] ^ 1'(b);
      m_in_head[b]    = a_header[lane];
      m_in_data[b]    = a_data[lane];
      m_in_cluster[b] = 6'((9'(a_data[lane][11:4]) + 9'd3) >> 1);
    end

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++)
      if ((m_push != 2'd0 && m_wr == 2'(j)) || (m_push == 2'd2 && m_wr + 2'd1 == 2'(j))) begin
        m_head[j]    <= m_in_head[j % 2];
        m_cluster[j] <= m_in_cluster[j % 2];
        m_data[j]    <= m_in_data[j % 2];
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      m_count   <= '0;
      m_rd      <= '0;
      m_wr      <= '0;
    end else begin
      if (flush) begin
        m_count <= '0;
        m_rd    <= '0;
        m_wr    <= '0;
      end else begin
        m_count <= m_count - 3'(m_pop) + 3'(m_push);
        m_rd    <= m_rd + m_pop;
        m_wr    <= m_wr + m_push;
      end
    end

  // DERANDOMIZER WRITE
  always_ff @(posedge clk or posedge rst)
    if (rst) ram_en <= '0;
    else begin
      ram_en <= '0;
      if (write_ok) begin
        if (s_take[0]) ram_en[pos0.half] <= 1'b1;
        if (s_take[1]) ram_en[pos1.half] <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    ram_row[pos0.half]  <= pos0.row;
    ram_data[pos0.half] <= s_word[0];
    ram_row[pos1.half]  <= pos1.row;
    ram_data[pos1.half] <= s_word[1];
  end

  // LOCAL DESCRIPTOR BUFFER
  logic             lbuf_we;
  logic [LBITS-1:0] lbuf_waddr;
  desc_t            lbuf_wdata;
  desc_t            lbuf_rdata;
  logic             fwd_read, fwd_pending;

  // The write reaches the block RAM through one register stage, because the write decisions lie
  // far from it. Reads wait for lbuf_commit_q, a cycle behind lbuf_commit, so no entry is read
  // before its late write; a late write lands where a write would have, one cycle later, and the
  // room flags keep it clear of unread entries as before.
  logic             lbuf_we_q;
  logic [LBITS-1:0] lbuf_waddr_q;
  desc_t            lbuf_wdata_q;
  logic [LBITS:0]   lbuf_commit_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lbuf_we_q     <= 1'b0;
      lbuf_commit_q <= '0;
    end else begin
      lbuf_we_q     <= lbuf_we;
      lbuf_commit_q <= lbuf_commit;
    end

  always_ff @(posedge clk) begin
    lbuf_waddr_q <= lbuf_waddr;
    lbuf_wdata_q <= lbuf_wdata;
  end

  sdp_ram #(.WIDTH($bits(desc_t)), .DEPTH(LBUF_DEPTH)) lbuf (
    .wr_clk(clk), .wr_en(lbuf_we_q), .wr_addr(lbuf_waddr_q), .wr_data(lbuf_wdata_q),
    .rd_clk(clk), .rd_en(fwd_read), .rd_addr(lbuf_rd[LBITS-1:0]), .rd_data(lbuf_rdata)
  );

  // TIME COUNT
  // 25/512 of a unit per core cycle, because a unit of 32 tx_clk cycles is 20.48 core cycles.
  logic [15:0] now_units;
  logic [8:0]  now_fraction;
  logic [15:0] deadline_stamp;               // deadline of the budget register
  logic        boundary_bit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      now_units      <= '0;
      now_fraction   <= '0;
      deadline_stamp <= '0;
      boundary_bit   <= 1'b0;
    end else begin
      {now_units, now_fraction} <= {now_units, now_fraction} + 25'd25;
      deadline_stamp <= stamp_deadline(budget[15:4], now_units);
      boundary_bit   <= now_units[$clog2(EXPIRY_UNITS)];
    end

  // ENTRY EXPIRY
  // At every boundary, EXPIRY_UNITS apart, the entries committed before the one before are past
  // their deadline. They are counted off as they leave, oldest first, and leave with no budget.
  logic [LBITS:0] older, expired;
  logic           boundary, fwd_expired;
  assign boundary = boundary_bit != now_units[$clog2(EXPIRY_UNITS)];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      older       <= '0;
      expired     <= '0;
      fwd_expired <= 1'b0;
    end else begin
      if (fwd_read) fwd_expired <= expired != '0;
      if (flush) begin
        older   <= '0;
        expired <= '0;
      end else if (boundary) begin
        older   <= lbuf_commit - lbuf_rd - (LBITS+1)'(fwd_read);
        expired <= older - (LBITS+1)'(fwd_read && older != '0);
      end else if (fwd_read) begin
        if (older != '0)   older   <= older - 1'b1;
        if (expired != '0) expired <= expired - 1'b1;
      end
    end

  // frame descriptor entries, for the frame in commit or a gap frame
  desc_t entry;
  logic  discard;

  assign switched = ff_head.prior_mask[8];
  assign discard = ovf_cur || full_seen || lbuf_lost || flushed || cur.info.force_empty || cur.info.hold ||
                   switched;

  always_comb begin
    desc_flags_t    flags_field;
    desc_timing_t   timing_field;
    desc_settings_t settings_field;
    logic           gap_entry, lost_entry;
    gap_entry  = state == S_GAP;
    lost_entry = gap_entry && owed_any;

    flags_field = '{
      flags: '{restart: lost_entry ? send_restart || send_cancel : !gap_entry && cur.info.count_restart,
               gap: gap_entry && (!owed_any || send_cancel),
               local_clock: lost_entry ? send_local : !gap_entry && cur_local,
               overflow: lost_entry || (!gap_entry && discard && !cur.info.force_empty && !switched)},
      invalid_mask: lost_entry ? send_mask : (gap_entry ? 8'h00 : cur_mask),
      packets: gap_entry ? 7'd0 : frame_pkts,
      rows: gap_entry ? '0 : frame_rows
    };
    timing_field = '{budget: deadline_stamp, wire_bytes: gap_entry ? 17'(PACKET_OVERHEAD) : wire_bytes};
    settings_field = '{zero: '0,
                       port_share: gap_entry ? ff_head.port_share : cur.port_share,
                       board_address: gap_entry ? ff_head.board_address : cur.board_address};
    case (entry_idx)
      2'd0:    entry = '{kind: DESC_HEARTBEAT,
                         data: {1'b0, lost_entry ? send_count : (gap_entry ? gap_heartbeat : cur.info.heartbeat)}};
      2'd1:    entry = '{kind: DESC_FLAGS, data: flags_field};
      2'd2:    entry = '{kind: DESC_TIMING, data: timing_field};
      default: entry = '{kind: DESC_SETTINGS, data: settings_field};
    endcase
  end

  logic         close_last;
  desc_packet_t last_entry;
  assign last_entry = '{zero: 1'b0, row: pkt_row, words: pkt_words, clusters: pkt_clusters};
  assign close_last = state == S_CLOSE && !discard && pkt_open && lbuf_room1;

  always_comb begin
    lbuf_we    = 1'b0;
    lbuf_waddr = lbuf_wr[LBITS-1:0];
    lbuf_wdata = '{kind: DESC_PACKET, data: close_entry};
    if (flush) begin
      lbuf_we = 1'b0;
    end else if (writing) begin
      // The entry at the write place is rewritten in every cycle, and it counts only once
      // lbuf_wr moves past it. The room flag keeps it clear of entries still to be forwarded.
      lbuf_we = lbuf_room1;
    end else if (state == S_CLOSE) begin
      lbuf_we    = close_last;
      lbuf_wdata = '{kind: DESC_PACKET, data: last_entry};
    end else if (state == S_ENTRY) begin
      lbuf_we    = 1'b1;
      lbuf_waddr = frame_base[LBITS-1:0] + LBITS'(entry_idx);
      lbuf_wdata = entry;
    end else if (state == S_GAP) begin
      lbuf_we    = !walking && (entry_idx != 2'd0 || lbuf_room4);
      lbuf_wdata = entry;
    end
  end

  // forward committed entries to the crossing FIFO
  // Nothing is forwarded while the TX store is crowded, so that entries wait here and not in the
  // crossing FIFO, where their wait would be counted by neither side.
  // The block RAM output is registered (fwd_entry) before the budget is taken off, because the RAM's
  // clock-to-output delay left no room for the subtraction. The budget is still worked out in the
  // cycle of the push, so the register costs latency only.
  desc_t fwd_entry;
  logic  fwd_valid, fwd_move, fwd_entry_expired;

  assign desc_push = fwd_valid && !desc_full;
  assign fwd_move  = fwd_pending && (!fwd_valid || desc_push);
  assign fwd_read  = !flush && !store_crowded && lbuf_rd != lbuf_commit && lbuf_rd != lbuf_commit_q &&
                     (!fwd_pending || fwd_move);

  always_comb begin
    desc_timing_t timing;
    timing        = desc_timing_t'(fwd_entry.data);
    timing.budget = budget_left(timing.budget, now_units, fwd_entry_expired);
    desc_data     = fwd_entry;
    if (fwd_entry.kind == DESC_TIMING) desc_data.data = timing;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fwd_pending <= 1'b0;
      fwd_valid   <= 1'b0;
    end else if (flush) begin
      fwd_pending <= 1'b0;
      fwd_valid   <= 1'b0;
    end else begin
      if (fwd_read)      fwd_pending <= 1'b1;
      else if (fwd_move) fwd_pending <= 1'b0;
      if (fwd_move)       fwd_valid <= 1'b1;
      else if (desc_push) fwd_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fwd_move) begin
      fwd_entry         <= lbuf_rdata;
      fwd_entry_expired <= fwd_expired;
    end

  // RELEASED ROWS
  assign free_pop = free_valid && !flush;

  // BUDGET
  // Deadline and elapsed time are both turned into TX cycles (125 per microsecond, 25 per 16 core cycles).
  logic [16:0] deadline_tx;
  logic [16:0] elapsed_tx;
  logic [15:0] elapsed_ticks;
  assign deadline_tx   = (17'(cur.deadline_us) << 7) - (17'(cur.deadline_us) << 1) - 17'(cur.deadline_us);
  assign elapsed_tx    = 17'(((22'(elapsed) << 4) + (22'(elapsed) << 3) + 22'(elapsed)) >> 4);
  assign elapsed_ticks = tick_count - pass + 16'd7;

  logic [16:0] gap_budget_tx;
  assign gap_budget_tx = (17'(ff_head.deadline_us) << 7) - (17'(ff_head.deadline_us) << 1) -
                         17'(ff_head.deadline_us);

  // CONTROL
  assign ff_pop   = state == S_LOAD && (queue_crowded || (!flush && !walking && lbuf_room4 && !owed_any));

  logic load_lost;
  assign load_lost = flush || walking || !lbuf_room4 || owed_any;

  assign cur_mask  = switched ? 8'hFF : ff_head.prior_mask[7:0];
  assign cur_local = cur.info.local_clock || switched;
  assign lose_now  = state == S_CLOSE && flush && queue_crowded;
  assign lose_cur  = (state == S_COMMIT && !flush && cur_lost) || (lose_now && (cur_lost || !cur.info.hold));
  assign fold_gaps = state == S_GAP && entry_idx == 2'd0 && (flush || !lbuf_room4) && queue_crowded;

  // OWED RUN TABLE
  // Runs older than the newest wait here, oldest first. The runs that a tx_clk reset takes over
  // from the frames handed over go in at the front.
  localparam int RUN_SLOTS = 16;

  typedef struct packed {
    logic [31:0] first;
    logic [23:0] length;
    logic [7:0]  mask;
    logic        local_clock;
    logic        restart;
    logic        cancel;                     // counts the TX side held at a reset
  } owed_run_t;

  owed_run_t   owed_table [RUN_SLOTS];       // distributed RAM
  logic [3:0]  owed_head;
  logic [4:0]  owed_runs;
  logic [23:0] head_sent;                    // counts of the oldest table run already sent
  owed_run_t   owed_oldest;
  logic        from_table;

  assign owed_oldest = owed_table[owed_head];
  assign from_table  = owed_runs != '0;
  assign owed_any    = lost_owed || from_table;

  // count to send next
  always_comb
    if (from_table) begin
      send_count    = owed_oldest.first + 32'(head_sent);
      send_mask     = owed_oldest.mask;
      send_local    = owed_oldest.local_clock;
      send_restart  = owed_oldest.restart && head_sent == '0;
      send_cancel   = owed_oldest.cancel;
      send_run_ends = head_sent + 1'b1 == owed_oldest.length;
      send_last     = send_run_ends && owed_runs == 5'd1 && !lost_owed;
    end else begin
      send_count    = lost_first;
      send_mask     = lost_mask;
      send_local    = lost_local;
      send_restart  = lost_restart;
      send_cancel   = 1'b0;
      send_run_ends = lost == 24'd1;
      send_last     = lost == 24'd1;
    end

  logic send_step;
  assign send_step = state == S_GAP && !flush && !walking && owed_any && entry_idx == 2'd3;

  // A dropped frame joins the newest run only when its count follows on. Any other opens a run,
  // which moves the newest one into the table.
  logic lost_follows, seal, seal_refused, walk_push;
  logic [3:0] walk_slot;
  owed_run_t  walk_run;

  // Registered, which is exact because the newest run never moves in the cycle before a drop.
  always_ff @(posedge clk)
    lost_follows <= lost_owed && !cur.info.count_restart && cur.info.heartbeat == lost_first + 32'(lost);

  assign seal         = lose_cur && lost_owed && !lost_follows && owed_runs != 5'(RUN_SLOTS);
  assign seal_refused = lose_cur && lost_owed && !lost_follows && owed_runs == 5'(RUN_SLOTS);

  always_ff @(posedge clk)
    if (seal)
      owed_table[owed_head + owed_runs[3:0]] <= '{first: lost_first, length: lost, mask: lost_mask,
                                                  local_clock: lost_local, restart: lost_restart, cancel: 1'b0};
    else if (walk_push)
      owed_table[walk_slot] <= walk_run;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost         <= '0;
      lost_owed    <= 1'b0;
      lost_first   <= '0;
      lost_mask    <= '0;
      lost_local   <= 1'b0;
      lost_restart <= 1'b0;
    end else if (lose_cur) begin
      if (lost_follows) begin
        lost       <= lost + 1'b1;
        lost_mask  <= lost_mask | cur_mask;
        lost_local <= lost_local | cur_local;
      end else if (!seal_refused) begin
        lost_owed    <= 1'b1;
        lost         <= 24'd1;
        lost_first   <= cur.info.heartbeat;
        lost_mask    <= cur_mask;
        lost_local   <= cur_local;
        lost_restart <= cur.info.count_restart;
      end
    end else if (fold_gaps) begin
      lost_owed <= 1'b1;
      lost      <= lost + 24'(gap_left);
      if (!lost_owed) begin
        lost_first   <= gap_heartbeat;
        lost_mask    <= '0;
        lost_local   <= 1'b0;
        lost_restart <= 1'b0;
      end
    end else if (send_step && !from_table) begin
      lost         <= lost - 1'b1;
      lost_owed    <= lost != 24'd1;
      lost_first   <= lost_first + 1'b1;
      lost_restart <= 1'b0;
    end

  // FRAMES HANDED OVER
  // Every committed frame is kept in a run of counts until the TX side retires it, so that a
  // tx_clk reset can owe it. Sequence numbers count the commits, the frames forwarded to the
  // crossing and the retire events, and a run keeps its first count and the sequence number of
  // its first commit. Forwarded frames that a reset voids go out with the cancel flag, because
  // some of their packets may have left, and the others with the overflow flag alone.
  typedef struct packed {
    logic [31:0] first;
    logic [11:0] start;
    logic [7:0]  mask;
    logic        local_clock;
    logic        restart;
  } handed_run_t;

  handed_run_t handed_table [RUN_SLOTS];     // distributed RAM
  logic [11:0] handed_start [RUN_SLOTS];     // copy of the start field for the retire side
  logic [3:0]  handed_head;
  logic [4:0]  handed_runs;
  logic [11:0] commit_seq, forward_seq, retire_seq;
  logic [31:0] handed_last;                  // last count of the newest run
  logic [8:0]  handed_flags;                 // local-clock flag and mask of the newest run
  logic        handed_broken;                // a commit found the table full

  logic        commit_frame, handed_open, handed_join, join_frame, join_owed;
  logic [31:0] commit_count;
  logic [8:0]  commit_flags;
  logic        commit_restart;

  always_comb begin
    if (state == S_COMMIT) begin
      commit_frame   = !flush && !cur.info.hold;
      commit_count   = cur.info.heartbeat;
      commit_flags   = {cur_local, cur_mask};
      commit_restart = cur.info.count_restart;
    end else begin
      commit_frame   = state == S_GAP && !flush && !walking && entry_idx == 2'd3;
      commit_count   = owed_any ? send_count : gap_heartbeat;
      commit_flags   = owed_any ? {send_local, send_mask} : 9'd0;
      commit_restart = owed_any && send_restart;
    end
    handed_join = handed_runs != '0 && (state == S_COMMIT ? join_frame : join_owed);
    handed_open = commit_frame && !handed_join && handed_runs != 5'(RUN_SLOTS);
  end

  // The join compares are registered. They are exact because two commits are at least four
  // cycles apart, and neither the frame nor the owed count moves in the cycle before a commit.
  always_ff @(posedge clk) begin
    join_frame <= !cur.info.count_restart && cur.info.heartbeat == handed_last + 1'b1 &&
                  {cur_local, cur_mask} == handed_flags;
    join_owed  <= !(owed_any && send_restart) && (owed_any ? send_count : gap_heartbeat) == handed_last + 1'b1 &&
                  (owed_any ? {send_local, send_mask} : 9'd0) == handed_flags;
  end

  always_ff @(posedge clk)
    if (handed_open) begin
      handed_table[handed_head + handed_runs[3:0]] <= '{first: commit_count, start: commit_seq,
                                                       mask: commit_flags[7:0], local_clock: commit_flags[8],
                                                       restart: commit_restart};
      handed_start[handed_head + handed_runs[3:0]] <= commit_seq;
    end

  // The oldest run is dropped once the next one has begun to retire. The newest run stays.
  logic        handed_pop;
  logic [11:0] next_start, retire_ahead;
  assign next_start   = handed_start[handed_head + 4'd1];
  assign retire_ahead = retire_seq - next_start;
  assign handed_pop   = handed_runs > 5'd1 && !retire_ahead[11] && !walking;

  // TX RESET TAKE-OVER
  // The take-over starts with the flush and holds commits and sends from then on, however short
  // the flush. It waits 15 cycles, so that the retire events still in flight (three at most)
  // have arrived, then walks the handed runs from the newest back and puts each in front of the
  // owed runs, the voided part of a forwarded run first split off with the cancel flag. A seal
  // of the newest owed run takes the table's write port first.
  logic        flush_q, walk_active;
  logic [3:0]  settle;                       // cycles left before the walk
  logic        walk_refusing;                // the take-over has been refused a run already
  logic [3:0]  walk_index;
  logic [11:0] walk_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) flush_q <= 1'b0;
    else     flush_q <= flush;

  assign walk_start  = walking && settle == 4'd1;
  assign walk_active = walking && settle == '0;

  // The walk takes seven cycles a run, one register stage per step, to keep the sums short.
  handed_run_t walk_source;
  logic [2:0]  walk_phase;
  logic [11:0] walk_low, walk_span, walk_forward, walk_split, walk_base;
  logic [11:0] span_kept;                    // walk_span, or zero where it went negative
  logic        walk_whole;
  logic [11:0] retire_into;

  assign retire_into = retire_seq - walk_source.start;
  assign span_kept   = walk_span[11] ? '0 : walk_span;
  assign walk_slot   = owed_head - 4'd1;
  assign walk_push   = walk_active && !seal && (walk_phase == 3'd5 || walk_phase == 3'd6) &&
                       walk_run.length != '0 && owed_runs != 5'(RUN_SLOTS);

  logic walk_step, walk_refused;
  assign walk_step    = walk_active && !seal;
  assign walk_refused = walk_step && (walk_phase == 3'd5 || walk_phase == 3'd6) && walk_run.length != '0 &&
                        owed_runs == 5'(RUN_SLOTS);

  always_ff @(posedge clk)
    if (walk_step)
      case (walk_phase)
        3'd0: walk_source <= handed_table[walk_index];
        3'd1: begin
          walk_low   <= retire_into[11] ? walk_source.start : retire_seq;
          walk_whole <= retire_into[11] || retire_into == '0;
        end
        3'd2: begin
          walk_span    <= walk_end - walk_low;
          walk_forward <= forward_seq - walk_low;
          walk_base    <= walk_low - walk_source.start;
        end
        3'd3: begin
          // The negative span is cleared where it is read, not in its register. A clear here gave the
          // sign bit another reset than the bit beside it on the same carry cell, a pair that
          // nextpnr packs into one slice and can then place nowhere.
          if (walk_forward[11] || walk_span[11]) walk_split <= '0;
          else if (walk_forward > walk_span)     walk_split <= walk_span;
          else                                   walk_split <= walk_forward;
        end
        3'd4: walk_run <= '{first: walk_source.first + 32'(walk_base + walk_split), length: 24'(span_kept - walk_split),
                            mask: walk_source.mask, local_clock: walk_source.local_clock,
                            restart: walk_source.restart && walk_whole && walk_split == '0, cancel: 1'b0};
        3'd5: walk_run <= '{first: walk_source.first + 32'(walk_base), length: 24'(walk_split),
                            mask: walk_source.mask, local_clock: walk_source.local_clock,
                            restart: walk_source.restart && walk_whole, cancel: 1'b1};
        default: ;
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owed_head        <= '0;
      owed_runs        <= '0;
      head_sent        <= '0;
      handed_head      <= '0;
      handed_runs      <= '0;
      commit_seq       <= '0;
      forward_seq      <= '0;
      retire_seq       <= '0;
      handed_last      <= '0;
      handed_flags     <= '0;
      handed_broken    <= 1'b0;
      walking          <= 1'b0;
      walk_index       <= '0;
      walk_end         <= '0;
      walk_phase       <= '0;
      settle           <= '0;
      owed_refused     <= 1'b0;
      walk_refusing    <= 1'b0;
    end else begin
      // Once the table is full, a take-over is refused every run it walks, two in seven cycles,
      // faster than a counter can follow, so it counts once.
      owed_refused  <= seal_refused || (walk_refused && !walk_refusing) || (walk_start && handed_broken);
      walk_refusing <= walking && (walk_refusing || walk_refused);

      // owed table
      if (seal) owed_runs <= owed_runs + 1'b1;
      if (walk_push) begin
        owed_head <= owed_head - 1'b1;
        owed_runs <= owed_runs + 1'b1;
      end
      if (send_step && from_table) begin
        if (send_run_ends) begin
          owed_head <= owed_head + 1'b1;
          owed_runs <= owed_runs - 1'b1;
          head_sent <= '0;
        end else begin
          head_sent <= head_sent + 1'b1;
        end
      end

      // handed runs
      if (commit_frame) begin
        commit_seq   <= commit_seq + 1'b1;
        handed_last  <= commit_count;
        handed_flags <= commit_flags;
        if (!handed_join && handed_runs == 5'(RUN_SLOTS)) handed_broken <= 1'b1;
      end
      if (desc_push && fwd_entry.kind == DESC_HEARTBEAT) forward_seq <= forward_seq + 1'b1;
      if (retired && !walk_active && retire_seq != forward_seq) retire_seq <= retire_seq + 1'b1;
      handed_runs <= handed_runs + 5'(handed_open) - 5'(handed_pop);
      if (handed_pop) handed_head <= handed_head + 1'b1;

      // take-over
      if (flush && !flush_q && !walking) begin
        walking <= 1'b1;
        settle  <= 4'd15;
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (walk_start) begin
        walking          <= !handed_broken && handed_runs != '0;
        walk_index       <= handed_head + handed_runs[3:0] - 4'd1;
        walk_end         <= commit_seq;
        walk_phase       <= '0;
        if (handed_broken) begin
          handed_runs   <= '0;
          handed_broken <= 1'b0;
          retire_seq    <= commit_seq;
          forward_seq   <= commit_seq;
        end
      end else if (walk_step) begin
        walk_phase <= (walk_phase == 3'd6) ? 3'd0 : walk_phase + 1'b1;
        if (walk_phase == 3'd6) begin
          walk_end   <= walk_low;
          walk_index <= walk_index - 1'b1;
          if (walk_index == handed_head) begin
            walking     <= 1'b0;
            handed_runs <= '0;
            retire_seq  <= commit_seq;
            forward_seq <= commit_seq;
          end
        end
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (lose_cur && lost_follows && lost == '1)
        $error("fb_write: the lost frame count wraps");
      if (commit_frame && handed_runs != '0 &&
          handed_join != (!commit_restart && commit_count == handed_last + 1'b1 && commit_flags == handed_flags))
        $error("fb_write: registered join compare of the handed runs is stale");
      if (lose_cur && lost_follows != (lost_owed && !cur.info.count_restart &&
                                       cur.info.heartbeat == lost_first + 32'(lost)))
        $error("fb_write: registered join compare of the newest owed run is stale");
    end
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= S_RUN;
      pass            <= '0;
      cur_valid       <= 1'b0;
      cur             <= '0;
      cur_sample      <= '0;
      following       <= 32'd1;
      done_with       <= '0;
      res_ok          <= '0;
      res_has         <= '0;
      ovf_cur         <= 1'b0;
      ovf_next        <= 1'b0;
      full_seen       <= 1'b0;
      lbuf_lost       <= 1'b0;
      flushed         <= 1'b0;
      busy_hold       <= 1'b1;
      wr_pos          <= '0;
      frame_start_row <= '0;
      frame_rows      <= '0;
      used_rows       <= '0;
      row_claimed     <= 1'b0;
      pkt_open        <= 1'b0;
      pkt_row         <= '0;
      pkt_words       <= '0;
      pkt_clusters    <= '0;
      frame_pkts      <= '0;
      frame_words     <= '0;
      lbuf_wr         <= '0;
      lbuf_commit     <= '0;
      lbuf_rd         <= '0;
      frame_base      <= '0;
      entry_idx       <= '0;
      gap_left        <= '0;
      gap_heartbeat   <= '0;
      cur_lost        <= 1'b0;
      pkt_room        <= '0;
      limit_words     <= '0;
      elapsed         <= '0;
      budget          <= '0;
      wire_bytes      <= '0;
      deadline_q      <= '0;
      elapsed_q       <= '0;
      packet_bytes    <= '0;
    end else begin
      if (!tx_busy) busy_hold <= 1'b0;

      // resolvers
      for (int k = 0; k < 8; k++)
        if (res_fire[k]) begin
          res_ok[k]  <= 1'b1;
          res_has[k] <= res_fire_match[k];
        end
      if (ovf_to_next) ovf_next <= 1'b1;
      if (ovf_to_cur || res_fire_late != '0) ovf_cur <= 1'b1;

      if (fwd_read) lbuf_rd <= lbuf_rd + 1'b1;

      // A refused write marks the frame for discard, which puts back its rows, position, packet
      // entries and counts. So the counts below move on every write of a frame that is not yet
      // dropping, to keep the refusal off their enables, and a row claimed by a refused write is
      // counted in used_rows and frame_rows alike. A claim reaches used_rows a cycle late, which
      // keeps the decision off its carry chain, and rows_ok adds it back.
      row_claimed <= need_row && !dropping;
      used_rows   <= rows_kept;

      if (writing) begin
        if (row_refused)   full_seen <= 1'b1;
        if (close_refused) lbuf_lost <= 1'b1;
        if (!dropping) begin
          wr_pos       <= pos_after;
          if (need_row) frame_rows <= frame_rows_next;
          if (s_take != 2'b00) frame_words <= s_take[1] ? frame_words_more[1] : frame_words_more[0];
          pkt_open     <= n_pkt_open;
          pkt_row      <= n_pkt_row;
          pkt_words    <= n_pkt_words;
          pkt_clusters <= n_pkt_clusters;
          pkt_room     <= n_pkt_room;
          frame_pkts   <= n_frame_pkts;
          if (close_write) lbuf_wr <= lbuf_wr_next;
        end
      end

      case (state)
        S_DRAIN: if (m_count == '0) state <= S_CLOSE;

        S_RUN: if (!flush || queue_crowded) begin
          if (a_ends) begin
            for (int k = 0; k < 8; k++)
              if (a_sel[k]) begin
                done_with[k] <= 1'b1;
                res_ok[k]    <= 1'b0;
              end
          end

          if (pass_done) begin
            // results for the finished pass are spent, those for the next one stay
            res_ok <= (res_ok | res_fire) & done_with;
            if (next_starts) begin
              done_with <= '1;
              state     <= cur_valid ? S_DRAIN : (ff_head.info.gap_frames != 8'd0 ? S_GAP : S_LOAD);
              gap_left  <= ff_head.info.gap_frames;
              entry_idx <= '0;
            end else begin
              done_with  <= '0;
              pass       <= pass + 1'b1;
              cur_sample <= cur_sample + 1'b1;
              following  <= following + 1'b1;
              ovf_cur    <= ovf_cur | ovf_next | ovf_to_next;
              ovf_next   <= 1'b0;
            end
          end
        end

        S_CLOSE: begin
          elapsed <= (elapsed_ticks > 16'd6000) ? '1 :
                     17'((21'(elapsed_ticks) << 4) + (21'(elapsed_ticks) << 2) + 21'(since_tick));
          if (flush || walking) begin
            // the frame is lost, and the flush keeps every row and entry void
            if (lose_now) begin
              gap_heartbeat <= ff_head.info.heartbeat - 32'(gap_left);
              budget        <= 16'(gap_budget_tx >> 1);
              entry_idx     <= '0;
              state         <= (owed_any || lose_cur || gap_left != 8'd0) ? S_GAP : S_LOAD;
            end
          end else if (discard) begin
            wr_pos          <= '{row: frame_start_row, half: 1'b0};
            used_rows       <= rows_kept - (ROW_BITS+1)'(frame_rows);
            frame_rows      <= '0;
            frame_pkts      <= '0;
            frame_words     <= '0;
            lbuf_wr         <= cur.info.hold ? frame_base : frame_base + (LBITS+1)'(4);
            state           <= S_SCALE;
          end else if (!pkt_open || close_last) begin
            if (close_last) begin
              lbuf_wr    <= lbuf_wr + 1'b1;
              frame_pkts <= frame_pkts + 1'b1;
            end
            if (wr_pos.half) wr_pos <= '{row: next_row(wr_pos.row), half: 1'b0};
            state <= S_SCALE;
          end
        end

        S_SCALE: begin
          deadline_q   <= deadline_tx;
          elapsed_q    <= elapsed_tx;
          packet_bytes <= (17'(frame_pkts) << 6) + (17'(frame_pkts) << 4) + (17'(frame_pkts) << 1);
          state        <= S_BUDGET;
        end

        S_BUDGET: begin
          budget     <= (deadline_q > elapsed_q) ? 16'((deadline_q - elapsed_q) >> 1) : '0;
          wire_bytes <= (frame_pkts == '0) ? 17'(PACKET_OVERHEAD) : packet_bytes + (17'(frame_words) << 2);
          entry_idx  <= '0;
          state      <= cur.info.hold ? S_COMMIT : S_ENTRY;
        end

        S_ENTRY: begin
          entry_idx <= entry_idx + 1'b1;
          if (entry_idx == 2'd3) state <= S_COMMIT;
        end

        S_COMMIT: begin
          lbuf_commit   <= lbuf_wr;
          gap_heartbeat <= ff_head.info.heartbeat - 32'(gap_left);
          budget      <= 16'(gap_budget_tx >> 1);
          entry_idx   <= '0;
          state       <= (gap_left != 8'd0 || owed_any || lose_cur) ? S_GAP : S_LOAD;
        end

        // Lost frames go first, then gap frames. What finds no descriptor room, or a flush, while
        // the frame queue is crowded joins the lost run.
        S_GAP: if (fold_gaps || (!owed_any && gap_left == 8'd0)) begin
          gap_left <= '0;
          state    <= S_LOAD;
        end else if (!flush && !walking && (entry_idx != 2'd0 || lbuf_room4)) begin
          lbuf_wr   <= lbuf_wr + 1'b1;
          entry_idx <= entry_idx + 1'b1;
          if (entry_idx == 2'd3) begin
            lbuf_commit <= lbuf_wr + 1'b1;
            if (!owed_any) begin
              gap_left      <= gap_left - 1'b1;
              gap_heartbeat <= gap_heartbeat + 1'b1;
            end
            if (owed_any ? (send_last && gap_left == 8'd0) : gap_left == 8'd1) state <= S_LOAD;
          end
        end

        // A frame dropped from a crowded queue is held, so it writes nothing, and is owed as a lost
        // frame once its passes are done. Lost frames owed go out before a frame is taken up.
        default: if (ff_pop) begin
          frame_base      <= lbuf_wr;
          lbuf_wr         <= load_lost ? lbuf_wr : lbuf_wr + (LBITS+1)'(4);
          cur_valid       <= 1'b1;
          cur             <= ff_head;
          cur.info.hold   <= ff_head.info.hold || load_lost;
          cur_lost        <= !ff_head.info.hold && load_lost;
          cur_sample      <= ff_head.start_sample;
          following       <= ff_head.start_sample + 1'b1;
          pass            <= pass + 1'b1;
          done_with       <= '0;
          ovf_cur         <= ovf_next | ovf_to_next | frame_lost;
          ovf_next        <= 1'b0;
          full_seen       <= 1'b0;
          lbuf_lost       <= 1'b0;
          flushed         <= 1'b0;
          frame_start_row <= wr_pos.row;
          limit_words     <= 9'(ff_head.payload_limit[10:2]) - 9'd4;
          frame_rows      <= '0;
          frame_pkts      <= '0;
          frame_words     <= '0;
          pkt_open        <= 1'b0;
          state           <= S_RUN;
        end else if (!flush && !walking && owed_any && lbuf_room4) begin
          budget    <= 16'(gap_budget_tx >> 1);
          entry_idx <= '0;
          state     <= S_GAP;
        end
      endcase

      // TX restart voids every row and every descriptor not yet forwarded
      if (flush) begin
        used_rows       <= '0;
        row_claimed     <= 1'b0;
        wr_pos          <= '0;
        frame_start_row <= '0;
        frame_rows      <= '0;
        frame_pkts      <= '0;
        frame_words     <= '0;
        pkt_open        <= 1'b0;
        case (state)
          S_GAP, S_LOAD: begin
            lbuf_rd     <= lbuf_wr;
            lbuf_commit <= lbuf_wr;
            entry_idx   <= '0;
          end
          default: begin
            flushed     <= 1'b1;
            lbuf_rd     <= frame_base;
            lbuf_commit <= frame_base;
            lbuf_wr     <= lose_now ? frame_base : frame_base + (LBITS+1)'(4);
            if (state != S_RUN && !lose_now) state <= S_CLOSE;
          end
        endcase
      end
    end

  logic unused;
  assign unused = ^{ff_full, lq_span, cur.prior_mask, slot.service_start, cur.start_tick, cur.start_sample, budget[3:0],
                    cur.info.gap_frames, cur.payload_limit, settings, retire_ahead[10:0], retire_into[10:0]};
endmodule
