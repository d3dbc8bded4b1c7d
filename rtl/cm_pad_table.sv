// Threshold, weight and mask of 32 pads, switched together at a frame start.
module cm_pad_table
  import tpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  table_write_t    request,
  input  logic            apply,              // group 0 of a frame start
  input  logic [2:0]      read_group,         // presented now, read in the next cycle
  input  logic            setting_start,      // no frame start for the next eight cycles
  output logic [3:0]      mask,               // for read_group
  output logic [3:0][9:0] threshold,          // groups 0 to 7, two to nine cycles after setting_start
  output logic [3:0][9:0] weight
);
  typedef struct packed {
    logic [9:0] threshold;
    logic [9:0] weight;
    logic       mask;
  } pad_entry_t;

  localparam pad_entry_t PAD_DEFAULT = '{threshold: 10'd20, weight: 10'd256, mask: 1'b0};
  localparam pad_entry_t [3:0] GROUP_DEFAULT = {4{PAD_DEFAULT}};

  // Each group owns two words. The active one is named by bank, and writes
  // go to the other, so a write never disturbs a sample already in flight.
  // The first write to a group copies the other pads of the group across.
  pad_entry_t [3:0] memory [16];
  logic [7:0]       bank, bank_next;
  logic [7:0]       pending, pending_next;
  logic [7:0]       written, written_next;     // clear reads as the defaults
  logic [7:0]       switching;
  logic [7:0]       source_banks;              // bank ^ pending, kept as a register
  logic [7:0]       source_valids;             // pending | written, likewise

  // WRITE
  // A request is registered with the words that it names, and its source is
  // read, merged and written in the next cycle, which keeps the source bank
  // choice off the path from the RAM read into the RAM. The source of a write
  // to the same group in the next cycle is then read after this one is
  // written. It names the same word, because the first write set the group
  // pending or, with a frame start, switched it in.
  logic             write;
  logic [2:0]       write_group;
  logic             store;                   // registered write
  table_sel_t       store_sel;
  logic [1:0]       store_lane;
  logic [9:0]       store_data;
  logic [3:0]       store_address;
  logic [3:0]       source_address;
  logic             source_valid;
  pad_entry_t [3:0] source;
  pad_entry_t [3:0] merged;

  assign write       = request.valid && request.sel != TABLE_PEDESTAL;
  assign write_group = request.pad[4:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) store <= 1'b0;
    else     store <= write;

  always_ff @(posedge clk) begin
    store_sel      <= request.sel;
    store_lane     <= request.pad[1:0];
    store_data     <= request.data[9:0];
    store_address  <= {~bank[write_group], write_group};
    source_address <= {source_banks[write_group], write_group};
    source_valid   <= source_valids[write_group];
  end

  assign source = source_valid ? memory[source_address] : GROUP_DEFAULT;

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge
    logic here;

    assign here = store_lane == 2'(lane);
    assign merged[lane].threshold = here && store_sel == TABLE_THRESHOLD ? store_data : source[lane].threshold;
    assign merged[lane].weight    = here && store_sel == TABLE_WEIGHT    ? store_data : source[lane].weight;
    assign merged[lane].mask      = here && store_sel == TABLE_MASK      ? store_data[0] : source[lane].mask;
  end

  always_ff @(posedge clk)
    if (store) memory[store_address] <= merged;

  // BANK CONTROL
  assign switching = pending | (write ? 8'd1 << write_group : 8'd0);

  always_comb begin
    bank_next    = bank;
    pending_next = switching;
    written_next = written;
    if (apply) begin
      bank_next    = bank ^ switching;
      written_next = written | switching;
      pending_next = '0;
    end
  end

  // The source word of a write is chosen from registered copies, which keeps
  // the bank control off the path from the request through the memory read
  // and merge back into the memory.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank          <= '0;
      pending       <= '0;
      written       <= '0;
      source_banks  <= '0;
      source_valids <= '0;
    end else begin
      bank          <= bank_next;
      pending       <= pending_next;
      written       <= written_next;
      source_banks  <= bank_next ^ pending_next;
      source_valids <= pending_next | written_next;
    end

  // SETTING READ
  // Threshold and weight are read in the eight cycles after setting_start.
  // No frame start comes then, so the bank bits in force name the words of
  // the sample, and writes only reach the other words. The bank bit of each
  // read is taken a cycle early to keep the bank select off the read path.
  logic       setting_read;
  logic [2:0] setting_group;
  logic [2:0] setting_next;
  logic       setting_bank, setting_written;

  assign setting_next = setting_start ? 3'd0 : setting_group + 3'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      setting_read  <= 1'b0;
      setting_group <= '0;
    end else if (setting_start) begin
      setting_read  <= 1'b1;
      setting_group <= '0;
    end else if (setting_read) begin
      setting_read  <= setting_group != 3'd7;
      setting_group <= setting_next;
    end

  always_ff @(posedge clk) begin
    setting_bank    <= bank[setting_next];
    setting_written <= written[setting_next];
  end

  // READ
  // The mask is read for the input stage from the next-state bank bits, so a
  // read in the cycle after a frame start already sees the new words. The
  // threshold and weight register supplies the defaults through its set and
  // reset inputs.
  logic [2:0]       group;
  logic             read_bank, read_written;
  logic             mask_forward;            // the read meets the word being written
  logic [3:0]       address;
  pad_entry_t [3:0] entry;

  always_ff @(posedge clk) begin
    group        <= read_group;
    read_bank    <= bank_next[read_group];
    read_written <= written_next[read_group];
    mask_forward <= write && apply && write_group == read_group;
  end

  assign address = setting_read ? {setting_bank, setting_group} : {read_bank, group};
  assign entry   = memory[address];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign mask[lane] = read_written && (mask_forward ? merged[lane].mask : entry[lane].mask);

    always_ff @(posedge clk) begin
      threshold[lane] <= setting_written ? entry[lane].threshold : PAD_DEFAULT.threshold;
      weight[lane]    <= setting_written ? entry[lane].weight : PAD_DEFAULT.weight;
    end
  end

`ifndef SYNTHESIS
  // FORWARDING CHECK
  // A copy of the memory is written in the cycle of the request, from its own
  // source read. Every stored word, every mask read and every setting read
  // must agree with it.
  pad_entry_t [3:0] shadow [16];
  pad_entry_t [3:0] shadow_source, shadow_merged, shadow_entry, shadow_store;

  always_comb begin
    shadow_source = source_valids[write_group] ? shadow[{source_banks[write_group], write_group}] : GROUP_DEFAULT;
    shadow_merged = shadow_source;
    case (request.sel)
      TABLE_THRESHOLD: shadow_merged[request.pad[1:0]].threshold = request.data[9:0];
      TABLE_WEIGHT:    shadow_merged[request.pad[1:0]].weight    = request.data[9:0];
      TABLE_MASK:      shadow_merged[request.pad[1:0]].mask      = request.data[0];
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (write) begin
      shadow[{~bank[write_group], write_group}] <= shadow_merged;
      shadow_store <= shadow_merged;
    end

  assign shadow_entry = shadow[address];

  always_ff @(posedge clk)
    if (!rst) begin
      if (store)
        assert (merged == shadow_store)
          else $error("pad table: word stored to group %0d differs from the copy", store_address[2:0]);
      if (!setting_read)
        for (int lane = 0; lane < 4; lane++)
          assert (mask[lane] == (read_written && shadow_entry[lane].mask))
            else $error("pad table: mask of group %0d lane %0d differs from the memory", group, lane);
      if (setting_read && setting_written)
        assert (entry == shadow_entry)
          else $error("pad table: setting read of group %0d differs from the memory", setting_group);
    end
`endif
endmodule
