// Front-end link receiver of one ASIC, four lanes and the skew buffer writer.
module link_rx #(
  parameter int ASIC = 0
) (
  input  logic            eclk,
  input  logic            word_clk,
  input  logic            word_rst,
  input  logic [3:0]      lane,
  input  logic            epoch,               // core domain level
  output logic            ready,
  output logic [3:0]      crc_error,
  output logic            sync_lost,
  output logic            out_of_sync,         // lost sync while ready, until trained again
  output logic [5:0]      loss_slot,           // slot of the frame that lost it, held
  output logic [3:0][17:0] lane_status,        // word clock, per lane

  // SKEW BUFFER WRITE PORT
  output logic            buf_data_we,
  output logic [8:0]      buf_data_addr,       // slot, lane, half
  output logic [39:0]     buf_data,
  output logic [3:0]      buf_tag_we,
  output logic [3:0][5:0] buf_tag_addr,
  output logic [3:0][9:0] buf_tag_record       // good, mark, epoch, tag
);
  // LANES

  logic [3:0]       trained, sync_loss, lane_crc_error, frame_valid, frame_good, frame_mark, frame_jump;
  logic [3:0][6:0]  frame_tag;
  logic [3:0][79:0] frame_pads;
  logic             restart;
  logic [3:0]       eye_request, eye_done;
  logic [3:0]       scan_write;
  logic [3:0][6:0]  scan_setting;
  logic [3:0][2:0]  scan_probe;
  logic [3:0][1:0]  scan_result;
  logic [6:0]       eye_start, eye_centre;
  logic [7:0]       eye_length;
  logic [2:0]       eye_undo;

  assign restart = |sync_loss;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    lane_rx u_lane (
      .clk(word_clk), .rst(word_rst), .eclk(eclk), .pad(lane[k]), .restart(restart),
      .trained(trained[k]), .sync_loss(sync_loss[k]), .crc_error(lane_crc_error[k]),
      .frame_valid(frame_valid[k]), .frame_good(frame_good[k]), .frame_tag(frame_tag[k]),
      .frame_mark(frame_mark[k]), .frame_jump(frame_jump[k]), .frame_pads(frame_pads[k]),
      .status(lane_status[k]),
      .eye_request(eye_request[k]), .scan_write(scan_write[k]), .scan_setting(scan_setting[k]),
      .scan_result(scan_result[k]), .scan_probe(scan_probe[k]),
      .eye_done(eye_done[k]), .eye_start(eye_start), .eye_length(eye_length),
      .eye_centre(eye_centre), .eye_undo(eye_undo)
    );
  end

  // SCAN RESULTS
  // The four lanes share one block RAM at lane and setting. A lane has at
  // most one result per frame, so a result waits at most three cycles for
  // the write port. The lane holds it for at least 20 cycles after
  // scan_write, so the port reads it from the lane in the cycle of the write.

  logic [3:0]      result_pending, result_pick;
  logic            results_we;
  logic [1:0]      results_lane, pick_lane;
  logic [8:0]      results_wr_addr;
  logic [1:0]      results_wr_data, results_rd_data, results_q;
  logic [8:0]      results_rd_addr;
  logic            results_rd_en;

  assign result_pick = result_pending & -result_pending;

  always_comb begin
    pick_lane = '0;
    for (int k = 0; k < 4; k++)
      if (result_pick[k]) pick_lane = 2'(k);
  end

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      result_pending <= '0;
      results_we     <= 1'b0;
    end else begin
      result_pending <= (result_pending & ~result_pick) | scan_write;
      results_we     <= |result_pending;
    end

  always_ff @(posedge word_clk) results_lane <= pick_lane;

  assign results_wr_addr = {results_lane, scan_setting[results_lane]};
  assign results_wr_data = scan_result[results_lane];

  sdp_ram #(.WIDTH(2), .DEPTH(512)) scan_results (
    .wr_clk(word_clk), .wr_en(results_we), .wr_addr(results_wr_addr), .wr_data(results_wr_data),
    .rd_clk(word_clk), .rd_en(results_rd_en), .rd_addr(results_rd_addr), .rd_data(results_rd_data));

  // EYE CHOICE
  // One lane at a time, 128 cycles each, oldest setting first. Runs only
  // ever grow by one, so a run becomes the widest exactly when its length
  // before the step equals the best length, and a tie keeps the lower run.
  // The RAM output is registered, because the block can be placed far from
  // this logic, so the RAM is read two cycles ahead and a lane's first cycle
  // only primes the read. The compare against the lane's first scanned
  // setting is registered a cycle early, because its carry chain fed the
  // enable of the best run. A setting s is at or above 16p - 15 exactly
  // when s[6:4] + (s[3:0] != 0) >= p, which needs only the probe p.

  logic       eye_busy, eye_primed;
  logic [3:0] eye_lane, eye_waiting, eye_next_lane;
  logic [6:0] eye_setting, setting_ahead, setting_next;
  logic [2:0] eye_probe;
  logic       entry_clean, entry_later, continues, becomes_best;
  logic       entry_scanned;                 // eye_setting >= 16 eye_probe - 15
  logic [6:0] run_start, run_centre, best_start, best_centre;
  logic [7:0] run_length, best_length;
  logic [2:0] shift_total, best_shift;
  logic [7:0] next_run_length;
  logic [6:0] next_run_start, next_run_centre;
  logic [2:0] next_shift_total;

  assign eye_waiting   = eye_request & ~eye_done;
  assign eye_next_lane = eye_busy ? eye_lane : eye_waiting & -eye_waiting;
  assign results_rd_en = |eye_next_lane;

  always_comb begin
    results_rd_addr = {2'd0, !eye_busy ? 7'd0 : (eye_primed ? {6'(tpc_pkg::ripple_up(10'(eye_setting[6:1]))), eye_setting[0]} : 7'd1)};
    for (int k = 0; k < 4; k++)
      if (eye_next_lane[k]) results_rd_addr[8:7] = 2'(k);
  end

  assign setting_next = 7'(tpc_pkg::ripple_up(10'(eye_setting)));

  always_comb begin
    eye_probe = '0;
    for (int k = 0; k < 4; k++)
      if (eye_lane[k]) eye_probe = scan_probe[k];
  end

  assign setting_ahead = eye_primed ? setting_next : eye_setting;

  always_ff @(posedge word_clk) begin
    results_q     <= results_rd_data;
    entry_scanned <= 4'(setting_ahead[6:4]) + 4'(setting_ahead[3:0] != 0) >= 4'(eye_probe);
  end

  assign {entry_clean, entry_later} = entry_scanned ? results_q : 2'b00;

  // The centre of a run, its lower middle for an even length, moves up
  // every second step.
  assign continues        = entry_clean && run_length != 0 && !entry_later;
  assign next_run_start   = continues ? run_start : eye_setting;
  assign next_run_length  = continues ? run_length + 1'b1 : 8'(entry_clean);
  assign next_run_centre  = continues ? run_centre + 7'(!run_length[0]) : eye_setting;
  assign becomes_best     = entry_clean && (continues ? run_length == best_length : best_length == 0);
  assign next_shift_total = shift_total + 3'(entry_later);

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      eye_busy <= 1'b0;
      eye_lane <= '0;
      eye_done <= '0;
    end else begin
      eye_done <= '0;
      if (eye_busy && (eye_lane & eye_request) == 0) begin
        eye_busy <= 1'b0;
      end else if (eye_busy && eye_primed && eye_setting == 7'd127) begin
        eye_busy <= 1'b0;
        eye_done <= eye_lane;
      end else if (!eye_busy && |eye_waiting) begin
        eye_busy <= 1'b1;
        eye_lane <= eye_waiting & -eye_waiting;
      end
    end

  always_ff @(posedge word_clk)
    if (!eye_busy) begin
      eye_primed  <= 1'b0;
      eye_setting <= '0;
      run_length  <= '0;
      best_length <= '0;
      shift_total <= '0;
      best_shift  <= '0;
    end else if (!eye_primed) begin
      eye_primed  <= 1'b1;
    end else begin
      eye_setting <= setting_next;
      run_start   <= next_run_start;
      run_length  <= next_run_length;
      run_centre  <= next_run_centre;
      shift_total <= next_shift_total;
      if (becomes_best) begin
        best_start  <= next_run_start;
        best_length <= next_run_length;
        best_centre <= next_run_centre;
        best_shift  <= next_shift_total;
      end
    end

  assign eye_start  = best_start;
  assign eye_length = best_length;
  assign eye_centre = best_centre;
  assign eye_undo   = shift_total - best_shift;

  // Lanes can lose sync in consecutive cycles of one event, and the counter
  // crossing needs its pulses at least two core cycles apart, so a loss is
  // reported once and the next three cycles are ignored.
  logic [1:0] loss_holdoff;

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      ready        <= 1'b0;
      sync_lost    <= 1'b0;
      crc_error    <= '0;
      loss_holdoff <= '0;
    end else begin
      ready     <= &trained && !restart;
      sync_lost <= restart && loss_holdoff == 2'd0;
      crc_error <= lane_crc_error;
      if (restart)                   loss_holdoff <= 2'd3;
      else if (loss_holdoff != 2'd0) loss_holdoff <= loss_holdoff - 1'b1;
    end

  // LOSS SLOT
  // The core ties a sync loss to the sample of the lane's fourth bad frame,
  // whose slot it takes when out_of_sync rises. The slot changes only with
  // that rise and is held until the link has trained again, so it has no
  // reset. The losing lane's frame_tag holds the expected tag of that frame.
  logic       loss_start;
  logic [5:0] losing_slot;

  assign loss_start = restart && ready && !out_of_sync;

  always_comb begin
    losing_slot = frame_tag[0][5:0];
    for (int k = 3; k >= 0; k--)
      if (sync_loss[k]) losing_slot = frame_tag[k][5:0];
  end

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst)        out_of_sync <= 1'b0;
    else if (loss_start) out_of_sync <= 1'b1;
    else if (ready)      out_of_sync <= 1'b0;

  always_ff @(posedge word_clk)
    if (loss_start) loss_slot <= losing_slot;

  // WRITER
  // Lanes take turns, the lowest waiting lane first. A lane holds the port
  // for three cycles: both halves of its pads, then its tag record, so the
  // record always follows the data. Four lanes need at most 12 of the 25
  // cycles of a frame, and a lane waits at most nine.

  logic [3:0] pending, first_pending;
  logic       busy, record_step;
  logic [1:0] current;
  logic [1:0] step;
  logic [7:0] source;                        // one-hot lane and half, 2k for the first half
  logic [7:0] source_out;                    // source of the half at the write port
  logic [5:0] flush_slot;

  assign first_pending = pending & -pending;
  assign record_step   = busy && step == 2'd2;

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      pending    <= '0;
      busy       <= 1'b0;
      current    <= '0;
      step       <= '0;
      source     <= '0;
      source_out <= '0;
      flush_slot <= '0;
    end else begin
      source_out <= source;
      flush_slot <= flush_slot + 1'b1;
      pending    <= (pending & ~(record_step ? 4'(1) << current : 4'd0)) | frame_valid;
      source     <= '0;
      if (busy) begin
        step <= step + 1'b1;
        if (step == 2'd0) source <= 8'(2'b10) << (2 * current);
        if (step == 2'd2) busy <= 1'b0;
      end else if (|pending) begin
        busy <= 1'b1;
        step <= '0;
        for (int k = 0; k < 4; k++)
          if (first_pending[k]) begin
            current       <= 2'(k);
            source[2 * k] <= 1'b1;
          end
      end
    end

  // Untrained lanes sweep their tag records with the good bit clear, so no
  // record from before a retrain can match a later sample. The sweep waits 32
  // samples (800 word cycles) after a loss of sync, so that the records of the
  // samples before the loss are still read within the largest skew window.
  // One count serves the four lanes. A trained lane drops out only through
  // restart, which clears trained on every lane within a cycle, so the time
  // since the last restart is how long an untrained lane has been untrained.
  // The lane that loses sync clears trained on the edge that raises restart,
  // while the count still holds its old value, so no lane sweeps while
  // restart is high.
  logic [9:0] untrained_cycles;
  logic       sweep;

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst)     untrained_cycles <= '0;
    else if (restart) untrained_cycles <= '0;
    else if (!sweep)  untrained_cycles <= untrained_cycles + 1'b1;

  assign sweep = tpc_pkg::at_least(16'(untrained_cycles), 16'd800);

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      buf_data_we <= 1'b0;
      buf_tag_we  <= '0;
    end else begin
      buf_data_we <= |source && frame_good[current];
      for (int k = 0; k < 4; k++)
        buf_tag_we[k] <= (record_step && current == 2'(k)) || (!trained[k] && sweep && !restart);
    end

  // The one-hot source turns the pad select into an AND-OR of eight
  // halves, which maps to fewer LUTs than a binary mux. The select is
  // delayed by a cycle and the halves go to the RAM unregistered. A lane's
  // pads and tag hold for 25 cycles and its turn ends within 16, so they
  // cannot change under the write. Address and data are valid only while
  // buf_data_we is asserted.
  logic [3:0][39:0] lane_half;
  logic [39:0]      half;
  logic [5:0]       slot;

  for (genvar k = 0; k < 4; k++) begin : g_half
    assign lane_half[k] = ({40{source_out[2 * k]}} & frame_pads[k][79:40]) |
                          ({40{source_out[2 * k + 1]}} & frame_pads[k][39:0]);
  end

  assign half = lane_half[0] | lane_half[1] | lane_half[2] | lane_half[3];
  assign slot = 6'(frame_tag[current]);

  // Pad 8k is the first on the lane and goes to bits 9:0 of its group. The
  // second half is written while step is 2.
  assign buf_data_addr = {slot, current, step[1]};
  assign buf_data      = {half[9:0], half[19:10], half[29:20], half[39:30]};

  // RECORD EPOCH
  // The core flips its epoch at a move, but the ASICs keep their old numbering
  // for three or four samples more, and those records arrive after the flip.
  // A lane therefore counts the flips that it still owes and takes one of
  // them at each good frame that breaks its tag sequence, which is the first
  // one of a new numbering. The count is needed because the second of two
  // moves about six samples apart can flip the level before the first new
  // numbering arrives. An untrained lane follows the core at once.
  logic            epoch_word, epoch_last;
  logic [3:0]      lane_epoch, epoch_take;
  logic [3:0][1:0] epoch_owed;               // flips not yet taken

  sync_bit epoch_sync (.clk(word_clk), .rst(word_rst), .d(epoch), .q(epoch_word));

  for (genvar k = 0; k < 4; k++) begin : g_epoch
    assign epoch_take[k] = trained[k] && frame_valid[k] && frame_jump[k] && epoch_owed[k] != 0;
  end

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      epoch_last <= 1'b0;
      lane_epoch <= '0;
      epoch_owed <= '0;
    end else begin
      epoch_last <= epoch_word;
      for (int k = 0; k < 4; k++)
        if (!trained[k]) begin
          lane_epoch[k] <= epoch_word;
          epoch_owed[k] <= '0;
        end else begin
          if (epoch_take[k]) lane_epoch[k] <= !lane_epoch[k];
          epoch_owed[k] <= epoch_owed[k] + 2'(epoch_word != epoch_last) - 2'(epoch_take[k]);
        end
    end

  for (genvar k = 0; k < 4; k++) begin : g_record
    always_ff @(posedge word_clk)
      if (record_step && current == 2'(k)) begin
        buf_tag_addr[k]   <= frame_tag[k][5:0];
        buf_tag_record[k] <= {frame_good[k], frame_mark[k], lane_epoch[k], frame_tag[k]};
      end else begin
        buf_tag_addr[k]   <= flush_slot;
        buf_tag_record[k] <= '0;
      end
  end
endmodule
