// RGMII receive pins of port 0 with the register-driven delay, alone on the device.
module delayf_top (
  input  logic       osc_clk_in,
  input  logic [3:0] board_address,
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic [3:0] leds
);
  logic       loadn, move, direction, moving;
  logic [6:0] setting;
  logic [7:0] rx_data;
  logic       rx_dv, rx_er, rx_preamble, rx_sfd, rx_status_good;

  rx_delay_control control (
    .clk(osc_clk_in), .rst(board_address[3]), .target({board_address[2:0], 4'd0}),
    .loadn, .move, .direction, .setting, .moving);

  rgmii_io pins (
    .tx_clk(osc_clk_in), .tx_rst(1'b0), .tx_data(8'h55), .tx_en(1'b0), .tx_er(1'b0),
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_rst(1'b0), .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_delay_loadn(loadn), .rx_delay_move(move), .rx_delay_direction(direction),
    .rx_data, .rx_dv, .rx_er, .rx_preamble, .rx_sfd, .rx_status_good);

  always_ff @(posedge rgmii_rxc)
    leds <= {^rx_data ^ rx_dv ^ rx_er, rx_preamble ^ rx_sfd, rx_status_good, moving ^ (^setting)};
endmodule
