// Top level whose counter output is named before its declaration would be.
module tpc_top (
  input  logic       clk,
  input  logic       rst,
  output logic [7:0] count
);
  lint_counter counter (.clk, .rst, .count(count_next));

  always_ff @(posedge clk)
    count <= count_next;
endmodule

module lint_counter (
  input  logic       clk,
  input  logic       rst,
  output logic [7:0] count
);
  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + 1'b1;
endmodule
