// Steps the RGMII receive delay cells of one port towards the register setting.
module rx_delay_control #(
  parameter logic [6:0] RESET_STEPS = 7'd90    // DEL_VALUE of the cells
) (
  input  logic       clk,                      // core clock
  input  logic       rst,
  input  logic [6:0] target,
  output logic       loadn,
  output logic       move,
  output logic       direction,                // high for a shorter delay
  output logic [6:0] setting,                  // setting at the cells
  output logic       moving
);
  // One step every eight cycles. DIRECTION settles two cycles ahead of MOVE,
  // MOVE is high for two cycles and low for six, so the cells see slow and
  // clean edges from flops alone.
  logic [2:0] phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loadn     <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
      setting   <= RESET_STEPS;
      phase     <= '0;
      moving    <= 1'b0;
    end else begin
      loadn  <= 1'b1;
      moving <= setting != target;

      case (phase)
        3'd0:
          if (loadn && setting != target) begin
            direction <= target < setting;
            phase     <= 3'd1;
          end
        3'd2: begin
          move  <= 1'b1;
          phase <= 3'd3;
        end
        3'd4: begin
          move    <= 1'b0;
          setting <= setting + (direction ? 7'h7F : 7'h01);
          phase   <= 3'd5;
        end
        default: phase <= phase + 1'b1;
      endcase
    end
endmodule
