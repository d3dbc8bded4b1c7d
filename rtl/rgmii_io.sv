// RGMII pin registers of one port, DDR in both directions.
module rgmii_io #(
  parameter int RX_DELAY_STEPS = 90           // reset setting of the data delay, 25 ps steps
) (
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,

  input  logic       rx_rst,
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       rx_delay_loadn,          // core clock flops, see rx_delay_control
  input  logic       rx_delay_move,
  input  logic       rx_delay_direction,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er,
  output logic       rx_preamble,             // rx_data is 0x55
  output logic       rx_sfd,                  // rx_data is 0xD5
  output logic       rx_status_good           // in-band status of a full-duplex gigabit link
);
  logic [3:0] rx_rise, rx_fall;
  logic       ctl_rise, ctl_fall;
  logic [1:0][7:0] tx_data_stage, rx_data_stage;
  logic [1:0]      tx_en_stage, tx_er_stage, rx_dv_stage, rx_er_stage;

  // PIPELINE
  // Two register stages on each side let the placer put the port logic away
  // from its pins without a long route in one 8 ns cycle.
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      tx_data_stage <= '0;
      tx_en_stage   <= '0;
      tx_er_stage   <= '0;
    end else begin
      tx_data_stage <= {tx_data_stage[0], tx_data};
      tx_en_stage   <= {tx_en_stage[0], tx_en};
      tx_er_stage   <= {tx_er_stage[0], tx_er};
    end

  // TRANSMIT
  // The PHY delays TXC internally, so the clock leaves in phase with the data.
  ODDRX1F txc_out (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_out (.SCLK(tx_clk), .RST(tx_rst), .D0(tx_data_stage[1][i]), .D1(tx_data_stage[1][i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_ctl_out (.SCLK(tx_clk), .RST(tx_rst), .D0(tx_en_stage[1]), .D1(tx_en_stage[1] ^ tx_er_stage[1]), .Q(rgmii_tx_ctl));

  // RECEIVE
  // The PHY centres RXC in the data eye at the pins, and the clock then reaches the IDDRX1F later
  // than the data by its insertion delay, which takes the whole hold window. Each data input is
  // delayed by about the same amount to put the clock back in the middle of the eye, and the
  // setting is tuned on the board by register.
  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;
  logic [4:0] delay_limit;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) rxd_delay (
      .A(rgmii_rxd[i]), .LOADN(rx_delay_loadn), .MOVE(rx_delay_move), .DIRECTION(rx_delay_direction),
      .Z(rxd_delayed[i]), .CFLAG(delay_limit[i]));
    IDDRX1F rxd_in (.D(rxd_delayed[i]), .SCLK(rgmii_rxc), .RST(rx_rst), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) rx_ctl_delay (
    .A(rgmii_rx_ctl), .LOADN(rx_delay_loadn), .MOVE(rx_delay_move), .DIRECTION(rx_delay_direction),
    .Z(rx_ctl_delayed), .CFLAG(delay_limit[4]));
  IDDRX1F rx_ctl_in (.D(rx_ctl_delayed), .SCLK(rgmii_rxc), .RST(rx_rst), .Q0(ctl_rise), .Q1(ctl_fall));

  always_ff @(posedge rgmii_rxc or posedge rx_rst)
    if (rx_rst) begin
      rx_data_stage  <= '0;
      rx_dv_stage    <= '0;
      rx_er_stage    <= '0;
      rx_data        <= '0;
      rx_dv          <= 1'b0;
      rx_er          <= 1'b0;
      rx_preamble    <= 1'b0;
      rx_sfd         <= 1'b0;
      rx_status_good <= 1'b0;
    end else begin
      rx_data_stage  <= {rx_data_stage[0], rx_fall, rx_rise};
      rx_dv_stage    <= {rx_dv_stage[0], ctl_rise};
      rx_er_stage    <= {rx_er_stage[0], ctl_rise ^ ctl_fall};
      rx_data        <= rx_data_stage[1];
      rx_dv          <= rx_dv_stage[1];
      rx_er          <= rx_er_stage[1];

      // The receiver's byte compares are made here, a stage ahead, because they
      // reached its state and enables through several levels far from the pins.
      rx_preamble    <= rx_data_stage[1] == 8'h55;
      rx_sfd         <= rx_data_stage[1] == 8'hD5;
      rx_status_good <= rx_data_stage[1][0] && rx_data_stage[1][2:1] == 2'b10 && rx_data_stage[1][3];
    end

  // The controller keeps its own count of the setting.
  logic unused_limit;
  assign unused_limit = ^delay_limit;
endmodule
