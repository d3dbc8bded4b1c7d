// Top-level testbench: ASICs, timing system and PHYs around the real top level.
module tb_top #(
  parameter bit FULL_SETTINGS = 1'b0     // reset defaults, for the full-length cases
);
  import tpc_pkg::*;
  import tb_top_pkg::*;

  localparam settings_t SHORT_SETTINGS = '{
    hb_period:         13'd64,
    train_heartbeats:  8'd8,
    rejoin_heartbeats: 8'd2,
    skew_window:       6'd8,
    link_enable:       8'hFF,
    pre_samples:       3'd2,
    post_samples:      4'd3,
    max_cluster:       8'd64,
    payload_limit:     11'd1472,
    port_share:        SETTINGS_DEFAULT.port_share,
    deadline_us:       10'd500,
    min_pads:          6'd8,
    ped_shift:         4'd12,
    learn_shift:       4'd4,
    learn_samples:     16'd256,
    stuck_limit:       16'd1024,
    gap_limit:         32'd64,
    board_address:     4'd0
  };

  localparam settings_t BOARD_SETTINGS = FULL_SETTINGS ? SETTINGS_DEFAULT : SHORT_SETTINGS;
  localparam int        BOARD_RETURN_STABLE = FULL_SETTINGS ? 40000 : 4000;

  initial reset_period = int'(BOARD_SETTINGS.hb_period);

  // BOARD PINS
  logic        ref_clk, timing_data, osc_clk;
  logic [31:0] lane;
  logic [1:0]  asic_clk, asic_cmd;
  logic [2:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [2:0][3:0] rgmii_txd, rgmii_rxd;
  logic        mdc, phy_reset_n;
  wire         mdio;
  logic [3:0]  board_address, leds;

  assign board_address = 4'd0;

  // The synthesized netlist has the reset defaults built in and no parameters.
`ifdef TB_NETLIST
  initial if (!FULL_SETTINGS) $fatal(1, "tb_top: the netlist needs FULL_SETTINGS");

  tpc_top board (
`else
  tpc_top #(.RESET_SETTINGS(BOARD_SETTINGS), .RETURN_STABLE(BOARD_RETURN_STABLE)) board (
`endif
    .ref_clk_in     (ref_clk),
    .timing_data_in (timing_data),
    .osc_clk_in     (osc_clk),
    .lane_in        (lane),
    .asic_clk_out   (asic_clk),
    .asic_cmd_out   (asic_cmd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .board_address  (board_address),
    .leds           (leds));

  // TIMING SYSTEM
  tb_timing_system timing (.ref_clk(ref_clk), .timing_data(timing_data), .osc_clk(osc_clk));

  // ASICS
  for (genvar a = 0; a < 8; a++) begin : g_asic
    tb_asic #(.ASIC(a)) asic (
      .asic_clk (asic_clk[a / 4]),
      .command  (asic_cmd[a / 4]),
      .lane     (lane[4 * a +: 4]));
  end

  // ASIC CLOCK PHASES
  for (genvar g = 0; g < 2; g++) begin : g_asic_clock
    realtime last_edge = -1.0;

    always @(asic_clk[g]) begin
      if (last_edge >= 0.0 && !$isunknown(asic_clk[g])) check_asic_phase(g, !asic_clk[g], $realtime - last_edge);
      last_edge = $realtime;
    end
  end

  // PHYS
  for (genvar p = 0; p < 3; p++) begin : g_phy
    tb_rgmii_phy #(.PORT(p), .PPM(p == 0 ? 100.0 : (p == 1 ? -100.0 : 0.0))) phy (
      .txc    (rgmii_txc[p]),
      .txd    (rgmii_txd[p]),
      .tx_ctl (rgmii_tx_ctl[p]),
      .rxc    (rgmii_rxc[p]),
      .rxd    (rgmii_rxd[p]),
      .rx_ctl (rgmii_rx_ctl[p]));
  end

  // RESET CHECKS
  tb_reset_checks resets ();

  // DISPATCH TRACE
`ifndef TB_NETLIST
  tb_dispatch_trace dispatch_trace ();
`endif

  // TAG SWEEP
  // An untrained lane clears its tag records only 800 word cycles after its link's last restart
  // or reset, so the records of the samples before a loss of sync are still read. A tag write
  // that is not a record write is a sweep, and its cause lies one cycle before the write.
`ifndef TB_NETLIST
  for (genvar asic = 0; asic < 8; asic++) begin : g_sweep_check
    int   age = 0;                                   // word cycles since restart or reset
    logic [3:0] record_cause = '0;

    always @(posedge board.g_asic[asic].link.word_clk) begin
      for (int k = 0; k < 4; k++)
        if (board.g_asic[asic].link.buf_tag_we[k] && !record_cause[k] && age < 800)
          $error("link %0d lane %0d: tag record swept %0d word cycles after a restart", asic, k, age);
      for (int k = 0; k < 4; k++)
        record_cause[k] = board.g_asic[asic].link.record_step && board.g_asic[asic].link.current == 2'(k);
      if (board.g_asic[asic].link.word_rst || board.g_asic[asic].link.restart) age = 0;
      else if (age < 1000) age++;
    end
  end
`endif

  // RUN
  initial begin
    string   path, name;
    longint  end_ns;
    int      errors;

    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_top: +case=DIR missing");
    if (!$value$plusargs("end_ns=%d", end_ns)) $fatal(1, "tb_top: +end_ns=N missing");
    if (!$value$plusargs("name=%s", name)) name = path;
    load_expected(path);
    fork
      forever begin
        #1_000_000;
        $display("[%0t] %0d packets matched", $realtime, packets_matched);
        $fflush;
      end
    join_none
    #(end_ns * 1.0);
    requests_dropped += tb_reset_pkg::replies_to_drop;
    errors = final_report(name) + tb_reset_pkg::reset_report(name);
    if (errors != 0) $fatal(1, "case %s failed", name);
    $finish;
  end
endmodule
