// Top level with a declared net that nothing drives.
module tpc_top (
  input  logic       clk,
  input  logic       rst,
  output logic [7:0] count
);
  wire [7:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + step;
endmodule
