// Output word buffer of a zero suppressor, even and odd words in two block RAMs behind a six-word head.
module zs_output_buffer
  import tpc_pkg::*;
#(
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            wr_en,
  input  zs_word_t        wr_word,
  output logic [ABITS:0]  space,          // free RAM slots

  output logic [2:0]      out_avail,
  output zs_word_t [1:0][1:0] out_lane,   // [b][k]: k-th oldest shown word of bank b
  input  logic [1:0]      out_take        // words taken a cycle earlier
);
  localparam int HEAD = 6;
  localparam int BANK_DEPTH = DEPTH / 2;
  localparam logic [ABITS:0] EMPTY = (ABITS+1)'(DEPTH);
  localparam logic [ABITS:0] ONE_STORED = (ABITS+1)'(DEPTH - 1);

  logic [ABITS-1:0]      wr_ptr;          // bit 0 selects the bank
  logic [1:0][ABITS-2:0] rd_addr;         // next unread word of each bank
  logic                  rd_bank;         // bank of the oldest unread word
  logic [1:0]            stored;          // unread RAM words, at most two counted
  logic [3:0]            room;
  logic [1:0]            issue;           // words read this cycle
  logic [1:0]            bank_read;
  logic [1:0]            arrive;          // words on the RAM outputs
  logic                  arrive_bank;     // bank of the older arriving word
  zs_word_t [1:0]        rd_data;
  logic [2:0]            head_count;
  logic [2:0]            kept;

  // STORAGE

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdp_ram #(.WIDTH($bits(zs_word_t)), .DEPTH(BANK_DEPTH)) ram (
      .wr_clk(clk), .wr_en(wr_en && wr_ptr[0] == 1'(b)), .wr_addr(wr_ptr[ABITS-1:1]),
      .wr_data(wr_word),
      .rd_clk(clk), .rd_en(bank_read[b]), .rd_addr(rd_addr[b]), .rd_data(rd_data[b]));
  end

  // HEAD REFILL
  // Up to two words are read per cycle, one from each bank, and only as many
  // as will find free head slots on arrival, so the head never drops a word
  // and never holds more than six.

  assign kept = head_count - 3'(out_take);
  assign room = 4'(HEAD) - 4'(kept) - 4'(arrive);

  always_comb begin
    if (space == EMPTY)                              stored = 2'd0;
    else if (space == ONE_STORED)                    stored = 2'd1;
    else                                             stored = 2'd2;

    if (rst)                                         issue = 2'd0;
    else if (room >= 4'd2)                           issue = stored;
    else if (room == 4'd1 && stored != 2'd0)         issue = 2'd1;
    else                                             issue = 2'd0;

    for (int b = 0; b < 2; b++)
      bank_read[b] = issue == 2'd2 || (issue == 2'd1 && rd_bank == 1'(b));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr      <= '0;
      rd_addr     <= '0;
      rd_bank     <= 1'b0;
      space       <= EMPTY;
      arrive      <= 2'd0;
      arrive_bank <= 1'b0;
      head_count  <= '0;
    end else begin
      if (wr_en) wr_ptr <= wr_ptr + 1'b1;
      for (int b = 0; b < 2; b++)
        if (bank_read[b]) rd_addr[b] <= rd_addr[b] + 1'b1;
      rd_bank     <= rd_bank ^ (issue == 2'd1);
      space       <= space - (ABITS+1)'(wr_en) + (ABITS+1)'(issue);
      arrive      <= issue;
      arrive_bank <= rd_bank;
      head_count  <= kept + 3'(arrive);
    end

  // HEAD SHIFT
  // Words alternate between the banks, so the head is kept as one short lane
  // per bank. A lane pops at most one word and takes at most one arrival per
  // cycle, from its own bank only.

  logic            head_bank;               // bank of the oldest head word
  zs_word_t [1:0][2:0] lane;
  logic [1:0][1:0] lane_count, lane_kept;
  logic [1:0]      lane_pop;

  always_comb
    for (int b = 0; b < 2; b++) begin
      lane_pop[b]  = out_take == 2'd2 || (out_take == 2'd1 && head_bank == 1'(b));
      lane_kept[b] = lane_count[b] - 2'(lane_pop[b]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_bank  <= 1'b0;
      lane_count <= '0;
    end else begin
      head_bank <= (kept == 3'd0) ? arrive_bank : head_bank ^ out_take[0];
      for (int b = 0; b < 2; b++)
        lane_count[b] <= lane_kept[b] + 2'(arrive == 2'd2 || (arrive == 2'd1 && arrive_bank == 1'(b)));
    end

  for (genvar b = 0; b < 2; b++) begin : g_lane
    for (genvar k = 0; k < 3; k++) begin : g_entry
      always_ff @(posedge clk)
        if (2'(k) < lane_kept[b]) begin
          if (lane_pop[b] && k < 2) lane[b][k] <= lane[b][(k + 1) % 3];
        end else if (2'(k) == lane_kept[b]) begin
          lane[b][k] <= rd_data[b];
        end
    end
  end

  // The frame builder registers its take before it reaches this buffer, so
  // that neither direction of the handshake crosses the device twice in one
  // cycle. It sees four words, because the two it took in the cycle before
  // are still here, and the head holds six to keep two words a cycle. The
  // words are shown by bank and not in order: the word written n-th since
  // reset is in bank n mod 2, and the reader, which counts the words it takes
  // from the same reset, knows the bank of each word without a multiplexer
  // on either side.
  for (genvar b = 0; b < 2; b++) begin : g_out
    for (genvar k = 0; k < 2; k++) begin : g_word
      assign out_lane[b][k] = lane[b][k];
    end
  end
  assign out_avail = (head_count >= 3'd4) ? 3'd4 : head_count;
endmodule
