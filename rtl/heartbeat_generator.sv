// Board sample clock, heartbeat boundaries and frame counts in board time.
module heartbeat_generator
  import tpc_pkg::*;
#(
  parameter int FIRST_MESSAGE_TIMEOUT = 80000   // core cycles
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        message_valid,
  input  logic [31:0] message_count,
  input  logic        local_clock,
  input  logic        clock_switch,              // one cycle, local_clock changed

  input  logic [12:0] hb_period,
  input  logic [31:0] gap_limit,
  input  logic [7:0]  train_heartbeats,

  output logic        tick,                      // first core cycle of a board sample
  output logic        asic_edge,                 // the ASIC clock rises at the end of this cycle
  output logic        command_slot,              // cycle 7, a command may start at cycle 8
  output logic        asic_clk_toggle,

  output logic        started,
  output logic [31:0] board_sample,
  output logic [11:0] sample_in_frame,
  output logic        frame_start,
  output frame_info_t frame_info,
  output logic        frame_moved,               // the frame started at a moved boundary
  output logic        epoch,                     // flips at every move that changes the tags

  output logic        sync_request,
  output logic        realignment,
  output logic        gap_event,
  output logic        restart_event
);
  localparam int SAMPLE_CYCLES = CORE_CYCLES_PER_SAMPLE;

  // Cycles from message_valid to the boundary tick. The tick then starts 30
  // core cycles after the input flop takes the last CRC bit. When the data
  // edges fall in the first half of the reference period this is the reference
  // edge of the boundary itself.
  localparam int BOUNDARY_WAIT = 26;
  localparam int TIMEOUT_BITS = $clog2(FIRST_MESSAGE_TIMEOUT + 1);

  logic [4:0]  cycle;                            // core cycle within the board sample
  logic        advance;
  logic        free_tick;
  logic        early_by_one;                     // boundary due one cycle before the own tick
  logic        late_by_one;                      // boundary due one cycle after the own tick
  logic        quiet;
  logic        edge_hold;
  logic        forced;
  logic        start_now;

  logic                    pending;
  logic [4:0]              wait_left;
  logic [31:0]             pending_count;
  logic [31:0]             pending_sample;    // frame start sample plus period times count step
  logic [31:0]             multiply_addend;
  logic [12:0]             multiply_period;
  logic [TIMEOUT_BITS-1:0] timeout_cycles;
  logic                    timed_out;

  logic [31:0] frame_count;
  logic [31:0] frame_start_sample;
  logic [31:0] highest_count;                    // highest count sent or about to be sent
  logic [7:0]  boundaries;                       // since start or the last clock switch
  logic        return_training;

  logic [31:0] difference;
  logic        frame_ahead;
  logic        message_ahead;
  logic        next_ahead;
  logic [7:0]  limit;
  logic [31:0] magnitude;
  logic [31:0] gap_base;
  logic        beyond_limit;
  logic [7:0]  gap_count;
  logic        jump;
  logic        tag_jump;                         // the jump is not a multiple of 128
  logic        frame_end;                        // this sample is the last of its frame

  logic [31:0] next_sample;
  logic [11:0] next_in_frame;
  logic [31:0] next_count;
  logic [31:0] next_highest;
  logic        next_frame_start;
  logic        next_restart;
  logic        next_hold;
  logic [7:0]  next_gap;
  logic [7:0]  next_boundaries;
  logic        next_return_training;

  function automatic logic after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] delta;
    delta = a - b;
    return !delta[31] && delta != 0;
  endfunction

  // SAMPLE TICKS
  // A pending message suppresses a free tick less than one sample before its
  // boundary, so a phase change stretches one sample to at most 39 cycles and
  // never makes a short one.
  // Once started, a boundary due one core cycle before or after the own tick
  // is taken at the own tick. The receiver's sample choice moves message_valid
  // by one cycle when the data edge lies close to a core edge, and that must
  // not count as a realignment.
  assign free_tick    = cycle == 5'(SAMPLE_CYCLES - 1);
  assign early_by_one = started && wait_left == 0 && cycle == 5'(SAMPLE_CYCLES - 2);
  assign late_by_one  = started && wait_left == 1 && free_tick;
  assign forced       = pending && ((wait_left == 0 && !early_by_one) || late_by_one);
  assign quiet        = pending && wait_left < (started ? 5'(SAMPLE_CYCLES - 1) : 5'(SAMPLE_CYCLES));
  assign advance      = forced || (free_tick && !quiet);
  assign start_now    = !started && (forced || (advance && timed_out));

  // A forced tick on an even cycle would follow the odd cycle's ASIC clock edge
  // directly, and the two would merge into one pulse at the pin while the
  // command shifter counts two. The odd edge before such a tick is dropped,
  // which stretches that ASIC clock cycle instead.
  assign edge_hold = pending && wait_left == 1 && !forced && !(started && cycle == 5'(SAMPLE_CYCLES - 3));
  assign asic_edge = advance || (cycle[0] && !edge_hold);
  assign command_slot = cycle == 5'd7 && !advance && !edge_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycle           <= '0;
      tick            <= 1'b0;
      asic_clk_toggle <= 1'b0;
    end else begin
      cycle           <= advance ? 5'd0 : cycle + 1'b1;
      tick            <= advance;
      asic_clk_toggle <= asic_edge;
    end

  // PENDING MESSAGE
  // The sample number of the new frame is frame_start_sample plus hb_period
  // times the count step, formed by shift and add before the boundary. An own
  // boundary before the forced one moves both terms by one period and leaves
  // the result unchanged.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending         <= 1'b0;
      wait_left       <= '0;
      pending_count   <= '0;
      pending_sample  <= '0;
      multiply_addend <= '0;
      multiply_period <= '0;
    end else begin
      if (message_valid && !local_clock && !pending) begin
        pending         <= 1'b1;
        wait_left       <= 5'(BOUNDARY_WAIT);
        pending_count   <= message_count;
        pending_sample  <= frame_start_sample;
        multiply_addend <= message_count - frame_count;
        multiply_period <= hb_period;
      end else begin
        if (forced) pending <= 1'b0;
        if (wait_left != 0) wait_left <= wait_left - 1'b1;
        if (multiply_period != 0) begin
          if (multiply_period[0]) pending_sample <= pending_sample + multiply_addend;
          multiply_addend <= multiply_addend << 1;
          multiply_period <= multiply_period >> 1;
        end
      end
    end

  // FIRST MESSAGE TIMEOUT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timeout_cycles <= '0;
      timed_out      <= 1'b0;
    end else if (!timed_out) begin
      timeout_cycles <= timeout_cycles + 1'b1;
      timed_out      <= timeout_cycles == TIMEOUT_BITS'(FIRST_MESSAGE_TIMEOUT - 1);
    end

  // COUNT RULES
  // Every term below depends on counts that are stable for at least 19 cycles
  // before a forced tick, and on the sample number well before that, so the
  // comparisons are registered in three stages to keep them off the tick path.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      difference    <= '0;
      frame_ahead   <= 1'b0;
      message_ahead <= 1'b0;
      next_ahead    <= 1'b0;
      limit         <= '0;
      magnitude     <= '0;
      gap_base      <= '0;
      beyond_limit  <= 1'b0;
      gap_count     <= '0;
      jump          <= 1'b0;
      tag_jump      <= 1'b0;
      frame_end     <= 1'b0;
    end else begin
      difference    <= pending_count - frame_count - 1'b1;
      frame_ahead   <= after(frame_count, highest_count);
      message_ahead <= after(pending_count, highest_count);
      next_ahead    <= after(frame_count + 1'b1, highest_count);
      limit         <= gap_limit > 32'd255 ? 8'd255 : gap_limit[7:0];

      magnitude <= difference[31] ? -difference : difference;
      gap_base  <= frame_ahead ? frame_count : highest_count;

      beyond_limit <= magnitude > {24'd0, limit};
      gap_count    <= 8'(pending_count - 1'b1 - gap_base);

      jump      <= pending_sample != board_sample + 1'b1;
      tag_jump  <= pending_sample[6:0] != 7'(board_sample + 1'b1);
      frame_end <= {1'b0, sample_in_frame} + 1'b1 >= hb_period;
    end

  always_comb begin
    next_sample          = board_sample + 1'b1;
    next_in_frame        = sample_in_frame + 1'b1;
    next_count           = frame_count;
    next_highest         = highest_count;
    next_frame_start     = 1'b0;
    next_restart         = 1'b0;
    next_hold            = 1'b0;
    next_gap             = '0;
    next_boundaries      = clock_switch ? 8'd0 : boundaries;
    next_return_training = return_training || (clock_switch && !local_clock);

    if (start_now) begin
      next_sample      = '0;
      next_in_frame    = '0;
      next_count       = forced ? pending_count : '0;
      next_highest     = next_count;
      next_frame_start = 1'b1;
      next_boundaries  = '0;
    end else if (forced) begin
      next_sample      = pending_sample;
      next_in_frame    = '0;
      next_count       = pending_count;
      next_frame_start = 1'b1;
      if (beyond_limit) begin
        next_restart = 1'b1;
        next_highest = pending_count;
      end else if (message_ahead) begin
        next_gap     = gap_count;
        next_highest = pending_count;
      end else begin
        next_hold = 1'b1;
      end
    end else if (frame_end) begin
      next_in_frame    = '0;
      next_count       = frame_count + 1'b1;
      next_frame_start = 1'b1;
      if (next_ahead) next_highest = next_count;
      else            next_hold = 1'b1;
    end

    if (advance && next_frame_start && !start_now && next_boundaries != 8'hFF)
      next_boundaries = next_boundaries + 1'b1;
    if (advance && next_frame_start && next_boundaries >= train_heartbeats)
      next_return_training = 1'b0;
  end

  // BOARD STATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started            <= 1'b0;
      board_sample       <= '0;
      sample_in_frame    <= '0;
      frame_count        <= '0;
      frame_start_sample <= '0;
      highest_count      <= '0;
      frame_start        <= 1'b0;
      frame_info         <= '0;
      frame_moved        <= 1'b0;
      epoch              <= 1'b0;
      boundaries         <= '0;
      return_training    <= 1'b0;
      sync_request       <= 1'b0;
      realignment        <= 1'b0;
      gap_event          <= 1'b0;
      restart_event      <= 1'b0;
    end else begin
      sync_request  <= 1'b0;
      realignment   <= 1'b0;
      gap_event     <= 1'b0;
      restart_event <= 1'b0;

      if (started || start_now) begin
        boundaries      <= next_boundaries;
        return_training <= next_return_training;
        if (clock_switch) sync_request <= 1'b1;
      end

      if (advance && (started || start_now)) begin
        started         <= 1'b1;
        board_sample    <= next_sample;
        sample_in_frame <= next_in_frame;
        frame_count     <= next_count;
        highest_count   <= next_highest;
        frame_start     <= next_frame_start;

        // MOVED BOUNDARIES
        // A move by a multiple of 128 samples leaves every tag in place, so
        // the lanes see no break in their tags and the epoch must stay.
        if (next_frame_start) begin
          frame_moved <= forced && started && jump;
          if (forced && started && jump && tag_jump) epoch <= !epoch;
        end

        if (next_frame_start) begin
          frame_start_sample <= next_sample;
          frame_info <= '{
            heartbeat:     next_count,
            local_clock:   local_clock || next_return_training,
            count_restart: next_restart,
            force_empty:   next_boundaries < train_heartbeats,
            hold:          next_hold,
            gap_frames:    next_gap
          };
        end

        if (start_now) sync_request <= 1'b1;
        if (forced && started) begin
          if (jump || !free_tick) sync_request <= 1'b1;
          realignment   <= jump || !free_tick || difference != 0;
          gap_event     <= next_gap != 0;
          restart_event <= next_restart;
        end
      end
    end
endmodule
