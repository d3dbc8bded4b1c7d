// Block, request and release sequence ahead of one domain reset.
module block_sequence #(
  parameter int LEAD = 6                     // cycles from block to request, 2 to 8
) (
  input  logic clk,
  input  logic rst,                          // power-up reset only
  input  logic start,
  input  logic held,                         // domain reset, from its own clock
  output logic block,
  output logic request
);
  typedef enum logic [1:0] {SEQ_IDLE, SEQ_LEAD, SEQ_HELD, SEQ_RELEASE} sequence_t;

  sequence_t  step;
  logic [2:0] lead;
  logic       held_here;

  sync_bit held_sync (.clk, .rst, .d(held), .q(held_here));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step    <= SEQ_IDLE;
      lead    <= '0;
      block   <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      if (start) begin
        step  <= SEQ_LEAD;
        lead  <= '0;
        block <= 1'b1;
      end else begin
        case (step)
          SEQ_LEAD: begin
            lead <= lead + 1'b1;
            if (lead == 3'(LEAD - 1)) begin
              request <= 1'b1;
              step    <= SEQ_HELD;
            end
          end
          SEQ_HELD:    if (held_here) step <= SEQ_RELEASE;
          SEQ_RELEASE:
            if (!held_here) begin
              step  <= SEQ_IDLE;
              block <= 1'b0;
            end
          default: ;
        endcase
      end
    end
endmodule
