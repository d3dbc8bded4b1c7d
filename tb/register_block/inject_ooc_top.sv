// Register block and test-data injectors, with the group streams between port registers.
module inject_ooc_top
  import tpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               tx_clk,
  input  logic               tx_rst,

  input  logic [2:0]         req_valid,
  input  logic [2:0][31:0]   req_data,
  input  logic [2:0]         req_last,
  output logic [2:0]         req_ready,
  output logic [2:0]         rsp_valid,
  output logic [2:0][31:0]   rsp_data,
  output logic [2:0]         rsp_last,
  input  logic [2:0]         rsp_ready,
  input  slot_t              slot,
  input  frame_info_t        frame_info,
  input  logic               realignment,
  input  logic [3:0]         board_address,
  output settings_t          settings_shadow,
  output table_write_t [7:0] table_write,
  output logic [31:0]        dest_ip,
  output logic [47:0]        dest_mac,
  output logic [15:0]        dest_port,
  output logic [31:0]        source_ip,
  output logic [2:0]         port_enable,
  output logic [31:0]        return_stable,
  output logic [7:0]         link_reset,
  output logic [6:0]         domain_reset,
  input  logic [77:0]        count_pulse,

  input  logic [7:0]         in_valid,
  input  raw_group_t [7:0]   in_group,
  output logic [7:0]         out_valid,
  output raw_group_t [7:0]   out_group,
  output logic [7:0]         inject_enable,

  input  logic [2:0]         port_up,
  input  logic [2:0]         port_lost,
  output logic [2:0]         stored_dropped,
  output logic [2:0]         stored_pending,
  output logic [10:0]        stored_bytes,
  input  logic [2:0]         stored_rd_en,
  input  logic [2:0][8:0]    stored_rd_addr,
  output logic [31:0]        stored_rd_data,
  input  logic [2:0]         stored_done,

  input  logic               word_clk_left,
  input  logic               word_clk_right,
  input  logic               word_rst_left,
  input  logic               word_rst_right,
  input  logic [7:0][3:0][17:0] lane_status,
  input  logic [7:0]         link_ready,
  input  logic               use_local,
  input  logic [3:0]         pll_locked,
  input  logic               started,
  input  logic               message_valid,
  input  logic [31:0]        message_count,
  input  logic [2:0]         rx_clock_running,
  input  logic [2:0]         link_up,
  input  logic [2:0][6:0]    rx_delay_setting,
  input  logic [2:0]         rx_delay_moving,
  output logic [2:0][6:0]    rx_delay
);
  logic [6:0]       inject_length;
  logic             pattern_we, packet_we, send_request, send_ack;
  logic [9:0]       pattern_addr;
  logic [19:0]      pattern_data;
  logic [8:0]       packet_addr;
  logic [31:0]      packet_data;
  logic [2:0]       send_mask;
  logic [10:0]      send_length;
  logic [7:0]       in_valid_q, out_valid_d;
  raw_group_t [7:0] in_group_q, out_group_d;
  logic [5:0]       status_index;
  logic [31:0]      status_value;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_group_q <= in_group;
    out_valid  <= out_valid_d;
    out_group  <= out_group_d;
  end

  register_block registers (
    .clk, .rst, .req_valid, .req_data, .req_last, .req_ready, .rsp_valid, .rsp_data, .rsp_last, .rsp_ready,
    .slot, .frame_info, .realignment, .board_address, .settings_shadow, .table_write,
    .dest_ip, .dest_mac, .dest_port, .source_ip, .port_enable, .return_stable, .link_reset, .domain_reset,
    .inject_enable, .inject_length, .pattern_we, .pattern_addr, .pattern_data,
    .packet_we, .packet_addr, .packet_data, .send_request, .send_mask, .send_length, .send_ack,
    .count_pulse, .pedestal_pad(), .pedestal_value('0), .neighbour_exclusion(), .rx_delay, .status_index, .status_value);

  board_status status (
    .core_clk(clk), .core_rst(rst), .word_clk_left, .word_clk_right, .word_rst_left, .word_rst_right,
    .lane_status, .link_ready, .link_enable(settings_shadow.link_enable), .slot,
    .use_local, .pll_locked, .started, .message_valid, .message_count,
    .port_enable, .rx_clock_running, .link_up, .port_up, .rx_delay_setting, .rx_delay_moving,
    .read_index(status_index), .read_value(status_value));

  test_injector injector (
    .clk, .rst, .slot, .inject_enable, .inject_length, .pattern_we, .pattern_addr, .pattern_data,
    .in_valid(in_valid_q), .in_group(in_group_q), .out_valid(out_valid_d), .out_group(out_group_d));

  test_packet stored_packet (
    .core_clk(clk), .core_rst(rst), .write_enable(packet_we), .write_addr(packet_addr), .write_data(packet_data),
    .send_request, .send_mask, .send_length, .send_ack,
    .tx_clk, .tx_rst, .port_up, .port_lost, .stored_dropped, .stored_pending, .stored_bytes, .stored_rd_en, .stored_rd_addr,
    .stored_rd_data, .stored_done);
endmodule
