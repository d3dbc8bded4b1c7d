// Link service decisions in processing time.
module service_manager (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] link_ready,                 // ready through the whole processed sample
  input  logic       clock_switch,               // real time, one cycle

  input  logic       proc_tick,
  input  logic       proc_frame_start,
  input  logic       proc_force_empty,
  input  logic       proc_switch,                // the slot's sample saw a clock switch

  input  logic [7:0] link_enable,                // values taking force at this boundary
  input  logic [7:0] rejoin_heartbeats,

  output logic [7:0] in_service,
  output logic [7:0] service_start
);
  typedef enum logic [1:0] {
    SERVING,
    WAIT_SWITCH_FRAME,                           // switch seen, its sample not yet processed
    WAIT_TRAINING_END
  } training_t;

  training_t  training;
  training_t  training_next;
  logic       switched;
  logic       switch_now;
  logic       training_end;
  logic [7:0] ready_now;
  logic [7:0] kept;
  logic [7:0] enter;
  logic [7:0] since_loss [8];                    // boundaries, saturating
  logic [7:0] since_loss_next [8];

  // A clock switch takes the links out through their readiness, from a few
  // samples before the switch, and by the switch flag at the latest. The
  // samples read before those still count.
  assign switch_now = switched || clock_switch;
  assign ready_now  = link_ready;
  assign kept       = in_service & ready_now & {8{!proc_switch}} &
                      (proc_frame_start ? link_enable : 8'hFF);

  // TRAINING STATE
  // Boundaries already in the skew window when the clocks switched still carry
  // a normal frame description, so the training time may only end after the
  // sample of the switch itself has been processed.
  assign training_end = proc_frame_start && training == WAIT_TRAINING_END &&
                        !proc_force_empty && !switch_now;

  always_comb begin
    training_next = training;
    if (switch_now)                                       training_next = WAIT_SWITCH_FRAME;
    else if (proc_switch && training == WAIT_SWITCH_FRAME) training_next = WAIT_TRAINING_END;
    else if (training_end)                                training_next = SERVING;
  end

  // REJOIN COUNTS AND ENTRY
  always_comb
    for (int link = 0; link < 8; link++) begin
      since_loss_next[link] = since_loss[link];
      if (proc_frame_start && since_loss[link] != 8'hFF)
        since_loss_next[link] = since_loss[link] + 1'b1;
      if (training_end)
        since_loss_next[link] = 8'hFF;
      if (in_service[link] && !ready_now[link] && training == SERVING && !switch_now)
        since_loss_next[link] = '0;

      enter[link] = proc_frame_start && !kept[link] && ready_now[link] && link_enable[link] &&
                    training_next == SERVING && since_loss_next[link] >= rejoin_heartbeats;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      training      <= WAIT_TRAINING_END;
      switched      <= 1'b0;
      in_service    <= '0;
      service_start <= '0;
      for (int link = 0; link < 8; link++) since_loss[link] <= 8'hFF;
    end else if (proc_tick) begin
      training      <= training_next;
      switched      <= 1'b0;
      in_service    <= kept | enter;
      service_start <= enter;
      since_loss    <= since_loss_next;
    end else begin
      switched <= switched || clock_switch;
    end
endmodule
