// First-word-fall-through FIFO on one clock, held in block RAM, with the head in flip-flops.
module fb_store #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic             empty       // nothing stored, head included
);
  logic [ABITS:0]   wr_ptr, rd_ptr;
  logic [ABITS:0]   fill, fill_next;
  logic [WIDTH-1:0] ram_data;
  logic             stored, ready, read, ram_valid, move, write;
  logic             write_q;
  logic [ABITS-1:0] write_addr_q;
  logic [WIDTH-1:0] write_data_q;

  // The RAM output is registered once more, because its clock-to-output delay is long. A read
  // does not wait for this cycle's pop, which keeps the pop off the RAM enable but halves the
  // rate under back-to-back pops. The flags that drive the RAM enables are registered, and they
  // are updated from compares of the registered fill, so the late push passes one LUT to them.
  assign write     = push && !full;
  assign move      = ram_valid && (!valid || pop);
  assign read      = ready && (!ram_valid || !valid);
  assign empty     = !stored && !ram_valid && !valid;
  assign fill_next = fill + (ABITS+1)'(write) - (ABITS+1)'(read);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (stored != (fill != '0) || full != (fill == (ABITS+1)'(DEPTH))))
      $error("fb_store: flags disagree with the fill level %0d", fill);

  always @(posedge clk)
    if (!rst && ready != (fill > (ABITS+1)'(write_q)))
      $error("fb_store: ready flag disagrees with the fill level %0d", fill);
`endif

  // WRITE STAGE
  // The write reaches the RAM a cycle late, through registers placed next to it, because the push
  // data comes from the crossing FIFO's LUT RAM through the deadline stamp. ready leaves out the
  // entry of that late write, so no entry is read before it lands.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_q <= 1'b0;
    else     write_q <= write;

  always_ff @(posedge clk) begin
    write_addr_q <= wr_ptr[ABITS-1:0];
    write_data_q <= push_data;
  end

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .wr_clk(clk), .wr_en(write_q), .wr_addr(write_addr_q), .wr_data(write_data_q),
    .rd_clk(clk), .rd_en(read), .rd_addr(rd_ptr[ABITS-1:0]), .rd_data(ram_data)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      fill      <= '0;
      stored    <= 1'b0;
      ready     <= 1'b0;
      full      <= 1'b0;
      ram_valid <= 1'b0;
      valid     <= 1'b0;
      head      <= '0;
    end else begin
      if (write) wr_ptr <= wr_ptr + 1'b1;
      if (read) rd_ptr <= rd_ptr + 1'b1;
      fill   <= fill_next;
      stored <= write || (stored && !(read && fill == (ABITS+1)'(1)));
      ready  <= stored && !(read && fill == (ABITS+1)'(1));
      full   <= (write && !read && fill == (ABITS+1)'(DEPTH - 1)) || (full && !(read && !write));

      if (read)      ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move) begin
        head  <= ram_data;
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
    end
endmodule
