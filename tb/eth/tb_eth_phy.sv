module tb_eth_phy import tb_eth_pkg::*; (
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl,
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl
);
  bit link_up = 1'b0;
  bit clock_stopped = 1'b0;
  int corrupt_frame = -1;                       // wire frame whose byte 60 is flipped
  bit listening = 1'b0;                         // set once the port has seen its reset

  // RX CLOCK
  // Four periods of 8.001 ns and one of 8.000 ns average 8.0008 ns, which is
  // 100 ppm slower than tx_clk. RXC lags the data by 2 ns, the PHY's internal
  // delay, and by 2.25 ns more, which stands for the RXC insertion inside the
  // device that the simulation does not give. It balances the reset setting of
  // the data delay cells. Each delay stays below half a period, so no edge is
  // lost.
  logic phy_clk = 1'b0;
  logic phy_rxc = 1'b0;

  initial begin
    #3.3;
    for (int n = 0; ; n++) begin
      while (clock_stopped) #8.0;
      phy_clk = 1'b1;
      #4.0 phy_clk = 1'b0;
      if (n % 5 == 4) #4.0;
      else            #4.001;
    end
  end

  initial rgmii_rxc = 1'b0;
  always @(phy_clk) phy_rxc <= #2.0 phy_clk;
  always @(phy_rxc) rgmii_rxc <= #2.25 phy_rxc;

  // RECEIVE DIRECTION, PHY TO PORT
  typedef struct packed {
    logic [7:0] data;
    logic       dv;
    logic       er;
  } symbol_t;

  symbol_t symbols[$];
  symbol_t current;

  always @(phy_clk) begin
    if (phy_clk) begin
      if (symbols.size() != 0) current = symbols.pop_front();
      else                     current = '{data: {2{1'b1, 2'b10, link_up}}, dv: 1'b0, er: 1'b0};
      rgmii_rxd    <= current.data[3:0];
      rgmii_rx_ctl <= current.dv;
    end else begin
      rgmii_rxd    <= current.data[7:4];
      rgmii_rx_ctl <= current.dv ^ current.er;
    end
  end

  // Queues one frame (FCS included) behind any other. The frame is queued
  // without a time step, so frames from parallel callers never interleave.
  // RX_ER is raised on byte error_at of the frame when it is not negative.
  function automatic void send(input bytes_t frame, input int error_at = -1);
    for (int i = 0; i < 7; i++) symbols.push_back('{data: 8'h55, dv: 1'b1, er: 1'b0});
    symbols.push_back('{data: 8'hD5, dv: 1'b1, er: 1'b0});
    foreach (frame[i]) symbols.push_back('{data: frame[i], dv: 1'b1, er: i == error_at});
    for (int i = 0; i < 12; i++) symbols.push_back('{data: {2{1'b1, 2'b10, link_up}}, dv: 1'b0, er: 1'b0});
  endfunction

  // Raw bytes with RX_DV set, for broken preambles.
  function automatic void send_raw(input bytes_t raw);
    foreach (raw[i]) symbols.push_back('{data: raw[i], dv: 1'b1, er: 1'b0});
    for (int i = 0; i < 12; i++) symbols.push_back('{data: {2{1'b1, 2'b10, link_up}}, dv: 1'b0, er: 1'b0});
  endfunction

  function automatic bit idle();
    return symbols.size() == 0;
  endfunction

  // TRANSMIT DIRECTION, PORT TO PHY
  // Each nibble is sampled 2 ns after its TXC edge.
  Capture        frames[$];
  Capture        building;
  bit         in_frame = 1'b0;
  int         wire_count = 0;
  int         idle_bytes = 0;
  logic [3:0] low_nibble;
  logic       ctl_rise;
  realtime    rise_time;

  always @(posedge rgmii_txc) begin
    rise_time = $realtime;
    #2.0;
    low_nibble = rgmii_txd;
    ctl_rise   = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    #2.0;
    value = {rgmii_txd, low_nibble};
    if (!listening) begin
      idle_bytes = 0;
    end else if (ctl_rise) begin
      if (!in_frame) begin
        building = new;
        building.gap   = idle_bytes;
        building.start = rise_time;
        in_frame = 1'b1;
      end
      building.data.push_back(value);
      if (!rgmii_tx_ctl) building.error = 1'b1;
    end else begin
      if (in_frame) begin
        if (wire_count == corrupt_frame && building.data.size() > 60)
          building.data[60] = building.data[60] ^ 8'h10;
        frames.push_back(building);
        wire_count++;
        in_frame   = 1'b0;
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  function automatic int bytes_in_frame();
    return in_frame ? building.data.size() : 0;
  endfunction

  function automatic logic [15:0] frame_source_port();
    return in_frame && building.data.size() > 44 ? {building.data[42], building.data[43]} : 16'h0;
  endfunction
endmodule
