// TX side of the frame builder, handing packets to the three ports and tracking them until sent.
module packet_dispatch
  import tpc_pkg::*;
  import fb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                core_restart,  // core side restarted, descriptors in flight are lost

  input  logic                fifo_valid,
  input  desc_t               fifo_data,
  output logic                fifo_pop,

  output logic                free_push,
  output logic [ROW_BITS-1:0] free_rows,
  input  logic                free_full,

  output logic                ram_en,
  output logic [ROW_BITS-1:0] ram_row,
  output logic                ram_half,
  input  logic [31:0]         ram_data,

  output logic [2:0]          pkt_valid,
  output logic [2:0][31:0]    pkt_data,
  output logic [2:0]          pkt_last,
  input  logic [2:0]          pkt_ready,
  input  logic [2:0]          pkt_sent,
  input  logic [2:0]          port_up,
  input  logic [2:0]          port_enable,

  output logic                busy,          // rows or frames still held
  output logic                frame_sent,
  output logic                frame_overflow,
  output logic                packet_resent,
  output logic                store_crowded  // the core side holds its descriptors back
);
  localparam int ORDER_DEPTH = 32;          // packets between the oldest unreleased and the newest
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int LATE_MARGIN = 2 * (1472 + 66) + 256;  // cycles, see the late resend check
  localparam int RELEASE_MARGIN = 57;       // units of 32 cycles, see the release tracker

  typedef struct packed {
    logic [1:0]            frame;
    logic [7:0]            index;
    logic                  last;
    logic                  cancel;
    logic                  overflow;
    logic [ROW_BITS-1:0]   row;
    logic [8:0]            words;
    logic [8:0]            clusters;
    logic                  owns_rows;        // a packet entry, not a header-only final packet
    logic [ORDER_BITS-1:0] order;            // place in the release order
  } pkt_rec_t;

  // Frame records are split by reader: the stream reads the header fields, the deadline check the
  // deadline of the newest frame, and retirement the flags of the oldest.
  typedef struct packed {
    logic [31:0]         heartbeat;
    frame_flags_t        flags;
    logic [7:0]          invalid_mask;
    logic [3:0]          board_address;
  } frame_head_t;

  typedef struct packed {
    logic                overflow;
  } frame_end_t;

  function automatic logic [16:0] wire_length(input logic [8:0] words);
    return 17'(PACKET_OVERHEAD) + (17'(words) << 2);
  endfunction

  logic [31:0] now;

  always_ff @(posedge clk or posedge rst)
    if (rst) now <= '0;
    else     now <= now + 1'b1;

  // FRAME RING
  // Each record field lives in distributed RAM with one read port.
  frame_head_t      ring_head [4];
  logic [31:0]      ring_deadline [4];
  frame_end_t       ring_end [4];
  logic [3:0]       rows_void;              // rows of the entry were written before a core restart
  logic [3:0]       ring_valid;
  logic [3:0][7:0]  unsent;                 // packets still to be reported sent or dropped
  logic [3:0]       cancelled;              // retires as overflowed, also when its empty packet left late
  logic [3:0][6:0]  ring_packets;           // data packets of the entry, the index of a late cancel
  logic [3:0][17:0] late_time;              // low bits of the deadline less the late margin
  logic [3:0]       frame_late;             // too late for a resend, held until the entry is reused
  logic [3:0]       late_cancel;            // cancel packet owed by a frame whose resend came late
  logic             late_start, late_newest, late_ready, late_add_q;
  logic [1:0]       late_frame, late_frame_q;
  logic [3:0]       frame_in_slots;
  logic [2:0]       head, tail;             // tail is the next free entry
  logic             ring_full, ring_empty;

  assign ring_empty = head == tail;
  assign ring_full  = (head[2] != tail[2]) && (head[1:0] == tail[1:0]);

  // dispatch of the newest frame
  logic             active;                 // newest frame still has packets to hand out
  logic [1:0]       act;
  logic [6:0]       taken;                  // packet entries consumed from the FIFO
  logic             data_left;              // active and taken below act_packets
  logic [6:0]       act_packets, act_last;  // packets of the newest frame, and its last index
  logic [7:0]       dispatched;             // next packet index
  logic             drain;                  // drop the remaining packet entries
  logic             final_pending;          // one header-only packet still to go
  logic             final_cancel;
  logic             recheck;                // a port went down, check the deadline again
  logic             act_in_slots;           // a port slot held a packet of the newest frame last cycle
  logic             frame_discard;          // new frame failed its release check
  logic             in_ok;                  // release check result of the frame taken in
  logic             act_free;               // newest frame failed its release check, packets not counted

  // INTAKE
  logic [1:0]       intake_stage;
  logic [31:0]      in_heartbeat;
  desc_flags_t      in_flags;
  desc_timing_t     in_timing;
  logic [3:0]       in_board;
  logic [7:0]       port_share;

  // PORTS
  // The ports' flags are registered on entry, because the ports lie across the device and the
  // flags feed the port choice. A port whose enable bit is clear counts as down for the choice
  // and the checks, but its stream is cut only when its link goes down, because the port itself
  // stays up and sends whatever it has taken.
  logic [2:0]       ready_in, sent_in, up_in, link_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready_in <= '0;
      sent_in  <= '0;
      up_in    <= '0;
      link_in  <= '0;
    end else begin
      ready_in <= pkt_ready;
      sent_in  <= pkt_sent;
      up_in    <= port_up & port_enable;
      link_in  <= port_up;
    end

  logic [2:0][1:0]  slot_count;
  pkt_rec_t         slot_rec [3][2];
  logic [2:0]       lost;
  logic [2:0]       port_up_q;
  logic [2:0][16:0] tokens;
  logic [2:0]       token_take;
  logic [16:0]      token_bytes;
  logic [1:0]       turn;

  // RELEASE ORDER
  logic [ORDER_BITS:0] order_next, order_free;  // next place to hand out, oldest place not released
  logic                order_room;

  // RESEND QUEUE
  pkt_rec_t         resend_head, resend_push_rec;
  logic             resend_push, resend_pop, resend_empty, resend_full;

  fb_sync_fifo #(.WIDTH($bits(pkt_rec_t)), .DEPTH(8)) resend_fifo (
    .clk(clk), .rst(rst),
    .push(resend_push), .push_data(resend_push_rec), .full(resend_full),
    .pop(resend_pop), .head(resend_head), .empty(resend_empty)
  );

  for (genvar i = 0; i < 3; i++) begin : g_bucket
    token_bucket bucket (
      .clk(clk), .rst(rst), .share(port_share),
      .take(token_take[i]), .take_bytes(token_bytes), .tokens(tokens[i])
    );
  end

  // DESCRIPTOR STORE
  // Descriptors leave the crossing FIFO at once, so a core restart loses only what is still in it.
  // A marker takes the place of the lost part.
  logic  store_push, store_full, store_empty, desc_valid, desc_pop, desc_pop_q;
  logic  restart_q, mark_pending, stale_rows;
  desc_t store_in, desc_data;

  logic  track_hold;                        // a release check owes the tracker's fields
  assign store_push = mark_pending || fifo_valid && !track_hold;
  assign fifo_pop   = fifo_valid && !store_full && !mark_pending && !track_hold;

  // A budget is stored as its deadline, so the wait in the store is taken off at intake.
  always_comb begin
    desc_timing_t timing;
    timing        = desc_timing_t'(fifo_data.data);
    timing.budget = stamp_deadline(timing.budget[15:4], now[20:5]);
    store_in      = fifo_data;
    if (mark_pending)                        store_in = '{kind: DESC_RESTART, data: '0};
    else if (fifo_data.kind == DESC_TIMING) store_in.data = timing;
  end

  fb_store #(.WIDTH($bits(desc_t)), .DEPTH(512)) store (
    .clk(clk), .rst(rst),
    .push(store_push), .push_data(store_in), .full(store_full),
    .pop(desc_pop_q), .head(desc_data), .valid(desc_valid), .empty(store_empty)
  );

`ifndef SYNTHESIS
  // The core side's hold must keep the crossing FIFO from waiting, since no side counts that wait.
  always_ff @(posedge clk)
    if (!rst && fifo_valid && store_full)
      $error("packet_dispatch: descriptors wait in the crossing FIFO on a full store");
`endif

  // STORE EXPIRY
  // As on the core side, the entries stored before the last boundary but one are past their
  // deadline. The store is crowded 32 entries before full, which leaves room for the crossing FIFO
  // and for what the core side forwards before it sees the flag.
  // The level takes each write a cycle late, from a register, because the write follows the
  // crossing FIFO's pointer compare. level_now adds that write back, so the compares are exact.
  logic [9:0] store_level, store_older, store_expired, level_now;
  logic       store_bit, store_boundary, store_write_q;
  assign store_boundary = store_bit != now[$clog2(EXPIRY_UNITS) + 5];
  assign level_now      = store_level + 10'(store_write_q);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_level   <= '0;
      store_write_q <= 1'b0;
      store_older   <= '0;
      store_expired <= '0;
      store_bit     <= 1'b0;
      store_crowded <= 1'b0;
    end else begin
      store_write_q <= store_push && !store_full;
      store_level   <= level_now - 10'(desc_pop_q);
      store_bit     <= now[$clog2(EXPIRY_UNITS) + 5];
      store_crowded <= level_now >= 10'd480;
      if (store_boundary) begin
        store_older   <= level_now - 10'(desc_pop_q);
        store_expired <= store_older - 10'(desc_pop_q && store_older != '0);
      end else if (desc_pop_q) begin
        if (store_older != '0)   store_older   <= store_older - 1'b1;
        if (store_expired != '0) store_expired <= store_expired - 1'b1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_q    <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      restart_q <= core_restart;
      if (core_restart && !restart_q) mark_pending <= 1'b1;
      else if (!store_full)           mark_pending <= 1'b0;
    end

  // DEADLINE CHECK
  // The ports that are up can send min(R, tokens + R * share / 256) bytes each in R cycles.
  typedef enum logic [2:0] {C_IDLE, C_MULTIPLY, C_ADD, C_PORTS, C_SUM, C_COMPARE, C_DONE} check_state_t;
  check_state_t check_state;
  logic         check_start, check_ok;
  logic         check_early;                // the check running is a release check
  logic         down_done;                  // a recheck of the newest frame ends
  logic [2:0]   check_mask;                 // ports up at the check
  logic [16:0]  check_time, check_time_q;
  logic [17:0]  check_bytes, check_bytes_q;
  logic [19:0]  capacity_sum;
  logic [24:0]  check_product;
  logic [2:0]   check_bit;
  logic [2:0][17:0] port_capacity, port_capacity_q, port_fill_q;

  // DISPATCH
  typedef enum logic [2:0] {D_IDLE, D_CHECK_IN, D_CHECK_DOWN, D_STREAM, D_GAP} dispatch_state_t;
  dispatch_state_t state;

  // candidate packet
  logic      cand_valid, cand_resend, cand_fifo, cand_final, cand_drop, cand_late;
  pkt_rec_t  cand;
  logic [2:0] eligible;
  logic [2:0] port_filling;                 // words of a packet still on their way to the port
  logic [1:0] chosen;
  logic       chosen_valid;
  logic       resend_stale;
  logic [16:0] cand_length;

  // packet waiting for a port
  pkt_rec_t    held;
  logic        held_valid, held_resend, held_drop, held_kill;
  logic        held_settled;
  logic [2:0]  tokens_ok;
  logic [16:0] held_length;

  desc_packet_t   fifo_packet;
  desc_settings_t fifo_settings;
  assign fifo_packet   = desc_packet_t'(desc_data.data);
  assign fifo_settings = desc_settings_t'(desc_data.data);

  assign resend_stale = cancelled[resend_head.frame] && !resend_head.cancel && !resend_head.overflow;

  always_comb begin
    cand_valid  = 1'b0;
    cand_resend = 1'b0;
    cand_fifo   = 1'b0;
    cand_final  = 1'b0;
    cand_drop   = 1'b0;
    cand_late   = 1'b0;
    cand        = '0;
    if (!resend_empty) begin
      cand_resend = 1'b1;
      cand        = resend_head;
      cand_drop   = resend_stale;
      cand_valid  = 1'b1;
    end else if (late_ready) begin
      cand_late  = 1'b1;
      cand       = '{frame: late_frame, index: 8'(ring_packets[late_frame]), last: 1'b1, cancel: 1'b1,
                     overflow: 1'b1, row: '0, words: '0, clusters: '0, owns_rows: 1'b0, order: '0};
      cand_valid = 1'b1;
    end else if (data_left) begin
      if (desc_valid && desc_data.kind == DESC_PACKET && order_room) begin
        cand_fifo = 1'b1;
        cand_drop = drain;
        cand      = '{frame: act, index: dispatched, last: taken == act_last,
                      cancel: 1'b0, overflow: 1'b0, row: fifo_packet.row,
                      words: fifo_packet.words, clusters: fifo_packet.clusters,
                      owns_rows: 1'b1, order: order_next[ORDER_BITS-1:0]};
        cand_valid = 1'b1;
      end
    end else if (active && final_pending && !(final_cancel && act_in_slots)) begin
      cand_final = 1'b1;
      cand       = '{frame: act, index: dispatched, last: 1'b1, cancel: final_cancel,
                     overflow: act_packets != '0 || cancelled[act], row: '0, words: '0, clusters: '0,
                     owns_rows: 1'b0, order: '0};
      cand_valid = 1'b1;
    end
    // the length of each source is formed beside the choice, not after it
    cand_length = !resend_empty ? wire_length(resend_head.words)
                                : (data_left && !late_ready ? wire_length(fifo_packet.words) : wire_length(9'd0));

    for (int i = 0; i < 3; i++)
      eligible[i] = up_in[i] && !lost[i] && ready_in[i] && slot_count[i] != 2'd2 && tokens_ok[i] &&
                    !port_filling[i];
  end

  // RELEASE TRACKER
  // A frame is checked once its last entry is stored, while packets of earlier frames may still
  // wait for a port. The tracker follows the stored entries as the intake does, a cycle late from
  // registers, because the entries come from the crossing FIFO's LUT RAM. The crossing is held
  // while a check is owed, so one set of fields serves, at a cost of some 16 cycles a frame. The
  // hold comes a cycle after the frame's last entry, so the heartbeat entry of the next frame
  // is stored, which moves the tracker to its flags stage and changes no field.
  logic [1:0]     track_stage;
  logic           track_packets;            // packet entries of the frame still arriving
  logic [6:0]     track_left;
  logic [31:0]    track_deadline;
  logic [16:0]    track_wire;
  logic [7:0]     track_share;
  logic           track_due;                // complete, its check not yet started
  logic           store_write, track_write;
  desc_t          track_entry;
  logic [15:0]    track_budget;             // as crossed less the release margin
  desc_flags_t    track_flags_in;
  desc_timing_t   track_timing_in;
  desc_settings_t track_settings_in;

  assign store_write       = store_push && !store_full;
  assign track_flags_in    = desc_flags_t'(track_entry.data);
  assign track_timing_in   = desc_timing_t'(track_entry.data);
  assign track_settings_in = desc_settings_t'(track_entry.data);
  assign track_hold        = track_due || check_early && check_state != C_IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) track_write <= 1'b0;
    else     track_write <= store_write;

  desc_timing_t fifo_timing;
  assign fifo_timing = desc_timing_t'(fifo_data.data);

  // The release check takes the deadline RELEASE_MARGIN early, one packet at the largest payload
  // limit plus 256 cycles. Its estimate shares the backlog among the ports byte by byte, but the
  // frame's last packet is streamed to one port and sent by it alone, up to 11/12 of its wire time
  // later, and a run of header-only packets is handed out at 28 to 29 cycles a packet, where three
  // ports take one every 27.3.
  always_ff @(posedge clk) begin
    track_entry  <= store_in;
    track_budget <= (fifo_timing.budget[15:4] > 12'(RELEASE_MARGIN)) ? fifo_timing.budget - 16'(RELEASE_MARGIN << 4)
                                                                      : '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      track_stage    <= '0;
      track_packets  <= 1'b0;
      track_left     <= '0;
      track_deadline <= '0;
      track_wire     <= '0;
      track_share    <= SETTINGS_DEFAULT.port_share;
      track_due      <= 1'b0;
    end else begin
      if (check_start && state != D_CHECK_DOWN) track_due <= 1'b0;

      // a frame cut by a core restart is checked as it stands
      if (track_write && track_entry.kind == DESC_RESTART) begin
        track_stage   <= '0;
        track_packets <= 1'b0;
        if (track_packets) track_due <= 1'b1;
      end else if (track_write && track_packets) begin
        if (track_entry.kind == DESC_PACKET) begin
          track_left <= track_left - 1'b1;
          if (track_left == 7'd1) begin
            track_packets <= 1'b0;
            track_due     <= 1'b1;
          end
        end
      end else if (track_write) begin
        case (track_stage)
          2'd0: if (track_entry.kind == DESC_HEARTBEAT) track_stage <= 2'd1;
          2'd1: begin
            track_stage <= (track_entry.kind == DESC_FLAGS) ? 2'd2 : 2'd0;
            track_left  <= track_flags_in.packets;
          end
          2'd2: begin
            track_stage    <= (track_entry.kind == DESC_TIMING) ? 2'd3 : 2'd0;
            track_wire     <= track_timing_in.wire_bytes;
            track_deadline <= now + 32'({track_budget, 1'b0});
          end
          default: begin
            track_stage <= '0;
            if (track_entry.kind == DESC_SETTINGS) begin
              track_share <= track_settings_in.port_share;
              if (track_left == '0) track_due <= 1'b1;
              else                  track_packets <= 1'b1;
            end
          end
        endcase
      end
    end

`ifndef SYNTHESIS
  logic [31:0] track_heartbeat, due_heartbeat, check_heartbeat;

  always_ff @(posedge clk) begin
    if (track_write && track_stage == 2'd0 && !track_packets && track_entry.kind == DESC_HEARTBEAT)
      track_heartbeat <= track_entry.data[31:0];
    if (!track_due) due_heartbeat <= track_heartbeat;
    if (check_start && state != D_CHECK_DOWN) check_heartbeat <= due_heartbeat;
  end

  // read by the testbench
  logic unused_probe;
  assign unused_probe = ^check_heartbeat;
`endif

  // RELEASE RESULTS
  // Each check leaves its outcome and the ports that were up, which the intake takes with the
  // frame. The store holds at most 128 frames, four entries each.
  localparam int RESULT_DEPTH = 128;
  logic [3:0] result_ram [RESULT_DEPTH];   // check passed, ports up
  logic [7:0] result_wr, result_rd;
  logic [3:0] result_head;
  logic       result_empty, result_pop, early_done, early_running;

  assign result_empty  = result_wr == result_rd;
  assign result_head   = result_ram[result_rd[6:0]];
  assign early_done    = check_early && check_state == C_DONE;
  assign early_running = check_early && check_state != C_IDLE;

  always_ff @(posedge clk)
    if (early_done) result_ram[result_wr[6:0]] <= {check_ok, check_mask};

  // The read pointer takes the pop a cycle late, which keeps the intake decision off its carry
  // chain. The intake takes its next result many cycles later.
  logic result_pop_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_wr    <= '0;
      result_rd    <= '0;
      result_pop_q <= 1'b0;
    end else begin
      result_pop_q <= result_pop;
      result_wr    <= result_wr + 8'(early_done);
      result_rd    <= result_rd + 8'(result_pop_q);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && early_done && result_wr - result_rd == 8'(RESULT_DEPTH))
      $error("packet_dispatch: release result queue overflow");
`endif

  // A port lost after a check marks every result up to that check. A frame whose check counted
  // the lost port is checked again when it is taken in, before its first packet is handed out,
  // because only the frame being handed out is rechecked at the loss itself.
  logic [2:0]      loss_open;
  logic [2:0][7:0] loss_upto;
  logic            result_affected;

  assign result_affected = |(loss_open & result_head[2:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loss_open <= '0;
      loss_upto <= '0;
    end else
      for (int i = 0; i < 3; i++)
        if (port_up_q[i] && !up_in[i]) begin
          loss_upto[i] <= result_wr + 8'(early_running);
          loss_open[i] <= result_wr + 8'(early_running) != result_rd;
        end else if (result_rd == loss_upto[i]) begin
          loss_open[i] <= 1'b0;
        end

  // CANDIDATE AND PORT CHOICE REGISTERED
  // Loads, pops and the port choice act on the candidate and the eligible ports of the cycle
  // before. The descriptor store takes its pop a cycle late, and a candidate is used only after
  // two cycles in which the dispatcher did nothing, so the heads of its sources are settled. Ports turn ineligible only through the dispatcher's
  // own assignments, which keep it streaming for at least four cycles, or by going down, and a
  // packet assigned to a port in the cycle that it fell is moved to the resend queue.
  pkt_rec_t    cand_q;
  logic        cand_valid_q, cand_resend_q, cand_fifo_q, cand_final_q, cand_drop_q, cand_late_q;
  logic [16:0] cand_length_q;
  logic        cut_ready, cut_ready_q, desc_valid_q, quiet, quiet_q, quiet_q2, settled;

  assign cut_ready = resend_empty && data_left && desc_valid && desc_data.kind == DESC_RESTART;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cand_valid_q  <= 1'b0;
      cand_resend_q <= 1'b0;
      cand_fifo_q   <= 1'b0;
      cand_final_q  <= 1'b0;
      cand_drop_q   <= 1'b0;
      cand_late_q   <= 1'b0;
      cut_ready_q   <= 1'b0;
      desc_valid_q  <= 1'b0;
      quiet_q       <= 1'b0;
      quiet_q2      <= 1'b0;
      desc_pop_q    <= 1'b0;
    end else begin
      cand_valid_q  <= cand_valid;
      cand_resend_q <= cand_resend;
      cand_fifo_q   <= cand_fifo;
      cand_final_q  <= cand_final;
      cand_drop_q   <= cand_drop;
      cand_late_q   <= cand_late;
      cut_ready_q   <= cut_ready;
      desc_valid_q  <= desc_valid;
      quiet_q       <= quiet;
      quiet_q2      <= quiet_q;
      desc_pop_q    <= desc_pop;
    end

  always_ff @(posedge clk) begin
    cand_q        <= cand;
    cand_length_q <= cand_length;
  end

  // The port choice itself is registered. turn moves only with an assignment, which keeps the
  // dispatcher streaming until the choice has been made again.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen       <= '0;
      chosen_valid <= 1'b0;
    end else begin
      chosen       <= turn;
      chosen_valid <= 1'b0;
      for (int j = 2; j >= 0; j--) begin
        logic [2:0] offset;                 // three bits, because turn 2 plus 2 must not wrap to 0
        logic [1:0] port;
        offset = 3'(j) + 3'(turn);
        port   = 2'((offset >= 3'd3) ? offset - 3'd3 : offset);
        if (eligible[port]) begin
          chosen       <= port;
          chosen_valid <= 1'b1;
        end
      end
    end

  // The next packet is loaded into the held register and assigned to a port in a later cycle.
  // A stale or drained packet is loaded as well and discarded from there, so the stale check
  // stays off the enables of the dispatch registers. The release check starts a cycle after the
  // intake takes the settings descriptor, from a flag of its own, so that the intake decision
  // stays off the state register.
  logic assign_now, load_now, discard_now, recheck_go, dispatch_idle, check_in_pending;
  assign recheck_go    = state == D_IDLE && recheck && data_left && !drain;
  assign dispatch_idle = state == D_IDLE && !recheck_go && !check_in_pending;
  assign assign_now    = dispatch_idle && held_valid && !held_drop && held_settled && chosen_valid;

  // Token comparison registered. Tokens only grow between assignments, and a packet just loaded
  // waits two cycles for its own comparison to reach the eligible ports.
  logic [1:0] held_age;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tokens_ok <= '0;
      held_age  <= '0;
    end else begin
      for (int i = 0; i < 3; i++) tokens_ok[i] <= tokens[i] >= held_length;
      if (!held_valid)           held_age <= '0;
      else if (held_age != 2'd2) held_age <= held_age + 1'b1;
    end

  assign held_settled = held_age == 2'd2;
  assign settled      = quiet_q && quiet_q2;
  assign load_now     = dispatch_idle && settled && !held_valid && cand_valid_q;
  assign discard_now  = dispatch_idle && held_valid && held_drop;

  // the rest of the newest frame was lost in a core restart
  logic cut_now;
  assign cut_now = dispatch_idle && settled && !held_valid && cut_ready_q;

  assign resend_pop = load_now && cand_resend_q;

  // a held packet of a frame being cancelled is dropped
  assign held_kill = down_done && !check_ok && held_valid &&
                     !held_drop && held.frame == act && !held.cancel && !held.overflow;

  // STREAM
  pkt_rec_t            stream_rec;
  logic [1:0]          stream_port;
  logic [9:0]          stream_count;        // words issued, header included
  logic [ROW_BITS-1:0] stream_row;
  logic                stream_half;
  localparam int READ_DELAY = 4;            // derandomizer read latency
  logic [READ_DELAY-1:0]       out_valid, out_last, out_header;
  logic [READ_DELAY-1:0][1:0]  out_port;
  logic [READ_DELAY-1:0][31:0] out_word;

  logic [31:0] header_word;
  frame_head_t header_frame;
  assign header_frame = ring_head[stream_rec.frame];

  always_comb begin
    logic [7:0] flags;
    // The core side marks an owed count that a tx_clk reset voided with both the restart and the
    // gap flag, a pair that no frame carries otherwise, and it leaves with the cancel flag.
    flags = {2'b00, stream_rec.cancel || (header_frame.flags.restart && header_frame.flags.gap),
             header_frame.flags.restart && !header_frame.flags.gap,
             header_frame.flags.gap && !header_frame.flags.restart,
             header_frame.flags.local_clock, header_frame.flags.overflow || stream_rec.overflow,
             stream_rec.last};
    case (stream_count[1:0])
      2'd0:    header_word = {PACKET_MAGIC, PACKET_VERSION, 4'd0, header_frame.board_address};
      2'd1:    header_word = header_frame.heartbeat;
      2'd2:    header_word = {8'd0, stream_rec.index, flags, header_frame.invalid_mask};
      default: header_word = {7'd0, stream_rec.words, 7'd0, stream_rec.clusters};
    endcase
  end

  // The end of the stream is compared a word ahead.
  logic stream_end, stream_abort, stream_at_end;
  logic [9:0] stream_before_end;
  assign stream_end   = state == D_STREAM && stream_at_end;
  assign stream_abort = state == D_STREAM && !link_in[stream_port];

  // The read enable is registered a cycle ahead, because it fans out to every derandomizer block.
  logic stream_body;

  always_ff @(posedge clk or posedge rst)
    if (rst) stream_body <= 1'b0;
    else     stream_body <= state == D_STREAM && !stream_end && !stream_abort && stream_count >= 10'd3;

  assign ram_en   = stream_body;
  assign ram_row  = stream_row;
  assign ram_half = stream_half;

  // The stream waits for the derandomizer's read data, and the port outputs are registered once
  // more because the slot RAMs of the three ports lie across the device.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= '0;
      out_last  <= '0;
      pkt_valid <= '0;
      pkt_last  <= '0;
    end else begin
      out_valid <= {out_valid[READ_DELAY-2:0], state == D_STREAM && !stream_abort};
      out_last  <= {out_last[READ_DELAY-2:0], stream_end};
      for (int i = 0; i < 3; i++) begin
        pkt_valid[i] <= out_valid[READ_DELAY-1] && out_port[READ_DELAY-1] == 2'(i) && link_in[i];
        pkt_last[i]  <= out_last[READ_DELAY-1];
      end
    end

  // A port's ready flag counts only once the last word sent to it has arrived and the flag has
  // passed its entry register, because the port takes a second packet only while the first is on
  // the wire. The flag is registered, so it rises a cycle after the first word of a stream and
  // falls a cycle late. A port is chosen again only after the stream, its gap and one idle cycle,
  // when the flag has long been up.
  logic [2:0] arrived, filling_now;

  always_comb
    for (int i = 0; i < 3; i++) begin
      filling_now[i] = pkt_valid[i] || arrived[i];
      for (int k = 0; k < READ_DELAY; k++)
        if (out_valid[k] && out_port[k] == 2'(i)) filling_now[i] = 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrived      <= '0;
      port_filling <= '0;
    end else begin
      arrived      <= pkt_valid;
      port_filling <= filling_now;
    end

`ifndef SYNTHESIS
  // a choice made while the flag still lagged a rise is never used
  logic [2:0] rise_unseen;

  always_ff @(posedge clk) begin
    rise_unseen <= filling_now & ~port_filling;
    if (!rst && assign_now && rise_unseen[chosen])
      $error("packet_dispatch: port %0d assigned while its filling flag lagged", chosen);
  end
`endif

  always_ff @(posedge clk) begin
    out_port   <= {out_port[READ_DELAY-2:0], stream_port};
    out_header <= {out_header[READ_DELAY-2:0], stream_count < 10'd4};
    out_word   <= {out_word[READ_DELAY-2:0], header_word};
    for (int i = 0; i < 3; i++)
      pkt_data[i] <= out_header[READ_DELAY-1] ? out_word[READ_DELAY-1] : ram_data;
  end

  // PORT SLOTS
  // The port whose slots move to the resend queue is chosen a cycle ahead and checked again when it
  // moves, because a port stays lost until its slots are empty.
  logic [2:0]  sent_ok, slot_shift;
  logic [1:0]  mover_port;
  logic        mover_valid, mover_go;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mover_valid <= 1'b0;
      mover_port  <= '0;
    end else begin
      mover_valid <= 1'b0;
      for (int i = 2; i >= 0; i--)
        if (lost[i] && slot_count[i] != 2'd0) begin
          mover_valid <= 1'b1;
          mover_port  <= 2'(i);
        end
    end

  logic [3:0] resend_level;
  logic       resend_full_q;

  assign mover_go = mover_valid && lost[mover_port] && slot_count[mover_port] != 2'd0 && !resend_full_q;

  // The queue's fill is kept here as well, so that its full flag is a register and the FIFO's
  // pointers stay off the slot shift.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      resend_level  <= '0;
      resend_full_q <= 1'b0;
    end else begin
      resend_level  <= resend_level + 4'(resend_push) - 4'(resend_pop && !resend_empty);
      resend_full_q <= resend_level + 4'(resend_push) - 4'(resend_pop && !resend_empty) == 4'd8;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && resend_full_q != resend_full)
      $error("packet_dispatch: resend queue full flag %0b, the queue says %0b", resend_full_q, resend_full);
`endif

  always_comb
    for (int i = 0; i < 3; i++) begin
      sent_ok[i]    = sent_in[i] && up_in[i] && !lost[i] && slot_count[i] != 2'd0;
      slot_shift[i] = sent_ok[i] || (mover_go && mover_port == 2'(i));
    end

  assign resend_push     = mover_go;
  assign resend_push_rec = slot_rec[mover_port][0];

  // PORT LEVELS
  // A packet that a port holds was charged to its bucket when it was handed over, so its bytes are
  // given back to the port's level. The held count is updated a cycle after the take, as the bucket
  // is, and the level is registered ahead of the check.
  logic [2:0][12:0] held_bytes;
  logic [2:0][12:0] shift_bytes_q;
  logic [2:0]       take_q, shift_q;
  logic [12:0]      take_bytes_q;
  logic [2:0][17:0] port_level_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_bytes   <= '0;
      take_q       <= '0;
      shift_q      <= '0;
      port_level_q <= '0;
    end else begin
      take_q  <= token_take;
      shift_q <= slot_shift;
      for (int i = 0; i < 3; i++) begin
        held_bytes[i]   <= held_bytes[i] + (take_q[i] ? take_bytes_q : 13'd0) - (shift_q[i] ? shift_bytes_q[i] : 13'd0);
        port_level_q[i] <= 18'(tokens[i]) + 18'(held_bytes[i]);
      end
    end

  always_ff @(posedge clk) begin
    take_bytes_q <= 13'(token_bytes);
    for (int i = 0; i < 3; i++) shift_bytes_q[i] <= 13'(wire_length(slot_rec[i][0].words));
  end

  // The three capacities are added in carry-save form, one LUT and one carry chain, because two
  // chained adders did not fit a TX cycle.
  logic [17:0] capacity_bits, capacity_carries;
  assign capacity_bits    = port_capacity_q[0] ^ port_capacity_q[1] ^ port_capacity_q[2];
  assign capacity_carries = (port_capacity_q[0] & port_capacity_q[1]) | (port_capacity_q[0] & port_capacity_q[2]) |
                            (port_capacity_q[1] & port_capacity_q[2]);

  // The tokens plus the fill are registered before the clamp, to keep one carry chain per cycle.
  always_comb
    for (int i = 0; i < 3; i++) begin
      port_capacity[i] = port_fill_q[i];
      if (port_capacity[i] > 18'(check_time_q)) port_capacity[i] = 18'(check_time_q);
      if (!up_in[i]) port_capacity[i] = '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_state   <= C_IDLE;
      check_early   <= 1'b0;
      check_mask    <= '0;
      check_product <= '0;
      check_bit     <= '0;
      check_ok      <= 1'b0;
      check_time_q  <= '0;
      check_bytes_q <= '0;
      capacity_sum  <= '0;
      port_capacity_q <= '0;
      port_fill_q     <= '0;
    end else begin
      case (check_state)
        C_IDLE: if (check_start) begin
          check_early   <= state != D_CHECK_DOWN;
          check_product <= '0;
          check_time_q  <= check_time;
          check_bit     <= 3'd7;
          check_state   <= C_MULTIPLY;
        end
        C_MULTIPLY: begin
          check_product <= (check_product << 1) + (port_share[check_bit] ? 25'(check_time_q) : 25'd0);
          check_bit     <= check_bit - 1'b1;
          if (check_bit == 3'd0) check_state <= C_ADD;
        end
        C_ADD: begin
          for (int i = 0; i < 3; i++) port_fill_q[i] <= port_level_q[i] + 18'(check_product >> 8);
          check_state <= C_PORTS;
        end
        C_PORTS: begin
          port_capacity_q <= port_capacity;
          check_mask      <= up_in;
          check_state     <= C_SUM;
        end
        C_SUM: begin
          capacity_sum  <= 20'(capacity_bits) + (20'(capacity_carries) << 1);
          check_bytes_q <= check_bytes;
          check_state   <= C_COMPARE;
        end
        C_COMPARE: begin
          check_ok    <= 20'(check_bytes_q) <= capacity_sum;
          check_state <= C_DONE;
        end
        default: check_state <= C_IDLE;
      endcase
    end

  // PORT HOLDINGS
  // A disabled port still sends the packets that it holds after their records have gone to the
  // resend queue, and reports them sent. The port's own packets are counted until its link goes
  // down, and a lost port stays lost until they have left, so that no late report is taken for a
  // packet handed to it after its enable bit is set again.
  logic [2:0][1:0] port_holds;

  always_ff @(posedge clk or posedge rst)
    if (rst) port_holds <= '0;
    else
      for (int i = 0; i < 3; i++)
        if (!link_in[i]) port_holds[i] <= '0;
        else             port_holds[i] <= port_holds[i] + 2'(token_take[i]) - 2'(sent_in[i] && port_holds[i] != '0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      if (!rst && link_in[i] && token_take[i] && port_holds[i] == 2'd2 && !sent_in[i])
        $error("packet_dispatch: port %0d given a third packet", i);
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_count <= '0;
      lost       <= '0;
      port_up_q  <= '0;
    end else begin
      port_up_q <= up_in;
      for (int i = 0; i < 3; i++) begin
        if (port_up_q[i] && !up_in[i]) lost[i] <= 1'b1;
        else if (lost[i] && slot_count[i] == 2'd0 && port_holds[i] == 2'd0) lost[i] <= 1'b0;

        if (slot_shift[i] && !token_take[i])      slot_count[i] <= slot_count[i] - 1'b1;
        else if (token_take[i] && !sent_ok[i])    slot_count[i] <= slot_count[i] + 1'b1;
      end
    end

  // Free slots are loaded with the held packet in every cycle, so the records do not wait for the
  // port choice. Only the count says whether a packet was assigned. A packet assigned while the
  // port sends its last one shifts in from the second slot, which holds the held packet of the
  // cycle before, because a held packet is settled for two cycles before it is assigned.
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++) begin
      if (slot_count[i] != 2'd2) slot_rec[i][1] <= held;
      if (slot_count[i] == 2'd0) slot_rec[i][0] <= held;
      else if (slot_shift[i])    slot_rec[i][0] <= slot_rec[i][1];
    end

  // The cancel packet waits until no slot holds a packet of its frame, so that it leaves last.
  // The flag is a cycle old, which is safe because a packet assigned to a slot puts the dispatcher
  // into D_STREAM for at least four cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) act_in_slots <= 1'b0;
    else begin
      act_in_slots <= 1'b0;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 2; j++)
          if (slot_count[i] > 2'(j) && slot_rec[i][j].frame == act) act_in_slots <= 1'b1;
    end

  // LATE CANCEL
  // A frame whose resend was dropped as late owes a cancel packet, which leaves once no port holds
  // a packet of the frame, as the cancel of the newest frame does.
  assign late_start  = discard_now && held_resend && !cancelled[held.frame];
  assign late_newest = active && held.frame == act;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_in_slots <= '0;
      late_ready     <= 1'b0;
      late_frame     <= '0;
      late_add_q     <= 1'b0;
      late_frame_q   <= '0;
    end else begin
      frame_in_slots <= '0;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 2; j++)
          if (slot_count[i] > 2'(j)) frame_in_slots[slot_rec[i][j].frame] <= 1'b1;

      late_ready <= 1'b0;
      for (int f = 3; f >= 0; f--)
        if (late_cancel[f] && !frame_in_slots[f]) begin
          late_ready <= 1'b1;
          late_frame <= 2'(f);
        end

      late_add_q   <= late_start;
      late_frame_q <= held.frame;
    end

  // BACKLOG
  // Wire bytes of every packet not yet sent or dropped, the newest frame's undelivered entries included.
  // Changes are applied a few cycles late, which only delays the deadline checks.
  logic [17:0] backlog, backlog_add, backlog_sub, backlog_add_q, backlog_sub_q;
  logic [17:0] left_bytes, left_taken;      // newest frame's entries not yet taken
  logic        took_fifo;                   // a packet entry was loaded into the held register
  logic [7:0]  act_adjust, act_adjust_q;
  logic [1:0]  act_q;

  // RETIREMENT
  logic [1:0] head_idx;
  logic       retire;
  assign head_idx = head[1:0];
  // A finished oldest frame is found in one cycle and retired in the next. It cannot become
  // unfinished in between, and the decision is dropped in the cycle it fires.
  logic       retire_ready, retire_q;
  assign retire_ready = !ring_empty && unsent[head_idx] == 8'd0 && !(active && act == head_idx);
  frame_end_t  oldest;
  assign oldest = ring_end[head_idx];
  assign retire = retire_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) retire_q <= 1'b0;
    else     retire_q <= retire_ready && !retire;

  // ROW RELEASE
  // The writer fills the derandomizer as a ring and only counts the rows given back, so rows must
  // return in the order they were written. Every packet entry takes the next place in the release
  // order when it is first loaded, and the oldest places are released as soon as their packets are
  // sent or dropped. A packet sent ahead of an older one on another port waits for it.
  logic [ORDER_DEPTH-1:0] order_done, order_void, order_finish;
  logic [3:0]             finish_valid;     // three ports and the held packet
  logic [3:0][ORDER_BITS-1:0] finish_place;
  logic [8:0]             order_rows [ORDER_DEPTH];
  logic                   order_issue, order_step;
  logic [ORDER_BITS-1:0]  free_place;
  logic [ROW_BITS-1:0]    rows_owed;        // released, not yet in the free FIFO
  logic                   owed_any;         // rows_owed is not zero
  logic [8:0]             step_rows, packet_rows;
  logic                   step_q;           // released a cycle ago, rows not yet owed
  logic [8:0]             step_rows_q;
  logic [8:0]             step_owed;

  assign step_owed = step_q ? step_rows_q : 9'd0;

  assign order_issue = load_now && cand_fifo_q;
  assign free_place  = order_free[ORDER_BITS-1:0];
  assign order_step  = order_free != order_next && order_done[free_place];
  assign step_rows   = order_void[free_place] ? 9'd0 : order_rows[free_place];
  assign packet_rows = 9'((10'(fifo_packet.words) + 10'd1) >> 1);

  // Finished places are registered as events and marked a cycle late. A place is handed out
  // again only after its release, so a late mark never meets a new use of its place.
  always_ff @(posedge clk or posedge rst)
    if (rst) finish_valid <= '0;
    else begin
      for (int i = 0; i < 3; i++) finish_valid[i] <= sent_ok[i] && slot_rec[i][0].owns_rows;
      finish_valid[3] <= (discard_now || held_kill) && held.owns_rows;
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) finish_place[i] <= slot_rec[i][0].order;
    finish_place[3] <= held.order;
  end

  always_comb begin
    order_finish = '0;
    for (int i = 0; i < 4; i++)
      if (finish_valid[i]) order_finish[finish_place[i]] = 1'b1;
  end

  // The issue is applied to the places a cycle late, because the load decision would otherwise fan
  // out to all 32 of them in its own cycle. A place issued in the cycle of a core restart is voided
  // with the others.
  logic                  issue_q, issue_void_q;
  logic [ORDER_BITS-1:0] issue_place_q;
  logic [8:0]            issue_rows_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) issue_q <= 1'b0;
    else     issue_q <= order_issue;

  always_ff @(posedge clk) begin
    issue_place_q <= order_next[ORDER_BITS-1:0];
    issue_void_q  <= rows_void[act] || (core_restart && !restart_q);
    issue_rows_q  <= packet_rows;
  end

  always_ff @(posedge clk)
    if (issue_q) order_rows[issue_place_q] <= issue_rows_q;

  // The room flag is a cycle old and counts a pending issue, so it keeps one place spare for the
  // load of that cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      order_next <= '0;
      order_free <= '0;
      order_done <= '0;
      order_void <= '0;
      order_room <= 1'b0;
      rows_owed  <= '0;
      owed_any   <= 1'b0;
      step_q     <= 1'b0;
    end else begin
      order_room <= (ORDER_BITS+1)'(order_next + (ORDER_BITS+1)'(issue_q) - order_free) <
                    (ORDER_BITS+1)'(ORDER_DEPTH - 1);
      order_done <= order_done | order_finish;
      if (issue_q) begin
        order_next                <= order_next + 1'b1;
        order_done[issue_place_q] <= 1'b0;
        order_void[issue_place_q] <= issue_void_q;
      end
      if (order_step) order_free <= order_free + 1'b1;

      // The rows of a released place are owed a cycle later, to keep the place choice and the
      // row RAM read off the sum. The push picks between two sums, so the FIFO flags stay off
      // the carry chain.
      step_q      <= order_step;
      step_rows_q <= step_rows;
      rows_owed   <= free_push ? ROW_BITS'(step_owed) : rows_owed + ROW_BITS'(step_owed);
      owed_any    <= (owed_any && !free_push) || (step_q && step_rows_q != '0);

      // every place handed out so far holds rows that are no longer ours to release
      if (core_restart && !restart_q) begin
        order_void <= '1;
        rows_owed  <= '0;
        owed_any   <= 1'b0;
        step_q     <= 1'b0;
      end
    end

  // The push takes a flag of its own, because the zero compare of rows_owed went through the push
  // into the sum in one cycle.
  assign free_push = owed_any && !free_full;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && owed_any != (rows_owed != '0))
      $error("packet_dispatch: owed flag %0b with %0d rows owed", owed_any, rows_owed);
`endif

  assign free_rows = rows_owed;

`ifndef SYNTHESIS
  // The packets of a frame must give back exactly the rows that its writer claimed.
  logic [ROW_BITS-1:0] frame_rows_claimed, frame_rows_seen;

  always_ff @(posedge clk)
    if (ring_write) begin
      frame_rows_claimed <= in_flags.rows;
      frame_rows_seen    <= '0;
    end else if (order_issue) begin
      frame_rows_seen <= frame_rows_seen + ROW_BITS'(packet_rows);
      if (cand_q.last && !rows_void[act] && frame_rows_seen + ROW_BITS'(packet_rows) != frame_rows_claimed)
        $error("packet_dispatch: packets of frame %h hold %0d rows, its writer claimed %0d", in_heartbeat,
               frame_rows_seen + ROW_BITS'(packet_rows), frame_rows_claimed);
    end
`endif

  // per-frame packet counts
  logic [3:0][2:0] unsent_down, unsent_down_q;  // three sent and one discarded or killed at most

  always_comb
    for (int f = 0; f < 4; f++) begin
      unsent_down[f] = '0;
      for (int i = 0; i < 3; i++)
        if (sent_ok[i] && slot_rec[i][0].frame == 2'(f)) unsent_down[f] = unsent_down[f] + 1'b1;
      if (discard_now && held.frame == 2'(f)) unsent_down[f] = unsent_down[f] + 1'b1;
      if (held_kill && held.frame == 2'(f)) unsent_down[f] = unsent_down[f] + 1'b1;
    end

  // new ring entry, written when the release check ends
  frame_head_t new_head;
  logic        new_overflow, ring_write;

  assign ring_write   = state == D_CHECK_IN;
  assign new_overflow = in_flags.flags.overflow || frame_discard;
  assign new_head = '{
    heartbeat:     in_heartbeat,
    flags:         '{restart: in_flags.flags.restart, gap: in_flags.flags.gap,
                     local_clock: in_flags.flags.local_clock, overflow: new_overflow},
    invalid_mask:  in_flags.invalid_mask,
    board_address: in_board
  };

  always_ff @(posedge clk)
    if (ring_write) begin
      ring_head[tail[1:0]]     <= new_head;
      ring_deadline[tail[1:0]] <= now + 32'({in_timing.budget, 1'b0});
      ring_end[tail[1:0]]      <= '{overflow: new_overflow};
    end

  always_ff @(posedge clk)
    if (ring_write) begin
      ring_packets[tail[1:0]] <= in_flags.packets;
      late_time[tail[1:0]]    <= now[17:0] + 18'({in_timing.budget, 1'b0}) - 18'(LATE_MARGIN + 1);
    end

  // LATE RESEND CHECK
  // A resend may wait for a port long after the frame's release check, so it is sent only while the
  // port can still finish it by the deadline. The margin covers a full packet ahead on the port,
  // the resend itself at the largest payload limit, and an ARP reply and the pipeline between.
  // The time counter steps by one every cycle, so the flag is set when its low 18 bits equal the
  // entry's late time, which needs no carry chain. Deadlines lie less than 2^17 cycles ahead, and
  // a frame released inside the margin is late at once. The flag is set a cycle before the
  // margin is reached, because the held packet takes it through a register.
  always_ff @(posedge clk or posedge rst)
    if (rst) frame_late <= '0;
    else
      for (int f = 0; f < 4; f++)
        if (ring_write && tail[1:0] == 2'(f)) frame_late[f] <= {in_timing.budget, 1'b0} <= 17'(LATE_MARGIN + 1);
        else if (now[17:0] == late_time[f])   frame_late[f] <= 1'b1;

  // The held packet's check is registered, so that the frame choice stays off the held register's
  // enables. A packet just loaded is checked a cycle later than before, still ahead of its first
  // possible assignment, and one that waits is dropped in the same cycle as before.
  // A header-only packet is checked on its first send as well. No recheck covers an empty frame,
  // and one that passed its release check with little to spare can wait past its deadline behind
  // a long run of header-only packets, which the dispatcher hands out a little slower than three
  // ports can send them.
  logic held_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_late <= 1'b0;
    else     held_late <= frame_late[held.frame] && (!held.owns_rows || held_resend) && held_valid;

  // The held register loads under an inverted copy of its valid flag, which drives nothing else,
  // because the flag itself reaches the dispatch decisions and spreads across the builder.
  logic held_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_open <= 1'b1;
    else     held_open <= held_valid ? assign_now || discard_now || held_kill : !load_now;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && held_open == held_valid)
      $error("packet_dispatch: held register open %0b while its packet is valid %0b", held_open, held_valid);
`endif

  // The rows still held at a core restart are no longer ours to release, nor are those of frames
  // taken in before its marker.
  always_ff @(posedge clk or posedge rst)
    if (rst)                             rows_void <= '0;
    else if (core_restart && !restart_q) rows_void <= '1;
    else if (ring_write)                 rows_void[tail[1:0]] <= stale_rows;

  // CONTROL
  logic intake_ready;
  assign intake_ready = !active && !ring_full && state == D_IDLE && !check_in_pending;
  logic intake_go;
  assign intake_go = intake_ready && settled && desc_valid_q && !assign_now && !load_now && !discard_now &&
                     !(intake_stage == 2'd3 && desc_data.kind == DESC_SETTINGS && result_empty);
  assign result_pop = intake_go && intake_stage == 2'd3 && desc_data.kind == DESC_SETTINGS;
  assign desc_pop  = intake_go || (load_now && cand_fifo_q);

  assign quiet = state == D_IDLE && !recheck_go && !check_in_pending && !assign_now && !load_now &&
                 !discard_now && !cut_now && !intake_go && !(active && taken == act_packets && !final_pending);

  // registered a cycle ahead, so it is exact when used
  logic [31:0] time_left;

  // deadline - now - 1 as one carry chain
  always_ff @(posedge clk)
    time_left <= ring_deadline[act] + ~now;

  logic [31:0] track_time_left;

  always_ff @(posedge clk)
    track_time_left <= track_deadline + ~now;

  // A recheck of the frame being handed out goes first. Its backlog leaves out the frames checked
  // behind it.
  logic [17:0] later_bytes, ahead_bytes;    // checked and not yet taken in, and the rest
  logic [31:0] check_left;

  assign check_start = check_state == C_IDLE && (state == D_CHECK_DOWN || track_due);
  assign check_left  = (state == D_CHECK_DOWN) ? time_left : track_time_left;
  assign down_done   = state == D_CHECK_DOWN && check_state == C_DONE && !check_early;

  always_comb begin
    check_time  = check_left[31] ? '0 : (check_left[30:17] != '0 ? '1 : check_left[16:0]);
    check_bytes = check_early ? backlog + 18'(track_wire) : ahead_bytes;
  end

  assign frame_discard = !in_ok;

  // The terms are registered first and summed in two more stages.
  logic [2:0][8:0] sent_words_q;
  logic [1:0]      sent_count_q;
  logic [17:0]     drop_bytes_q, kill_bytes_q, cut_bytes_q, add_bytes_q;
  logic [17:0]     check_add_q, check_add_q2, later_sub_q;
  logic [10:0]     sent_words_sum;
  logic [17:0]     other_bytes_sum;

  always_comb begin
    backlog_add = '0;
    if (down_done && !check_ok)
      backlog_add = 18'(PACKET_OVERHEAD);
    if (cut_now && !final_pending)
      backlog_add = 18'(PACKET_OVERHEAD);
    if (late_start)
      backlog_add = 18'(PACKET_OVERHEAD);

    // packets of the newest frame lost with a core restart
    act_adjust = '0;
    left_taken = took_fifo ? 18'(held_length) : 18'd0;
    if (down_done && !check_ok) act_adjust = 8'd1;
    if (cut_now) act_adjust = 8'(!final_pending) - 8'(act_packets - taken);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_words_q    <= '0;
      sent_count_q    <= '0;
      drop_bytes_q    <= '0;
      kill_bytes_q    <= '0;
      cut_bytes_q     <= '0;
      add_bytes_q     <= '0;
      check_add_q     <= '0;
      check_add_q2    <= '0;
      later_sub_q     <= '0;
      later_bytes     <= '0;
      ahead_bytes     <= '0;
      sent_words_sum  <= '0;
      other_bytes_sum <= '0;
      backlog_sub     <= '0;
    end else begin
      for (int i = 0; i < 3; i++) sent_words_q[i] <= sent_ok[i] ? slot_rec[i][0].words : '0;
      sent_count_q    <= 2'(sent_ok[0]) + 2'(sent_ok[1]) + 2'(sent_ok[2]);
      // the packets of a frame that failed its release check were never counted
      drop_bytes_q    <= discard_now && !(act_free && !held_resend) ? 18'(held_length) : '0;
      kill_bytes_q    <= held_kill ? 18'(held_length) : '0;
      cut_bytes_q     <= cut_now ? left_bytes : '0;
      add_bytes_q     <= backlog_add;
      check_add_q     <= early_done ? (check_ok ? 18'(track_wire) : 18'(PACKET_OVERHEAD)) : '0;
      check_add_q2    <= check_add_q;
      later_sub_q     <= (state == D_CHECK_IN) ? (in_ok ? 18'(in_timing.wire_bytes) : 18'(PACKET_OVERHEAD)) : '0;
      later_bytes     <= later_bytes + check_add_q2 - later_sub_q;
      ahead_bytes     <= backlog - later_bytes;
      sent_words_sum  <= 11'(sent_words_q[0]) + 11'(sent_words_q[1]) + 11'(sent_words_q[2]);
      other_bytes_sum <= drop_bytes_q + kill_bytes_q + cut_bytes_q +
                         (sent_count_q[1] ? 18'(2 * PACKET_OVERHEAD) : 18'd0) +
                         (sent_count_q[0] ? 18'(PACKET_OVERHEAD) : 18'd0);
      backlog_sub     <= (18'(sent_words_sum) << 2) + other_bytes_sum;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= D_IDLE;
      head           <= '0;
      tail           <= '0;
      ring_valid     <= '0;
      unsent         <= '0;
      unsent_down_q  <= '0;
      act_adjust_q   <= '0;
      act_q          <= '0;
      cancelled      <= '0;
      late_cancel    <= '0;
      active         <= 1'b0;
      act            <= '0;
      taken          <= '0;
      data_left      <= 1'b0;
      act_packets    <= '0;
      act_last       <= '0;
      dispatched     <= '0;
      drain          <= 1'b0;
      final_pending  <= 1'b0;
      final_cancel   <= 1'b0;
      intake_stage   <= '0;
      stale_rows     <= 1'b0;
      port_share     <= SETTINGS_DEFAULT.port_share;
      backlog        <= '0;
      backlog_add_q  <= '0;
      backlog_sub_q  <= '0;
      left_bytes     <= '0;
      took_fifo      <= 1'b0;
      turn           <= '0;
      recheck        <= 1'b0;
      held_valid     <= 1'b0;
      frame_sent     <= 1'b0;
      frame_overflow <= 1'b0;
      packet_resent  <= 1'b0;
      check_in_pending <= 1'b0;
      in_ok          <= 1'b0;
      act_free       <= 1'b0;
    end else begin
      frame_sent     <= 1'b0;
      frame_overflow <= 1'b0;
      packet_resent  <= 1'b0;
      backlog_add_q <= add_bytes_q + check_add_q;
      backlog_sub_q <= backlog_sub;
      backlog       <= backlog + backlog_add_q - backlog_sub_q;

      if (check_start && state != D_CHECK_DOWN) port_share <= track_share;

      // counts change up to two cycles late, which only delays retirement
      unsent_down_q <= unsent_down;
      for (int f = 0; f < 4; f++)
        unsent[f] <= unsent[f] - 8'(unsent_down_q[f]) + ((act_q == 2'(f)) ? act_adjust_q : 8'd0) +
                     8'(late_add_q && late_frame_q == 2'(f));
      act_adjust_q <= act_adjust;
      act_q        <= act;
      took_fifo    <= load_now && cand_fifo_q;
      left_bytes   <= left_bytes - left_taken;

      // A loss during the release check counts as a loss after release, because the check may
      // have sampled the port before it fell.
      if (|(port_up_q & ~up_in) && (active && !drain || state == D_CHECK_IN || check_in_pending))
        recheck <= 1'b1;

      // retire the oldest frame
      if (retire) begin
        ring_valid[head_idx] <= 1'b0;
        head <= head + 1'b1;
        if (oldest.overflow || cancelled[head_idx]) frame_overflow <= 1'b1;
        else frame_sent <= 1'b1;
      end

      case (state)
        D_IDLE: begin
          if (recheck_go) begin
            recheck <= 1'b0;
            state   <= D_CHECK_DOWN;
          end else if (assign_now) begin
            state        <= D_STREAM;
            held_valid   <= 1'b0;
            turn         <= (chosen == 2'd2) ? 2'd0 : chosen + 1'b1;
            if (held_resend) packet_resent <= 1'b1;

            // An empty frame whose packet leaves with the overflow flag counts as overflowed,
            // whether the flag came with the frame or from the late check at hand-out.
            if (held.overflow) cancelled[held.frame] <= 1'b1;
          end else if (load_now) begin
            held_valid  <= 1'b1;
            if (cand_fifo_q) begin
              taken      <= taken + 1'b1;
              dispatched <= dispatched + 1'b1;
              data_left  <= taken != act_last;
            end
            if (cand_final_q) begin
              final_pending <= 1'b0;
              dispatched    <= dispatched + 1'b1;
            end
            if (cand_late_q) late_cancel[cand_q.frame] <= 1'b0;
          end else if (discard_now) begin
            // a drained packet gives its index back
            held_valid <= 1'b0;
            if (!held_resend) dispatched <= dispatched - 1'b1;

            // A late resend of the newest frame cancels it as a failed recheck does, and one of an
            // older frame owes its own cancel packet.
            if (late_start) cancelled[held.frame] <= 1'b1;
            if (late_start && late_newest) begin
              drain         <= 1'b1;
              final_pending <= 1'b1;
              final_cancel  <= 1'b1;
            end
            if (late_start && !late_newest) late_cancel[held.frame] <= 1'b1;
          end else if (cut_now) begin
            taken          <= act_packets;
            data_left      <= 1'b0;
            cancelled[act] <= 1'b1;
            final_pending  <= 1'b1;
            final_cancel   <= dispatched != '0;
            left_bytes     <= '0;
          end else if (active && taken == act_packets && !final_pending) begin
            active <= 1'b0;
          end else if (intake_go && desc_data.kind == DESC_RESTART) begin
            intake_stage <= '0;
          end else if (intake_go) begin
            // frame descriptors arrive as heartbeat, flags, timing, settings
            case (intake_stage)
              2'd0: if (desc_data.kind == DESC_HEARTBEAT) intake_stage <= 2'd1;
              2'd1: intake_stage <= (desc_data.kind == DESC_FLAGS) ? 2'd2 : 2'd0;
              2'd2: intake_stage <= (desc_data.kind == DESC_TIMING) ? 2'd3 : 2'd0;
              default: begin
                if (desc_data.kind == DESC_SETTINGS) begin
                  in_ok            <= result_head[3];
                  recheck          <= result_affected || |(port_up_q & ~up_in);
                  check_in_pending <= 1'b1;
                end
                intake_stage <= 2'd0;
              end
            endcase
          end
        end

        D_CHECK_IN: begin
          ring_valid[tail[1:0]] <= 1'b1;
          cancelled[tail[1:0]]  <= 1'b0;
          unsent[tail[1:0]]     <= 8'(in_flags.packets) + 8'(in_flags.packets == '0 || frame_discard);
          left_bytes            <= (in_flags.packets == '0) ? '0 : 18'(in_timing.wire_bytes);
          tail          <= tail + 1'b1;
          act           <= tail[1:0];
          act_packets   <= in_flags.packets;
          act_last      <= in_flags.packets - 1'b1;
          active        <= 1'b1;
          taken         <= '0;
          data_left     <= in_flags.packets != '0;
          dispatched    <= '0;
          drain         <= frame_discard;
          act_free      <= frame_discard;
          final_pending <= in_flags.packets == '0 || frame_discard;
          final_cancel  <= 1'b0;
          state         <= D_IDLE;
        end

        D_CHECK_DOWN: if (down_done) begin
          if (held_kill) begin
            held_valid <= 1'b0;
            if (!held_resend) dispatched <= dispatched - 1'b1;
          end
          if (!check_ok) begin
            cancelled[act] <= 1'b1;
            drain          <= 1'b1;
            final_pending  <= 1'b1;
            final_cancel   <= dispatched != 8'(held_kill && !held_resend);
          end
          state <= D_IDLE;
        end

        D_STREAM: if (stream_end || stream_abort) state <= D_GAP;

        default: state <= D_IDLE;
      endcase

      if (check_in_pending) begin
        check_in_pending <= 1'b0;
        state            <= D_CHECK_IN;
      end

      // rows of frames written before a core restart are no longer ours to release
      if (core_restart && !restart_q) stale_rows <= 1'b1;
      if (intake_go && desc_data.kind == DESC_RESTART) stale_rows <= 1'b0;
    end

  // the budget left to the deadline stored with the head
  desc_timing_t head_timing;

  always_comb begin
    head_timing        = desc_timing_t'(desc_data.data);
    head_timing.budget = budget_left(head_timing.budget, now[20:5], store_expired != '0);
  end

  // INTAKE REGISTERS
  // Each field is loaded whenever the head of the store is the descriptor that its stage expects,
  // whether or not the intake step wins its cycle. The stage moves only when it does, so the field
  // then holds that same descriptor.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_heartbeat <= '0;
      in_flags     <= '0;
      in_timing    <= '0;
      in_board     <= '0;
    end else if (intake_ready) begin
      if (intake_stage == 2'd0 && desc_data.kind == DESC_HEARTBEAT) in_heartbeat <= desc_data.data[31:0];
      if (intake_stage == 2'd1 && desc_data.kind == DESC_FLAGS)     in_flags <= desc_flags_t'(desc_data.data);
      if (intake_stage == 2'd2 && desc_data.kind == DESC_TIMING)    in_timing <= head_timing;
      if (intake_stage == 2'd3 && desc_data.kind == DESC_SETTINGS)  in_board <= fifo_settings.board_address;
    end

  // HELD PACKET AND STREAM
  // The held register follows the candidate while it is empty, and the stream registers follow the
  // held packet while the dispatcher waits, so neither waits for the load or the port choice.
  always_ff @(posedge clk) begin
    if (held_open) begin
      held        <= cand_q;
      held_resend <= cand_resend_q;
      held_length <= cand_length_q;
    end

    // A late resend is dropped, and a late empty frame goes out as the empty overflow frame
    // instead. Both flags are written without an enable, because a flip-flop with control signals
    // of its own finds no slice near its readers in a nearly full device.
    held_drop     <= held_open ? cand_drop_q : held_drop || held_late && held.owns_rows;
    held.overflow <= held_open ? cand_q.overflow
                               : held.overflow || held_late && !held.owns_rows && !held.cancel;

    if (state == D_STREAM) begin
      stream_count  <= stream_count + 1'b1;
      stream_at_end <= stream_count == stream_before_end;
      if (stream_body) begin
        stream_half <= !stream_half;
        if (stream_half) stream_row <= (stream_row == ROW_BITS'(ROWS - 1)) ? '0 : stream_row + 1'b1;
      end
    end else begin
      stream_rec        <= held;
      stream_before_end <= 10'd2 + 10'(held.words);
      stream_at_end     <= 1'b0;
      stream_port       <= chosen;
      stream_count      <= '0;
      stream_row        <= held.row;
      stream_half       <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == D_STREAM && stream_at_end != (stream_count == 10'd3 + 10'(stream_rec.words)))
      $error("packet_dispatch: end flag %0b at word %0d of %0d", stream_at_end, stream_count,
             stream_rec.words);
`endif

  always_comb
    for (int i = 0; i < 3; i++) token_take[i] = assign_now && chosen == 2'(i);
  assign token_bytes = held_length;

  // registered, because it crosses into the core domain
  always_ff @(posedge clk or posedge rst)
    if (rst) busy <= 1'b1;
    else     busy <= !ring_empty || !store_empty || intake_stage != '0 || check_in_pending ||
                     state == D_CHECK_IN;

  logic unused;
  assign unused = ^{ring_valid, fifo_packet.zero, fifo_settings.zero, fifo_settings.port_share, track_flags_in,
                    track_timing_in.budget, fifo_timing.wire_bytes,
                    track_settings_in, stream_rec.row, stream_rec.frame,
                    stream_rec.owns_rows, stream_rec.order, in_flags.rows};
endmodule
