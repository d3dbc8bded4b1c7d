// Four-word local copy of one suppressor's output, with cluster headers marked.
module fb_prefetch
  import tpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [2:0]          zs_avail,
  input  zs_word_t [1:0][1:0] zs_lane,         // shown words by bank, word n since reset in bank n mod 2
  output logic [1:0]          zs_take,         // registered, the suppressor drops the words a cycle later
  input  logic [15:0]         zs_done_passes,

  output logic [1:0]          header,          // oldest word of each lane, words alternate lanes
  output logic [1:0][31:0]    data,
  output logic                head_lane,       // lane of the oldest word
  output logic                marker,          // the oldest word is a pass or overflow marker
  output logic                overflow,        // the oldest word is an overflow marker
  output logic                span,            // the oldest word is an overflow span marker
  output logic [1:0]          data_count,      // data words ahead of the first marker, at most two
  output logic                marker_after,    // a marker follows those data words
  output logic                only_data,       // nothing follows those data words
  output logic [15:0]         local_done,      // passes whose words are all here or taken
  input  logic [1:0]          pop,
  input  logic [31:0]         cur_sample,      // sample of the builder's current pass
  input  logic [4:0]          following,       // bits 4:0 of cur_sample + 1
  output logic                head_eq,         // the oldest word's data equaled cur_sample a cycle ago
  output logic                head_eq_following, // the same for following, when it shares bits 31:5
  output logic                head_new         // the oldest word arrived a cycle ago, head_eq not yet valid
);
  typedef struct packed {
    logic        header;
    logic [31:0] data;
  } entry_t;

  logic [2:0]   count;
  logic [5:0]   pairs_left;                    // sample pairs still to come in this cluster
  logic [15:0]  done_q;
  logic [1:0]   wr_place;                      // place of the next word, its ordinal modulo 4

  // SUPPRESSOR PORT
  // The take is registered on its way to the suppressor, so the words taken in the cycle before are
  // still shown there and are skipped here.
  logic [1:0]     took, take, avail;
  zs_word_t [1:0] word, bank_word;

  // Words are counted from the reset that the suppressor shares, so the next word to take is word
  // wr_place, in bank wr_place[0], and the words of the cycle before still lie in front of it.
  // Each bank's next word is one of its two oldest, and each bank feeds places of its own parity.
  always_comb begin
    logic [2:0] fresh;
    fresh = zs_avail - 3'(took);
    avail = (fresh >= 3'd2) ? 2'd2 : fresh[1:0];
    for (int b = 0; b < 2; b++) begin
      logic skip;
      skip = took == 2'd2 || (took == 2'd1 && wr_place[0] != 1'(b));
      bank_word[b] = zs_lane[b][skip];
    end
    for (int i = 0; i < 2; i++)
      word[i] = bank_word[wr_place[0] ^ 1'(i)];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) took <= '0;
    else     took <= take;

  assign zs_take = took;

  // Take what fits without looking at this cycle's pops, so the input path stays short.
  logic [2:0] space;
  assign space = 3'd4 - count;
  assign take  = (space >= 3'd2) ? avail : ((space == 3'd1 && avail != 2'd0) ? 2'd1 : 2'd0);

  // TAGGING
  // Both words are classified in parallel from the pair count, to keep the input path short.
  logic [1:0] new_header;
  logic [5:0] pairs_after;

  always_comb begin
    logic [1:0]      is_data;
    logic [1:0][5:0] length_pairs;
    for (int i = 0; i < 2; i++) begin
      is_data[i]      = word[i].kind == ZS_DATA;
      length_pairs[i] = 6'((9'(word[i].data[11:4]) + 9'd1) >> 1);
    end
    new_header[0] = is_data[0] && pairs_left == '0;
    new_header[1] = is_data[1] && (!is_data[0] || (!new_header[0] && pairs_left == 6'd1));

    pairs_after = pairs_left;
    if (take != 2'd0) begin
      if (!is_data[0])        pairs_after = '0;
      else if (new_header[0]) pairs_after = length_pairs[0];
      else                    pairs_after = pairs_left - 6'd1;
    end
    if (take == 2'd2) begin
      if (!is_data[1])        pairs_after = '0;
      else if (new_header[1]) pairs_after = length_pairs[1];
      else if (new_header[0]) pairs_after = length_pairs[0] - 6'd1;
      else                    pairs_after = pairs_left - 6'd2;
    end
  end

  // LOCAL QUEUE
  // A ring of four places, and a lane is the pair of places of one parity. Arriving words are
  // written at the write place whatever the pops, so a pop only moves the read place, the count and
  // the flags. The oldest word of each lane is shown, and the reader puts the two in order within
  // choices it makes anyway, which costs fewer LUTs than a 4:1 choice per bit here.
  entry_t [3:0] place_entry;
  logic [1:0]   rd_place;
  entry_t [1:0] to_lane;

  always_comb
    for (int b = 0; b < 2; b++)
      to_lane[b] = '{header: new_header[1'(b) ^ wr_place[0]], data: bank_word[b].data};

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++)
      if ((take != 2'd0 && wr_place == 2'(j)) || (take == 2'd2 && wr_place + 2'd1 == 2'(j)))
        place_entry[j] <= to_lane[j % 2];

  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic   row;
    entry_t front;
    assign row       = (1'(b) == rd_place[0]) ? rd_place[1] : 1'((rd_place + 2'd1) >> 1);
    assign front     = row ? place_entry[b + 2] : place_entry[b];
    assign header[b] = front.header;
    assign data[b]   = front.data;
  end

  assign head_lane = rd_place[0];

  // SAMPLE COMPARE
  // Each place is compared with cur_sample and cur_sample + 1 in every cycle, one cycle ahead of
  // their use, so no 32-bit compare lies on the builder's decisions and none is repeated per lane.
  // Both compares share the one of bits 31:5, so the builder does not use the second one where
  // cur_sample ends in 31. The flags of a place written in the last cycle are not yet valid, and
  // head_new says so. The builder knows which flags are stale after cur_sample moves (assertions
  // in fb_write).
  logic [3:0] place_high, place_low, place_low_following, place_new;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      place_high          <= '0;
      place_low           <= '0;
      place_low_following <= '0;
      place_new           <= '0;
    end else
      for (int j = 0; j < 4; j++) begin
        place_high[j]          <= place_entry[j].data[31:5] == cur_sample[31:5];
        place_low[j]           <= place_entry[j].data[4:0] == cur_sample[4:0];
        place_low_following[j] <= place_entry[j].data[4:0] == following;
        place_new[j]          <= (take != 2'd0 && wr_place == 2'(j)) || (take == 2'd2 && wr_place + 2'd1 == 2'(j));
      end

  assign head_eq           = place_high[rd_place] && place_low[rd_place];
  assign head_eq_following = place_high[rd_place] && place_low_following[rd_place];
  assign head_new          = place_new[rd_place];

  // FLAGS
  // Word kinds are also kept in order from the oldest word. The next kinds and flags are worked out
  // for each pop count, and the pop only picks one.
  logic [3:0]      kind_data, kind_overflow, kind_span;   // from the oldest word
  logic [2:0][3:0] data_for, overflow_for, span_for;
  logic [2:0][2:0] count_for;
  logic [2:0][1:0] leading_for;
  logic [2:0]      after_for, only_for;

  always_comb begin
    logic [1:0] in_data, in_overflow, in_span;
    for (int i = 0; i < 2; i++) begin
      in_data[i]     = word[i].kind == ZS_DATA;
      in_overflow[i] = word[i].kind == ZS_OVERFLOW || word[i].kind == ZS_OVERFLOW_SPAN;
      in_span[i]     = word[i].kind == ZS_OVERFLOW_SPAN;
    end
    for (int p = 0; p < 3; p++) begin
      logic [2:0] left;
      left = count - 3'(p) + 3'(take);
      for (int q = 0; q < 4; q++) begin
        logic arrival;
        arrival = 1'(3'(q + p) - count);
        if (q + p < 4 && 3'(q + p) < count) begin
          data_for[p][q]     = kind_data[(q + p) % 4];
          overflow_for[p][q] = kind_overflow[(q + p) % 4];
          span_for[p][q]     = kind_span[(q + p) % 4];
        end else begin
          data_for[p][q]     = in_data[arrival];
          overflow_for[p][q] = in_overflow[arrival];
          span_for[p][q]     = in_span[arrival];
        end
      end
      count_for[p]   = left;
      leading_for[p] = (left == 3'd0 || !data_for[p][0]) ? 2'd0 : ((left == 3'd1 || !data_for[p][1]) ? 2'd1 : 2'd2);
      after_for[p]   = (leading_for[p] == 2'd2) ? (left > 3'd2 && !data_for[p][2]) : (left > 3'(leading_for[p]));
      only_for[p]    = left == 3'(leading_for[p]);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind_data     <= '1;
      kind_overflow <= '0;
      kind_span     <= '0;
      wr_place      <= '0;
      rd_place      <= '0;
      count         <= '0;
      pairs_left    <= '0;
      marker        <= 1'b0;
      overflow      <= 1'b0;
      span          <= 1'b0;
      data_count    <= '0;
      marker_after  <= 1'b0;
      only_data     <= 1'b1;
      done_q        <= '0;
      local_done    <= '0;
    end else begin
      kind_data     <= data_for[pop];
      kind_overflow <= overflow_for[pop];
      kind_span     <= span_for[pop];
      wr_place      <= wr_place + take;
      rd_place      <= rd_place + pop;
      count         <= count_for[pop];
      pairs_left    <= pairs_after;
      marker        <= count_for[pop] != 3'd0 && !data_for[pop][0];
      overflow      <= count_for[pop] != 3'd0 && overflow_for[pop][0];
      span          <= count_for[pop] != 3'd0 && span_for[pop][0];
      data_count    <= leading_for[pop];
      marker_after  <= after_for[pop];
      only_data     <= only_for[pop];

      // The suppressor counts a pass before all its words are shown. Only a port with no fresh word
      // in a cycle proves that every pass counted a cycle earlier has been taken, so a port that
      // shows a word never moves the count.
      done_q <= zs_done_passes;
      if (avail == 2'd0) local_done <= done_q;
    end
endmodule
