// Capture, eye scan, word alignment and deframing of one front-end lane.
module lane_rx (
  input  logic        clk,                   // word clock
  input  logic        rst,
  input  logic        eclk,
  input  logic        pad,
  input  logic        restart,
  output logic        trained,
  output logic        sync_loss,
  output logic        crc_error,
  output logic        frame_valid,
  output logic        frame_good,
  output logic [6:0]  frame_tag,
  output logic        frame_mark,
  output logic        frame_jump,            // good frame whose tag is not the expected one
  output logic [79:0] frame_pads,
  output logic [17:0] status,                // eye width, delay, slip, aligned

  // EYE CHOICE, SHARED BY THE LANES OF A LINK
  output logic        eye_request,
  output logic        scan_write,
  output logic [6:0]  scan_setting,
  output logic [1:0]  scan_result,           // clean, later
  output logic [2:0]  scan_probe,            // first setting 16p - 15, or 0 for p = 0
  input  logic        eye_done,
  input  logic [6:0]  eye_start,
  input  logic [7:0]  eye_length,
  input  logic [6:0]  eye_centre,
  input  logic [2:0]  eye_undo
);
  import tpc_pkg::*;

  localparam int TAPS = 128;
  localparam int WORDS = LANE_FRAME_BITS / 4;
  localparam int LAST_BODY_WORD = 22;         // words 1 to 22 carry bits 95:8
  localparam int LAST_PROBE = 7;              // probe settings 0, 16, up to 112
  localparam int LOCK_FRAMES = 2;             // one frame passes sync and CRC by chance once in 4096
  localparam int TRAIN_GOOD_FRAMES = 8;
  localparam int SYNC_LOSS_FRAMES = 4;
  localparam int MOVE_WORD = WORDS - 4;       // word at which a scan step is requested
  localparam int SETTLE_CYCLES = 7;

  // CAPTURE

  logic       pad_delayed;
  logic       delay_loadn, delay_move;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       delay_limit;                    // the lane keeps its own count of the setting
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] gear;

  // The delay only ever moves up. A lower setting is reached by loading
  // zero and stepping up, which saves the down count.
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
    .Z(pad_delayed), .CFLAG(delay_limit)
  );

  // Q0 is taken as the earliest bit, so the lane's most significant bit
  // lands in gear[3].
  IDDRX2F u_gearbox (
    .D(pad_delayed), .SCLK(clk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(gear[3]), .Q1(gear[2]), .Q2(gear[1]), .Q3(gear[0])
  );

  logic [3:0] word_now;

  always_ff @(posedge clk) word_now <= gear;

  // BIT SLIP
  // Bit 7 of the window is the earliest. Slip k takes window[7-k -: 4], so a
  // larger slip puts the word boundary later. Stream B is one bit later than
  // stream A and follows the boundary when a scan step crosses a bit. Both
  // words are registered from the next window with the next slip, so they
  // match the current window and slip with no mux in front of the CRC.
  // Stream B repeats three bits of stream A, so the two words are taken as
  // one five-bit field and held in one register.
  logic [7:0] window_next;
  logic [1:0] slip, slip_next;
  logic [4:0] word_pair;                     // stream A in 4:1, stream B in 3:0
  logic [3:0] word_a, word_b;

  assign window_next = {word_now, gear};

  // A later shift in the scan moves both streams one bit, so stream A takes
  // the word of B and B the word one bit later. A shift from slip 3 wraps the
  // slip to 0 and makes the next word a bubble. The bubble word is never
  // read, so it is taken at slip 0 and the mux needs no fifth field.
  logic [3:0][4:0] offset_pair;              // field starting n bits after bit 7
  logic [3:0]      hunt_found;               // sync field at a slip still allowed
  logic            hunt_take, undo_step, shift_later;
  logic [1:0]      slip_back, slip_chosen;  // slip_chosen is the next slip without a later shift
  logic [4:0]      slip_pair;

  for (genvar n = 0; n < 4; n++) begin : g_offset_pair
    assign offset_pair[n] = window_next[7 - n -: 5];
  end

  assign slip_back = slip - 1'b1;
  assign slip_pair = offset_pair[slip];

  always_ff @(posedge clk) word_pair <= offset_pair[slip_next];

  assign word_a = word_pair[4:1];
  assign word_b = word_pair[3:0];

  function automatic logic [7:0] crc8_word(input logic [7:0] crc, input logic [3:0] word);
    logic [7:0] next;
    next = crc;
    for (int i = 3; i >= 0; i--) next = crc8_step(next, word[i]);
    return next;
  endfunction

  // DELAY CONTROL
  // Steps up towards the target of the waiting state, one step every two
  // cycles. In the scan one step is taken per frame, when step_now is set.

  logic [6:0] tap, target, centre;
  logic [2:0] settle;
  logic       load_request, step_now, delay_idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap         <= '0;
      settle      <= '0;
      delay_move  <= 1'b0;
      delay_loadn <= 1'b0;
    end else if (load_request) begin
      tap         <= '0;
      delay_move  <= 1'b0;
      delay_loadn <= 1'b0;
      settle      <= 3'(SETTLE_CYCLES);
    end else begin
      delay_loadn <= 1'b1;
      if (delay_move) begin
        delay_move <= 1'b0;
        tap        <= 7'(ripple_up(10'(tap)));
        settle     <= 3'(SETTLE_CYCLES);
      end else if (delay_loadn && step_now && tap != target) begin
        delay_move <= 1'b1;
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end
    end

  assign delay_idle = delay_loadn && !delay_move && tap == target && settle == 0;

  // TRAINING AND DATA STATES

  typedef enum logic [3:0] {
    START, HUNT_WAIT, HUNT, CHECK, SCAN_WAIT, SCAN, CENTRE, VERIFY_WAIT, VERIFY, DATA
  } state_t;

  state_t      state;
  logic [4:0]  index;                         // word of the frame at the current slip
  logic        bubble;                        // no word this cycle after a later shift
  logic        word_ok;
  logic        end_of_frame;
  logic        sync_a, sync_b;
  logic [7:0]  crc_a;                         // CRC of the body of stream A
  logic [87:0] body;                          // tag, mark and pads of stream A
  logic        good_a, good_b;

  logic [2:0]  probe;
  logic [4:0]  hunt_words;                    // positions examined in this pass, or skipped counts
  logic [3:0]  hunt_allow;                    // slips examined this cycle
  logic        hunt_resume;                   // first hunt cycle after a failed candidate
  logic        hunt_hit;
  logic [1:0]  hunt_slip;

  logic [6:0]  frame_tap;                     // setting of the frame in the scan
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  shift_count;                   // kept for the testbench report
  logic [6:0]  best_start;
  logic [7:0]  best_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  state_count;                   // good frames, bad sync frames or shifts to undo
  logic [6:0]  last_tag;                      // tag of the last frame taken
  logic [6:0]  expected_tag;

  assign word_ok      = !bubble;
  assign end_of_frame = word_ok && index == 5'(WORDS - 1);
  assign step_now     = state == HUNT_WAIT || state == SCAN_WAIT || state == VERIFY_WAIT ||
                        (state == SCAN && word_ok && index == 5'(MOVE_WORD));

  // Probe settings 16p while hunting, 16p - 15 before the scan, then the
  // centre. The scan runs up to the last setting. Other states never step,
  // so they share the scan's target.
  always_comb
    case (state)
      HUNT_WAIT:   target = {probe, 4'd0};
      SCAN_WAIT:   target = {probe - 1'b1, 4'd1};
      VERIFY_WAIT: target = centre;
      default:     target = 7'(TAPS - 1);
    endcase

  // The CRC is linear, so the body CRC of stream B follows from that of A
  // stepped by the last body bit of B (b_last), with the first body bit of A
  // (body[87]) taken back out. B_FIXED and B_FIRST are the constant terms.
  function automatic logic [7:0] crc8_zeros(input logic [7:0] crc, input int bits);
    logic [7:0] next;
    next = crc;
    for (int i = 0; i < bits; i++) next = crc8_step(next, 1'b0);
    return next;
  endfunction

  localparam int BODY_BITS = 88;
  localparam logic [7:0] B_FIXED = crc8_zeros(CRC8_INIT, BODY_BITS + 1) ^ crc8_zeros(CRC8_INIT, BODY_BITS);
  localparam logic [7:0] B_FIRST = crc8_zeros(CRC8_POLY, BODY_BITS);

  logic [7:0] crc_b;
  logic       b_last, crc_high_a, crc_high_b;
  logic       crc_low_a, crc_low_b;          // low nibble matches the last word

  // The low nibbles are compared a word early, against the words that the
  // held slip registers next, because the compare ran through good_b and
  // slip_next into the word muxes and set the word clock. Every state that
  // reads good_a or good_b holds its slip over the last word of a frame.
  assign crc_b  = crc8_step(crc_a, b_last) ^ B_FIXED ^ (body[87] ? B_FIRST : 8'h00);
  assign good_a = sync_a && crc_high_a && crc_low_a;
  assign good_b = sync_b && crc_high_b && crc_low_b;

  // The sync compares of each slip are made on the next window and
  // registered, which takes them off the path into the word muxes.
  logic [3:0] sync_seen;                     // window[7 - k -: 4] is the sync field

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) sync_seen[k] <= window_next[7 - k -: 4] == LANE_SYNC;

  // A failed candidate resumes the hunt at the slip after its own. The slip
  // holds from the failed check into that cycle.
  assign hunt_allow = hunt_resume ? 4'b1110 << slip : 4'b1111;
  assign hunt_found = sync_seen & hunt_allow;
  assign hunt_hit   = |hunt_found;

  always_comb begin
    hunt_slip = '0;
    for (int k = 3; k >= 0; k--)
      if (hunt_found[k]) hunt_slip = 2'(k);
  end

  logic result_ready, result_clean, result_later;

  assign hunt_take   = state == HUNT && hunt_hit;
  assign undo_step   = state == VERIFY_WAIT && hunt_words == 0 && state_count != 0;
  assign shift_later = state == SCAN && end_of_frame && !good_a && good_b;
  assign slip_chosen = hunt_take ? hunt_slip : undo_step ? slip_back : slip;
  assign slip_next   = shift_later ? slip + 1'b1 : slip_chosen;

  // The expected tag follows the last one, so only the last is held.
  logic [6:0] tag_now;
  assign expected_tag = 7'(ripple_up(10'(last_tag)));
  assign tag_now      = good_a ? body[87:81] : expected_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= START;
      slip           <= '0;
      index          <= '0;
      bubble         <= 1'b0;
      centre         <= '0;
      probe          <= '0;
      hunt_words     <= '0;
      hunt_resume    <= 1'b0;
      frame_tap      <= '0;
      shift_count    <= '0;
      result_ready   <= 1'b0;
      result_clean   <= 1'b0;
      result_later   <= 1'b0;
      best_start     <= '0;
      best_length    <= '0;
      state_count    <= '0;
      last_tag       <= 7'h7F;
      trained        <= 1'b0;
      sync_loss      <= 1'b0;
      crc_error      <= 1'b0;
      frame_valid    <= 1'b0;
      load_request   <= 1'b0;
    end else begin
      slip         <= slip_next;
      load_request <= 1'b0;
      sync_loss    <= 1'b0;
      crc_error    <= 1'b0;
      frame_valid  <= 1'b0;
      bubble       <= 1'b0;
      result_ready <= 1'b0;
      hunt_resume  <= 1'b0;

      // Frame word counter, overridden below by the hunt.
      if (word_ok) index <= (index == 5'(WORDS - 1)) ? '0 : 5'(ripple_up(10'(index)));

      case (state)
        START: begin
          trained      <= 1'b0;
          load_request <= 1'b1;
          probe        <= '0;
          state        <= HUNT_WAIT;
        end

        HUNT_WAIT:
          if (delay_idle && !load_request) begin
            hunt_words <= '0;
            state      <= HUNT;
          end

        // Examine every bit position once. A candidate is a sync field at
        // any slip, and is kept when its frames check. A word position counts
        // when a cycle ends on it without a candidate, so the cycle that
        // resumes after a failed candidate completes the position.
        HUNT:
          if (hunt_hit) begin
            index       <= 5'd1;
            state_count <= '0;
            state       <= CHECK;
          end else if (hunt_words != 5'(WORDS - 1)) begin
            hunt_words <= 5'(ripple_up(10'(hunt_words)));
          end else if (probe != 3'(LAST_PROBE)) begin
            probe <= probe + 1'b1;
            state <= HUNT_WAIT;
          end else begin
            state <= START;
          end

        // The next cycle shows the same candidate again, so the hunt resumes
        // one bit after it.
        CHECK:
          if (end_of_frame) begin
            if (good_a && state_count != 3'(LOCK_FRAMES - 1)) begin
              state_count <= state_count + 1'b1;
            end else if (good_a) begin
              shift_count <= '0;
              if (probe == 0) begin
                state <= SCAN;
              end else begin
                load_request <= 1'b1;
                state        <= SCAN_WAIT;
              end
            end else begin
              hunt_resume <= 1'b1;
              state       <= HUNT;
            end
          end

        SCAN_WAIT:
          if (delay_idle && !load_request && end_of_frame) state <= SCAN;

        // One frame per setting. The step to the next setting is requested a
        // few words before the frame ends, so that it reaches the pin between
        // this frame and the next after the capture pipeline.
        SCAN: begin
          if (word_ok && index == 5'(MOVE_WORD)) frame_tap <= tap;
          if (end_of_frame) begin
            result_ready <= 1'b1;
            result_clean <= good_a || good_b;
            result_later <= !good_a && good_b;
            if (!good_a && good_b) begin
              shift_count <= shift_count + 1'b1;
              if (slip == 2'd3) bubble <= 1'b1;
            end
          end
          if (result_ready && frame_tap == 7'(TAPS - 1)) state <= CENTRE;
        end

        // Wait for the shared eye choice, then return to the centre of the
        // widest run and to its word boundary.
        CENTRE:
          if (eye_done) begin
            best_start  <= eye_start;
            best_length <= eye_length;
            if (eye_length == 0) begin
              state <= START;
            end else begin
              load_request <= 1'b1;
              centre       <= eye_centre;
              state_count  <= eye_undo;
              hunt_words   <= '0;
              state        <= VERIFY_WAIT;
            end
          end

        // Moving the boundary back over a word edge needs one extra word
        // count. It is made as 24 skipped counts instead, the same modulo 25,
        // so the word counter needs no second adder.
        VERIFY_WAIT: begin
          if (hunt_words != 0) begin
            bubble     <= 1'b1;
            hunt_words <= (hunt_words == 5'(WORDS - 1)) ? '0 : 5'(ripple_up(10'(hunt_words)));
          end else if (state_count != 0) begin
            state_count <= state_count - 1'b1;
            if (slip == 2'd0) hunt_words <= 5'd1;
          end else if (delay_idle && !load_request && end_of_frame) begin
            state_count <= '0;
            state       <= VERIFY;
          end
        end

        VERIFY:
          if (end_of_frame) begin
            if (!good_a) begin
              state <= START;
            end else if (state_count == 3'(TRAIN_GOOD_FRAMES - 1)) begin
              last_tag    <= tag_now;
              state_count <= '0;
              trained     <= 1'b1;
              state       <= DATA;
            end else begin
              state_count <= state_count + 1'b1;
            end
          end

        DATA:
          if (end_of_frame) begin
            frame_valid  <= 1'b1;
            crc_error    <= sync_a && !good_a;
            last_tag     <= tag_now;
            if (sync_a) begin
              state_count <= '0;
            end else if (state_count == 3'(SYNC_LOSS_FRAMES - 1)) begin
              sync_loss <= 1'b1;
              trained   <= 1'b0;
              state     <= START;
            end else begin
              state_count <= state_count + 1'b1;
            end
          end

        default: state <= START;
      endcase

      if (restart && state != START) begin
        trained <= 1'b0;
        state   <= START;
      end
    end

  // SCAN RESULTS
  // The link keeps the results in block RAM. Every scan starts from START and
  // covers the settings from its first one up to the last, so the settings
  // below the first read as not clean and no entry needs clearing. The first
  // setting follows from the probe, which holds from the lock to the end of
  // the eye choice.

  assign scan_write   = state == SCAN && result_ready;
  assign scan_setting = frame_tap;
  assign scan_result  = {result_clean, result_later};
  assign scan_probe   = probe;

  assign eye_request = state == CENTRE;

  // STATUS
  assign status = {best_length, centre, slip, trained};

  // FRAME CHECK
  // Both streams are checked on every frame. While hunting, stream A is held
  // at the start of a frame, so a hit begins its frame at the sync word just
  // seen without the hit itself reaching these enables.

  always_ff @(posedge clk)
    if (state == HUNT) begin
      sync_a <= 1'b1;
      crc_a  <= CRC8_INIT;
    end else if (word_ok) begin
      if (index == 0) begin
        sync_a <= word_a == LANE_SYNC;
        sync_b <= word_b == LANE_SYNC;
        crc_a  <= CRC8_INIT;
      end else if (index <= 5'(LAST_BODY_WORD)) begin
        crc_a  <= crc8_word(crc_a, word_a);
        body   <= {body[83:0], word_a};
        b_last <= word_b[0];
      end else if (index == 5'(LAST_BODY_WORD + 1)) begin
        crc_high_a <= crc_a[7:4] == word_a;
        crc_high_b <= crc_b[7:4] == word_b;
        crc_low_a  <= crc_a[3:0] == slip_pair[4:1];
        crc_low_b  <= crc_b[3:0] == slip_pair[3:0];
      end
    end

`ifndef SYNTHESIS
  // EARLY COMPARE CHECK
  logic [3:0] crc_b_low;

  always_ff @(posedge clk)
    if (state != HUNT && word_ok && index == 5'(LAST_BODY_WORD + 1)) crc_b_low <= crc_b[3:0];

  always @(posedge clk)
    if (!rst && end_of_frame && (state == CHECK || state == SCAN || state == VERIFY || state == DATA)
        && (crc_low_a != (crc_a[3:0] == word_a) || crc_low_b != (crc_b_low == word_b)))
      $error("lane_rx: early CRC compare differs from the last word of the frame");
`endif

  // FRAME OUTPUT
  // A bad frame is written with the tag that the slot already holds from
  // 64 samples earlier and the good bit clear, so a read that overlaps the
  // write sees at most the good bit change. The tag comes from last_tag,
  // which also loads on the last training frame, but the link reads it only
  // after a data frame.

  assign frame_tag = {last_tag[6] ^ !frame_good, last_tag[5:0]};

  always_ff @(posedge clk)
    if (state == DATA && end_of_frame) begin
      frame_good <= good_a;
      frame_mark <= body[80];
      frame_jump <= good_a && body[87:81] != expected_tag;
      frame_pads <= body[79:0];
    end
endmodule
