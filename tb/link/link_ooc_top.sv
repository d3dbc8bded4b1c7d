// Timing wrapper of one link receiver and its skew buffer, for place and route alone.
module link_ooc_top (
  input  logic                 eclk,
  input  logic                 word_clk,
  input  logic                 word_rst,
  input  logic [3:0]           lane,
  input  logic                 epoch,
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  tpc_pkg::slot_t       slot,
  input  logic                 slot_stale,
  input  logic                 slot_epoch,
  output logic                 ready,
  output logic [3:0]           crc_error,
  output logic                 sync_lost,
  output logic                 out_valid,
  output tpc_pkg::raw_group_t  out_group,
  output logic                 hb_error
);
  logic            data_we;
  logic [8:0]      data_addr;
  logic [39:0]     data;
  logic [3:0]      tag_we;
  logic [3:0][5:0] tag_addr;
  logic [3:0][9:0] tag_record;

  link_rx #(.ASIC(0)) u_rx (
    .eclk(eclk), .word_clk(word_clk), .word_rst(word_rst), .lane(lane), .epoch(epoch),
    .ready(ready), .crc_error(crc_error), .sync_lost(sync_lost),
    .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
    .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record)
  );

  skew_buffer #(.ASIC(0)) u_buffer (
    .word_clk(word_clk), .word_rst(word_rst),
    .buf_data_we(data_we), .buf_data_addr(data_addr), .buf_data(data),
    .buf_tag_we(tag_we), .buf_tag_addr(tag_addr), .buf_tag_record(tag_record),
    .core_clk(core_clk), .core_rst(core_rst), .slot(slot), .slot_stale(slot_stale), .slot_epoch(slot_epoch),
    .out_valid(out_valid), .out_group(out_group), .hb_error(hb_error)
  );
endmodule
