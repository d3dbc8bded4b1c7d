// Processing slots, skew window behind board time, and settings in force.
module sequencer
  import tpc_pkg::*;
#(
  parameter settings_t RESET_SETTINGS = SETTINGS_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tick,                      // board sample
  input  logic        started,
  input  logic [31:0] board_sample,
  input  logic        frame_start,
  input  frame_info_t board_frame_info,
  input  logic        frame_moved,
  input  logic        epoch,
  input  logic        clock_switch,

  input  logic [7:0]  link_ready,                // synchronized
  input  logic [7:0]  link_lost = '0,            // one cycle, sync lost at loss_slot
  input  logic [7:0][5:0] loss_slot = '0,
  input  settings_t   settings_shadow,

  output slot_t       slot,
  output frame_info_t frame_info,
  output logic        slot_stale,                // in the window of a moved boundary
  output logic        slot_epoch,                // tag record epoch of the slot's sample
  output logic        slot_clock_switch,         // the slot's frame saw a clock switch
  output settings_t   settings
);
  localparam int DEPTH = 32;                     // largest skew window

  typedef struct packed {
    logic [7:0]  ready;                          // links ready for the whole board sample
    logic        clock_switch;
    logic        frame_start;
    logic        moved;                          // the sample's frame started at a moved boundary
    logic        epoch;
    logic [31:0] sample;
    frame_info_t frame_info;
  } record_t;

  record_t    ring [DEPTH];
  record_t    record_in;
  record_t    record_out;
  logic [4:0] write_index;
  logic [4:0] read_index;
  logic [5:0] written;                           // records since start, saturating at DEPTH
  logic [5:0] skew;                              // skew window latched at start
  logic       window_full;
  logic       switch_seen;
  logic       proc_tick;

  logic [5:0]       sample_slots [DEPTH];        // sample bits 5:0, a second read port for the scan
  logic [DEPTH-1:0] tail;                        // entry lies in the tail of a moved boundary
  logic             tail_out;
  logic             scanning;
  logic [4:0]       scan_index;
  logic [5:0]       scan_room;                   // skew - m - 1 for the entry m back
  logic [5:0]       first_slot;                  // N mod 64
  logic             tail_hit;
  logic [4:0]       tail_index;

  logic        slot_tick;
  logic [31:0] slot_sample;
  logic        slot_frame_start;
  logic [11:0] slot_in_frame;
  logic [7:0]  in_service;
  logic [7:0]  service_start;
  settings_t   settings_staged;

  // SAMPLE RECORDS
  // Link readiness travels with the sample, so a link that leaves service
  // does so in processing time, not a skew window earlier.
  logic [7:0] ready_held;

  always_ff @(posedge clk or posedge rst)
    if (rst)       ready_held <= '0;
    else if (tick) ready_held <= link_ready;
    else           ready_held <= ready_held & link_ready;

  assign record_in = '{
    ready:        ready_held & link_ready,
    clock_switch: switch_seen || clock_switch,
    frame_start:  frame_start,
    moved:        frame_moved,
    epoch:        epoch,
    sample:       board_sample,
    frame_info:   board_frame_info
  };

  // The entry for the next processing tick is fixed from the cycle after the
  // previous tick, so the read address and data are registered. The tick
  // that overwrites an entry reads it first, so a window of DEPTH samples
  // works.
  assign proc_tick = tick && started && window_full;

  always_ff @(posedge clk)
    if (tick && started) ring[write_index] <= record_in;

  // The tail flag is registered with record_out. At a window of DEPTH the
  // entry is read and rewritten at the same tick, and the write clears it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_index  <= '0;
      record_out  <= '0;
      tail_out    <= 1'b0;
      window_full <= 1'b0;
    end else begin
      read_index  <= write_index - skew[4:0];
      record_out  <= ring[read_index];
      tail_out    <= tail[read_index];
      window_full <= written >= skew;
    end

  // MOVED BOUNDARY TAIL
  // At a moved boundary N the entries still to be read are scanned, newest
  // first, one a cycle. Entry m back is flagged when its sample lies 3 to
  // skew - m - 1 slots after N, because a record of the new numbering can take
  // its slot before the read. The scan ends within 30 cycles, and the first
  // flagged read comes four ticks after N.
  logic [5:0] scan_slot;

  always_ff @(posedge clk)
    if (tick && started) sample_slots[write_index] <= board_sample[5:0];

  assign scan_slot = sample_slots[scan_index] - first_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scanning   <= 1'b0;
      scan_index <= '0;
      scan_room  <= '0;
      first_slot <= '0;
      tail_hit   <= 1'b0;
      tail_index <= '0;
      tail       <= '0;
    end else begin
      if (tick && started && frame_start && frame_moved && skew > 6'(STALE_SAMPLES)) begin
        scanning   <= 1'b1;
        scan_index <= write_index - 1'b1;
        scan_room  <= skew - 6'd2;
        first_slot <= board_sample[5:0];
      end else if (scanning) begin
        scanning   <= scan_room != 6'(STALE_SAMPLES - 1);
        scan_index <= scan_index - 1'b1;
        scan_room  <= scan_room - 1'b1;
      end

      tail_hit   <= scanning && scan_slot >= 6'(STALE_SAMPLES - 1) && scan_slot <= scan_room;
      tail_index <= scan_index;
      if (tail_hit)        tail[tail_index]  <= 1'b1;
      if (tick && started) tail[write_index] <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_index <= '0;
      written     <= '0;
      skew        <= 6'(RESET_SETTINGS.skew_window);
      switch_seen <= 1'b0;
    end else if (tick && started) begin
      write_index <= write_index + 1'b1;
      switch_seen <= 1'b0;
      if (written != 6'(DEPTH)) written <= written + 1'b1;
      if (written == 0) begin
        if (settings.skew_window == 0)              skew <= 6'd1;
        else if (settings.skew_window > 6'(DEPTH))  skew <= 6'(DEPTH);
        else                                        skew <= settings.skew_window;
      end
    end else if (started && clock_switch) begin
      switch_seen <= 1'b1;
    end

  // SYNC LOSS AND CLOCK SWITCH
  // A link that loses sync leaves service at the sample of its fourth bad
  // frame, but the records written until the loss reaches the core still
  // show it ready. Up to the first record written after the loss, a record
  // from the loss slot on therefore reads as not ready. The slots are
  // compared modulo 64, because every record read in that time lies within
  // 32 samples of the loss.
  //
  // A clock switch is a loss of every link from SWITCH_SAMPLES before the
  // first sample after it, because the receivers can be reset that much
  // earlier with records still in flight. A skew window of SWITCH_SAMPLES or
  // less starts the loss at the oldest record that is surely not yet read.
  //
  // A loss that comes while another is still pending never moves the start
  // to a later slot: the earlier of the two slots stands, and the count runs
  // on from the later loss. The same holds for a link loss and a switch in
  // one cycle.
  localparam int SWITCH_SAMPLES = 7;

  logic [7:0][5:0] loss_from;
  logic [7:0][5:0] loss_new;                     // start of a loss that comes in this cycle
  logic [7:0]      loss_take;                    // loss_new replaces loss_from
  logic [7:0][5:0] loss_distance;                // record slot less the loss slot
  logic [5:0]      loss_ticks [8];               // ticks until the last covered record is read
  logic [7:0]      ready_read;
  logic            switch_loss;
  logic [5:0]      switch_back;
  logic [5:0]      switch_from;

  assign switch_loss = clock_switch && started;
  assign switch_back = skew > 6'(SWITCH_SAMPLES) ? 6'(SWITCH_SAMPLES) : skew - 1'b1;
  assign switch_from = board_sample[5:0] + {5'd0, !tick} - switch_back;

  // Slot a lies before slot b when a - b is negative modulo 64.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic slot_before(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] difference;
    difference = a - b;
    return difference[5];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int link = 0; link < 8; link++) begin
      loss_distance[link] = record_out.sample[5:0] - loss_from[link];
      loss_new[link]      = (link_lost[link] && !(switch_loss && slot_before(switch_from, loss_slot[link])))
                            ? loss_slot[link] : switch_from;
      // The earlier of two new slots lies before loss_from when either does,
      // so the three compares run side by side.
      loss_take[link]     = loss_ticks[link] == 0 ||
                            (link_lost[link] && slot_before(loss_slot[link], loss_from[link])) ||
                            (switch_loss && slot_before(switch_from, loss_from[link]));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loss_from  <= '0;
      ready_read <= '0;
      for (int link = 0; link < 8; link++) loss_ticks[link] <= '0;
    end else
      for (int link = 0; link < 8; link++) begin
        if (switch_loss || link_lost[link]) begin
          if (loss_take[link]) loss_from[link] <= loss_new[link];
          loss_ticks[link] <= (tick && started) ? skew : skew + 1'b1;
        end else if (tick && started && loss_ticks[link] != 0) begin
          loss_ticks[link] <= loss_ticks[link] - 1'b1;
        end

        ready_read[link] <= record_out.ready[link] && !(loss_ticks[link] != 0 && !loss_distance[link][5]);
      end

  // LINK SERVICE
  service_manager service (
    .clk               (clk),
    .rst               (rst),
    .link_ready        (ready_read),
    .clock_switch      (clock_switch && started),
    .proc_tick         (proc_tick),
    .proc_frame_start  (record_out.frame_start),
    .proc_force_empty  (record_out.frame_info.force_empty),
    .proc_switch       (record_out.clock_switch),
    .link_enable       (settings_shadow.link_enable),
    .rejoin_heartbeats (settings_shadow.rejoin_heartbeats),
    .in_service        (in_service),
    .service_start     (service_start)
  );

  // SLOT OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_tick         <= 1'b0;
      slot_sample       <= '0;
      slot_frame_start  <= 1'b0;
      slot_in_frame     <= '0;
      slot_clock_switch <= 1'b0;
      slot_stale        <= 1'b0;
      slot_epoch        <= 1'b0;
      frame_info        <= '0;
    end else begin
      slot_tick <= proc_tick;
      if (proc_tick) begin
        slot_sample       <= record_out.sample;
        slot_frame_start  <= record_out.frame_start;
        slot_in_frame     <= record_out.frame_start ? 12'd0 : slot_in_frame + 1'b1;
        slot_clock_switch <= record_out.clock_switch;
        slot_stale        <= record_out.moved && (record_out.frame_start || slot_in_frame < 12'(STALE_SAMPLES - 1)) ||
                             tail_out;
        slot_epoch        <= record_out.epoch;
        if (record_out.frame_start) frame_info <= record_out.frame_info;
      end
    end

  assign slot = '{
    tick:          slot_tick,
    sample:        slot_sample,
    pos:           '{frame_start: slot_frame_start, sample_in_frame: slot_in_frame},
    in_service:    in_service,
    service_start: service_start
  };

  // SETTINGS IN FORCE
  // The shadow is sampled with the service decision and loaded one cycle
  // later, in the cycle after the boundary tick.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settings_staged <= RESET_SETTINGS;
      settings        <= RESET_SETTINGS;
    end else begin
      if (proc_tick && record_out.frame_start) settings_staged <= settings_shadow;
      if (slot_tick && slot_frame_start)       settings        <= settings_staged;
    end
endmodule
