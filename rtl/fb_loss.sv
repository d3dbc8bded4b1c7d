// Loss bits of the frames that the builder has not yet taken up, set by the suppressors' loss strobes.
module fb_loss (
  input  logic           clk,
  input  logic           rst,
  input  logic [7:0]     loss_valid,
  input  logic [7:0][6:0] loss_frame,
  output logic [7:0]     loss_take,       // registered
  input  logic           take_up,         // the builder takes up its next frame
  output logic           frame_lost       // that frame lost clusters
);
  logic [6:0] next_frame;                 // number of the next frame to take up
  logic [2:0] turn;
  logic       pick_valid;
  logic [6:0] pick_frame;
  logic       clear_due;
  logic [6:0] clear_frame;
  logic [7:0] sweep;                      // bit 7 set once every bit is cleared after reset
  logic       sweeping, pick_free;

  // LOSS BITS
  // One bit per frame number in distributed RAM with a single write port. The bits are cleared
  // one per cycle after reset, which ends long before the first frame can be taken up, seven
  // ticks after the first frame start. A frame's bit is cleared in the cycle after it is taken
  // up, and a strobe waits in pick meanwhile.
  (* ram_style = "distributed" *) logic loss_bits [128];
  logic       write_en, write_bit;
  logic [6:0] write_frame;

  assign sweeping = !sweep[7];

  always_comb begin
    write_en    = 1'b1;
    write_bit   = 1'b0;
    write_frame = sweep[6:0];
    if (!sweeping) begin
      if (clear_due) begin
        write_frame = clear_frame;
      end else begin
        write_en    = pick_valid;
        write_bit   = 1'b1;
        write_frame = pick_frame;
      end
    end
  end

  always_ff @(posedge clk)
    if (write_en) loss_bits[write_frame] <= write_bit;

  assign frame_lost = loss_bits[next_frame];

  // STROBES IN TURN
  // One suppressor is looked at per cycle. The strobes and the take are registered, because the
  // suppressors lie all over the device, and a suppressor's next turn comes eight picks later,
  // after its dropped strobe has come through the input register.
  logic [7:0]      strobe;
  logic [7:0][6:0] strobe_frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) strobe <= '0;
    else     strobe <= loss_valid & ~loss_take;

  always_ff @(posedge clk)
    strobe_frame <= loss_frame;

  assign pick_free = !pick_valid || (!sweeping && !clear_due);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_frame  <= '0;
      turn        <= '0;
      pick_valid  <= 1'b0;
      pick_frame  <= '0;
      clear_due   <= 1'b0;
      clear_frame <= '0;
      sweep       <= '0;
      loss_take   <= '0;
    end else begin
      if (sweeping) sweep <= sweep + 1'b1;

      loss_take <= '0;
      if (pick_free) begin
        pick_valid <= strobe[turn] && !sweeping;
        pick_frame <= strobe_frame[turn];
        loss_take[turn] <= strobe[turn] && !sweeping;
        turn <= turn + 1'b1;
      end

      if (take_up) begin
        next_frame  <= next_frame + 1'b1;
        clear_frame <= next_frame;
        clear_due   <= 1'b1;
      end else if (!sweeping) begin
        clear_due   <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (take_up && sweeping)
        $error("fb_loss: a frame is taken up before the loss bits are cleared");
      if (take_up && pick_valid && pick_frame == next_frame)
        $error("fb_loss: a loss strobe for frame number %0d arrives as it is taken up", next_frame);
      for (int k = 0; k < 8; k++)
        if (loss_valid[k] && 7'(loss_frame[k] - next_frame) >= 7'd120)
          $error("fb_loss: suppressor %0d names frame number %0d, already taken up", k, loss_frame[k]);
    end
`endif
endmodule
