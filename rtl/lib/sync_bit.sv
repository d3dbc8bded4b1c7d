// Two-flop synchronizer for a level signal.
module sync_bit #(
  parameter int STAGES = 2,                  // 2 or more
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
  // The chain starts at its reset value, as the device's flip-flops do after configuration,
  // because an instance without a reset would otherwise start unknown in a four-state run.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] chain = {STAGES{RESET_VALUE}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst)
    if (rst) chain <= {STAGES{RESET_VALUE}};
    else     chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];
endmodule
