// Heartbeat frame builder with its derandomizer and the packet dispatcher to the three ports.
module frame_builder
  import tpc_pkg::*;
  import fb_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  settings_t           settings,
  input  slot_t               slot,
  input  frame_info_t         frame_info,
  input  logic                clock_switch = 1'b0,  // with a tick, the clocks switched in this frame
  input  logic [7:0][2:0]     zs_avail,
  input  zs_word_t [7:0][1:0][1:0] zs_lane,
  output logic [7:0][1:0]     zs_take,
  input  logic [7:0][15:0]    zs_done_passes,
  input  logic [7:0]          zs_loss_valid,
  input  logic [7:0][6:0]     zs_loss_frame,
  output logic [7:0]          zs_loss_take,
  output logic                owed_refused,    // core_clk pulses

  input  logic                core_block = 1'b0,  // asynchronous, ahead of a core reset
  input  logic                tx_clk,
  input  logic                tx_rst,
  input  logic                tx_block = 1'b0,    // asynchronous, ahead of a tx_clk reset
  output logic [2:0]          pkt_valid,
  output logic [2:0][31:0]    pkt_data,
  output logic [2:0]          pkt_last,
  input  logic [2:0]          pkt_ready,
  input  logic [2:0]          pkt_sent,
  input  logic [2:0]          port_up,
  input  logic [2:0]          port_enable,

  output logic                frame_sent,      // tx_clk pulses
  output logic                frame_overflow,
  output logic                packet_resent
);
  // RESETS
  // Each crossing FIFO is reset from both sides, so that a reset of one domain empties it for both.
  // The far side's reset arrives as a level on the near clock, because the dispatcher, the
  // flush of fb_write and the FIFO flags all go on running while it lasts.
  logic core_restart_tx, tx_restart_core;
  logic core_fifo_rst, tx_fifo_rst;

  reset_cross core_to_tx (.clk(tx_clk), .rst_far(core_rst), .rst_out(core_restart_tx));
  reset_cross tx_to_core (.clk(core_clk), .rst_far(tx_rst), .rst_out(tx_restart_core));

  assign core_fifo_rst = core_rst || tx_restart_core;
  assign tx_fifo_rst   = tx_rst || core_restart_tx;

  // CORE SIDE
  logic [1:0]               ram_wr_en;
  logic [1:0][ROW_BITS-1:0] ram_wr_row;
  logic [1:0][31:0]         ram_wr_data;
  logic                     desc_push, desc_full;
  desc_t                    desc_in;
  logic                     free_valid, free_pop, free_empty;
  logic [ROW_BITS-1:0]      free_rows_core;
  logic                     tx_busy, tx_busy_core;
  logic                     store_crowded, store_crowded_core;
  logic                     retired_core;

  fb_write write_side (
    .clk           (core_clk),
    .rst           (core_rst),
    .settings      (settings),
    .slot          (slot),
    .frame_info    (frame_info),
    .clock_switch  (clock_switch),
    .zs_avail      (zs_avail),
    .zs_lane       (zs_lane),
    .zs_take       (zs_take),
    .zs_done_passes(zs_done_passes),
    .zs_loss_valid (zs_loss_valid),
    .zs_loss_frame (zs_loss_frame),
    .zs_loss_take  (zs_loss_take),
    .ram_en        (ram_wr_en),
    .ram_row       (ram_wr_row),
    .ram_data      (ram_wr_data),
    .desc_push     (desc_push),
    .desc_data     (desc_in),
    .desc_full     (desc_full),
    .free_valid    (free_valid),
    .free_rows     (free_rows_core),
    .free_pop      (free_pop),
    .store_crowded (store_crowded_core),
    .flush         (tx_restart_core),
    .tx_busy       (tx_busy_core),
    .retired       (retired_core),
    .owed_refused  (owed_refused)
  );

  assign free_valid = !free_empty;

  sync_bit #(.RESET_VALUE(1'b1)) busy_sync (.clk(core_clk), .rst(core_rst), .d(tx_busy), .q(tx_busy_core));
  // The dispatcher retires at most one frame every second TX cycle, so the two events never meet.
  event_sync retire_event (.src_clk(tx_clk), .src_event(frame_sent || frame_overflow),
                           .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(retired_core));

  sync_bit crowded_sync (.clk(core_clk), .rst(core_rst), .d(store_crowded), .q(store_crowded_core));

  // CROSSINGS
  desc_t               desc_out;
  logic                desc_empty, desc_pop;
  logic                free_push, free_full;
  logic [ROW_BITS-1:0] free_rows_tx;

  async_fifo #(.WIDTH($bits(desc_t)), .DEPTH(16), .SPLIT(1'b1)) desc_fifo (
    .wr_clk(core_clk), .wr_rst(core_fifo_rst), .wr_en(desc_push), .wr_data(desc_in), .wr_full(desc_full),
    .wr_block(tx_block), .rd_block(core_block),
    .rd_clk(tx_clk), .rd_rst(tx_fifo_rst), .rd_en(desc_pop), .rd_data(desc_out), .rd_empty(desc_empty)
  );

  async_fifo #(.WIDTH(ROW_BITS), .DEPTH(16)) free_fifo (
    .wr_clk(tx_clk), .wr_rst(tx_fifo_rst), .wr_en(free_push), .wr_data(free_rows_tx), .wr_full(free_full),
    .wr_block(core_block), .rd_block(tx_block),
    .rd_clk(core_clk), .rd_rst(core_fifo_rst), .rd_en(free_pop), .rd_data(free_rows_core), .rd_empty(free_empty)
  );

  // DERANDOMIZER
  logic                ram_rd_en, ram_rd_half;
  logic [ROW_BITS-1:0] ram_rd_row;
  logic [31:0]         ram_rd_data;

  derandomizer #(.ROWS(ROWS)) buffer (
    .wr_clk (core_clk),
    .wr_en  (ram_wr_en),
    .wr_row (ram_wr_row),
    .wr_data(ram_wr_data),
    .rd_clk (tx_clk),
    .rd_en  (ram_rd_en),
    .rd_row (ram_rd_row),
    .rd_half(ram_rd_half),
    .rd_data(ram_rd_data)
  );

  // TX SIDE
  packet_dispatch dispatch (
    .clk           (tx_clk),
    .rst           (tx_rst),
    .core_restart  (core_restart_tx),
    .fifo_valid    (!desc_empty),
    .fifo_data     (desc_out),
    .fifo_pop      (desc_pop),
    .free_push     (free_push),
    .free_rows     (free_rows_tx),
    .free_full     (free_full),
    .ram_en        (ram_rd_en),
    .ram_row       (ram_rd_row),
    .ram_half      (ram_rd_half),
    .ram_data      (ram_rd_data),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .pkt_ready     (pkt_ready),
    .pkt_sent      (pkt_sent),
    .port_up       (port_up),
    .port_enable   (port_enable),
    .busy          (tx_busy),
    .frame_sent    (frame_sent),
    .frame_overflow(frame_overflow),
    .packet_resent (packet_resent),
    .store_crowded (store_crowded)
  );
endmodule
