// First-word-fall-through FIFO of wide records in one block RAM, moved a slice per cycle.
module fb_record_fifo #(
  parameter int WIDTH = 125,
  parameter int DEPTH = 64,
  parameter int SLICE = 36,
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE,
  localparam int SBITS = $clog2(SLICES),
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,       // also while the last record is written
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic             settling    // the head is empty while a record waits or loads
);
  initial if (SLICES != 2 ** SBITS) $error("fb_record_fifo: %0d slices are not a power of two", SLICES);

  logic [SLICES*SLICE-1:0] held, loaded;
  logic [ABITS:0]          wr_ptr, rd_ptr;
  logic [SBITS-1:0]        wr_slice, rd_slice, load_slice;
  logic                    writing, reading, loading;
  logic                    ram_we, ram_re;
  logic [SLICE-1:0]        ram_data;
  logic                    stored, start;

  // Every record is written and read in SLICES cycles, so one block RAM of SLICE-bit words holds
  // the whole queue. Records arrive far less often than that in this design.
  assign stored   = wr_ptr != rd_ptr;
  assign full     = writing || (wr_ptr[ABITS] != rd_ptr[ABITS] && wr_ptr[ABITS-1:0] == rd_ptr[ABITS-1:0]);
  assign start    = stored && !valid && !reading && !loading;
  assign ram_we   = writing;
  assign ram_re   = reading || start;
  assign settling = !valid && (stored || reading || loading);

  sdp_ram #(.WIDTH(SLICE), .DEPTH(DEPTH * SLICES)) ram (
    .wr_clk(clk), .wr_en(ram_we), .wr_addr({wr_ptr[ABITS-1:0], wr_slice}), .wr_data(held[wr_slice*SLICE +: SLICE]),
    .rd_clk(clk), .rd_en(ram_re), .rd_addr({rd_ptr[ABITS-1:0], rd_slice}), .rd_data(ram_data)
  );

  // WRITE
  always_ff @(posedge clk)
    if (push && !full) held <= (SLICES*SLICE)'(push_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing  <= 1'b0;
      wr_slice <= '0;
      wr_ptr   <= '0;
    end else if (push && !full) begin
      writing  <= 1'b1;
      wr_slice <= '0;
    end else if (writing) begin
      wr_slice <= wr_slice + 1'b1;
      if (wr_slice == SBITS'(SLICES - 1)) begin
        writing <= 1'b0;
        wr_ptr  <= wr_ptr + 1'b1;
      end
    end

  // READ INTO THE HEAD
  // A record's place is given back once its last slice is read, a cycle before that slice reaches
  // the head, so a write never meets the read.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading    <= 1'b0;
      rd_slice   <= '0;
      rd_ptr     <= '0;
      loading    <= 1'b0;
      load_slice <= '0;
      valid      <= 1'b0;
      loaded     <= '0;
    end else begin
      loading    <= ram_re;
      load_slice <= rd_slice;
      if (ram_re) begin
        rd_slice <= rd_slice + 1'b1;
        reading  <= rd_slice != SBITS'(SLICES - 1);
        if (rd_slice == SBITS'(SLICES - 1)) rd_ptr <= rd_ptr + 1'b1;
      end

      for (int s = 0; s < SLICES; s++)
        if (loading && load_slice == SBITS'(s))
          loaded[s*SLICE +: SLICE] <= ram_data;

      if (loading && load_slice == SBITS'(SLICES - 1)) valid <= 1'b1;
      else if (pop)                                    valid <= 1'b0;
    end

  assign head = loaded[WIDTH-1:0];

  logic unused;
  assign unused = ^loaded;
endmodule
