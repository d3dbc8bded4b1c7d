// Timing receiver, heartbeats, sample sequencing, clock fallback and resets.
module timing_core
  import tpc_pkg::*;
#(
  parameter settings_t RESET_SETTINGS = SETTINGS_DEFAULT,
  parameter int FIRST_MESSAGE_TIMEOUT = 80000,   // core cycles, 1 ms
  parameter int LOSS_CYCLES = 8,                 // oscillator cycles
  parameter int RETURN_STABLE = 40000            // oscillator cycles before the register is loaded
) (
  // CLOCKS AND RESETS
  input  logic [1:0]         main_locked,        // asynchronous, [0] reference chain, [1] oscillator chain
  input  logic [1:0]         tx_locked,
  input  logic               word_clk_ready,     // core domain
  input  logic               core_clk,
  input  logic               osc_clk,
  input  logic               ref_clk,
  input  logic               word_clk_left,
  input  logic               word_clk_right,
  input  logic               tx_clk,
  input  logic [2:0]         rx_clk,
  input  logic [7:0]         link_reset,         // core domain, from registers
  input  logic [6:0]         domain_reset,       // core domain, from registers
  input  logic [31:0]        return_stable,      // core domain, from registers
  output logic               core_rst,
  output logic               osc_rst,
  output logic               word_rst_left,
  output logic               word_rst_right,
  output logic [7:0]         link_rst,
  output logic               tx_rst,
  output logic [2:0]         rx_rst,
  output logic               core_request,       // asynchronous, ahead of the domain resets
  output logic               tx_request,
  output logic               word_request_left,
  output logic               word_request_right,
  input  logic [2:0]         rx_stopped = '0,    // tx_clk, RX clock watchdogs
  output logic [6:0]         domain_block,       // core_clk flops, ahead of a DOMAIN_RESET
  output logic [2:0]         watchdog_block,     // tx_clk flops, ahead of a watchdog RX reset

  // TIMING LINK AND CLOCK SELECT
  input  logic               timing_data,
  output logic               use_local,          // osc_clk domain, to both DCSC

  // LINKS AND SETTINGS
  input  logic [7:0]         link_ready,         // word clock domains
  input  logic [7:0]         link_out_of_sync,   // word clock domains
  input  logic [7:0][5:0]    link_loss_slot,     // word clock domains, held while out of sync
  input  logic [7:0]         link_injected,      // core domain, counts as ready
  input  settings_t          settings_shadow,
  output settings_t          settings,
  input  table_write_t [7:0] table_write_in,
  output table_write_t [7:0] table_write,

  // PROCESSING SLOTS
  output slot_t              slot,
  output frame_info_t        frame_info,
  output logic               slot_clock_switch,
  output logic               slot_stale,
  output logic               slot_epoch,
  output logic               epoch,              // level, to the word clocks

  // ASIC COMMANDS
  input  logic               command_valid,
  input  logic [2:0]         command_opcode,
  input  logic [3:0]         command_address,
  input  logic [6:0]         command_argument,
  output logic               command_accept,
  output logic [1:0]         asic_cmd,
  output logic               asic_clk_toggle,

  // STATUS PULSES, CORE DOMAIN
  output logic               timing_crc_error,
  output logic               timing_type_error,
  output logic               realignment,
  output logic               gap_event,
  output logic               restart_event,
  output logic               clock_switch,

  // STATUS, CORE DOMAIN
  output logic               started,
  output logic               message_valid,
  output logic [31:0]        message_count
);
  logic        local_clock;
  logic        local_last;
  logic [2:0]  settle;
  logic [7:0]  ready;


  logic        tick;
  logic        asic_edge;
  logic        command_slot;
  logic [31:0] board_sample;
  logic [11:0] sample_in_frame;
  logic        frame_start;
  frame_info_t board_frame_info;
  logic        frame_moved;
  logic        sync_request;

  // RESETS
  reset_control resets (
    .core_clk       (core_clk),
    .osc_clk        (osc_clk),
    .word_clk_left  (word_clk_left),
    .word_clk_right (word_clk_right),
    .tx_clk         (tx_clk),
    .rx_clk         (rx_clk),
    .main_locked    (main_locked),
    .tx_locked      (tx_locked),
    .use_local      (use_local),
    .word_clk_ready (word_clk_ready),
    .domain_reset   (domain_reset),
    .link_reset     (link_reset),
    .retrain        (clock_switch),
    .core_rst       (core_rst),
    .osc_rst        (osc_rst),
    .word_rst_left  (word_rst_left),
    .word_rst_right (word_rst_right),
    .link_rst       (link_rst),
    .tx_rst         (tx_rst),
    .rx_rst         (rx_rst),
    .core_request   (core_request),
    .tx_request     (tx_request),
    .word_request_left (word_request_left),
    .word_request_right(word_request_right),
    .rx_stopped     (rx_stopped),
    .domain_block   (domain_block),
    .watchdog_block (watchdog_block)
  );

  // CLOCK MONITOR
  clock_monitor #(
    .LOSS_CYCLES   (LOSS_CYCLES),
    .RESET_RETURN_STABLE (RETURN_STABLE)
  ) monitor (
    .ref_clk       (ref_clk),
    .osc_clk       (osc_clk),
    .osc_rst       (osc_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .return_stable (return_stable),
    .use_local     (use_local)
  );

  // CORE DOMAIN INPUTS
  // The select synchronizer reads low for two cycles after reset, so the edge
  // detector waits for it to settle. A board that leaves reset on the
  // oscillator sees no switch.
  sync_bit local_sync (.clk(core_clk), .rst(core_rst), .d(use_local), .q(local_clock));

  for (genvar link = 0; link < 8; link++) begin : g_ready
    sync_bit ready_sync (.clk(core_clk), .rst(core_rst), .d(link_ready[link]), .q(ready[link]));
  end

  // An injected link counts as ready. Its bit is ORed in after the
  // synchronizers, through two flops so that it keeps their latency.
  logic [1:0][7:0] injected;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) injected <= '0;
    else          injected <= {injected[0], link_injected};

  // The loss slot is taken on the edge after the synchronized out_of_sync
  // shows its rise, two core cycles or more after the slot last changed. An
  // injected link ignores the loss, as it ignores its readiness.
  logic [7:0]      out_of_sync, out_of_sync_last, link_lost;
  logic [7:0][5:0] loss_slot;

  for (genvar link = 0; link < 8; link++) begin : g_loss
    sync_bit loss_sync (.clk(core_clk), .rst(core_rst), .d(link_out_of_sync[link]), .q(out_of_sync[link]));
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      out_of_sync_last <= '0;
      link_lost        <= '0;
      loss_slot        <= '0;
    end else begin
      out_of_sync_last <= out_of_sync;
      link_lost        <= out_of_sync & ~out_of_sync_last & ~injected[1];
      for (int link = 0; link < 8; link++)
        if (out_of_sync[link] && !out_of_sync_last[link]) loss_slot[link] <= link_loss_slot[link];
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      settle       <= '0;
      local_last   <= 1'b0;
      clock_switch <= 1'b0;
    end else begin
      settle       <= {settle[1:0], 1'b1};
      local_last   <= local_clock;
      clock_switch <= settle[2] && local_clock != local_last;
    end

  // TIMING RECEIVER
  timing_receiver receiver (
    .clk           (core_clk),
    .rst           (core_rst),
    .timing_data   (timing_data),
    .message_valid (message_valid),
    .message_count (message_count),
    .crc_error     (timing_crc_error),
    .type_error    (timing_type_error)
  );

  // HEARTBEAT GENERATOR
  heartbeat_generator #(
    .FIRST_MESSAGE_TIMEOUT (FIRST_MESSAGE_TIMEOUT)
  ) heartbeat (
    .clk              (core_clk),
    .rst              (core_rst),
    .message_valid    (message_valid),
    .message_count    (message_count),
    .local_clock      (local_last),
    .clock_switch     (clock_switch),
    .hb_period        (settings.hb_period),
    .gap_limit        (settings.gap_limit),
    .train_heartbeats (settings.train_heartbeats),
    .tick             (tick),
    .asic_edge        (asic_edge),
    .command_slot     (command_slot),
    .asic_clk_toggle  (asic_clk_toggle),
    .started          (started),
    .board_sample     (board_sample),
    .sample_in_frame  (sample_in_frame),
    .frame_start      (frame_start),
    .frame_info       (board_frame_info),
    .frame_moved      (frame_moved),
    .epoch            (epoch),
    .sync_request     (sync_request),
    .realignment      (realignment),
    .gap_event        (gap_event),
    .restart_event    (restart_event)
  );

  // SEQUENCER AND LINK SERVICE
  sequencer #(
    .RESET_SETTINGS (RESET_SETTINGS)
  ) sequence_unit (
    .clk               (core_clk),
    .rst               (core_rst),
    .tick              (tick),
    .started           (started),
    .board_sample      (board_sample),
    .frame_start       (frame_start),
    .board_frame_info  (board_frame_info),
    .frame_moved       (frame_moved),
    .epoch             (epoch),
    .clock_switch      (clock_switch),
    .link_ready        (ready | injected[1]),
    .link_lost         (link_lost),
    .loss_slot         (loss_slot),
    .settings_shadow   (settings_shadow),
    .slot              (slot),
    .frame_info        (frame_info),
    .slot_stale        (slot_stale),
    .slot_epoch        (slot_epoch),
    .slot_clock_switch (slot_clock_switch),
    .settings          (settings)
  );

  // ASIC COMMANDS
  asic_command commands (
    .clk              (core_clk),
    .rst              (core_rst),
    .asic_edge        (asic_edge),
    .command_slot     (command_slot),
    .started          (started),
    .board_sample     (board_sample),
    .sample_in_frame  (sample_in_frame),
    .hb_period        (settings.hb_period),
    .sync_request     (sync_request),
    .command_valid    (command_valid),
    .command_opcode   (command_opcode),
    .command_address  (command_address),
    .command_argument (command_argument),
    .command_accept   (command_accept),
    .asic_cmd         (asic_cmd)
  );

  // TABLE WRITES
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) table_write <= '0;
    else          table_write <= table_write_in;
endmodule
