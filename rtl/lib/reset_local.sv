// Copy of a domain reset for one unit, set with the reset request and released a cycle after the domain reset.
module reset_local (
  input  logic clk,
  input  logic rst_request,                  // asynchronous, released before rst_domain
  input  logic rst_domain,                   // the domain's reset, on clk
  output logic rst
);
  // The request is released while rst_domain still holds D high, so a release
  // close to the clock edge cannot change the output. Every copy then follows
  // the domain reset on the same edge. The keep stops Yosys from merging the
  // copies of all units back into one far-reaching flop.
  (* keep *)
  always_ff @(posedge clk or posedge rst_request)
    if (rst_request) rst <= 1'b1;
    else             rst <= rst_domain;
endmodule
