// Suppressor with its settings tied to the defaults, as the register block stand-in drives it.
module zs_tied
  import tpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  cm_group_t       in_group,
  output logic [2:0]      out_avail,
  output zs_word_t [1:0][1:0] out_lane,
  input  logic [1:0]      out_take,
  output logic [15:0]     done_passes,
  output logic            overflow,
  output logic            loss_valid,
  output logic [6:0]      loss_frame,
  input  logic            loss_take
);
  zero_suppressor #(.ASIC(5)) suppressor (
    .clk(clk), .rst(rst), .settings(SETTINGS_DEFAULT), .in_valid(in_valid), .in_group(in_group),
    .out_avail(out_avail), .out_lane(out_lane), .out_take(out_take),
    .done_passes(done_passes), .overflow(overflow),
    .loss_valid(loss_valid), .loss_frame(loss_frame), .loss_take(loss_take));
endmodule
