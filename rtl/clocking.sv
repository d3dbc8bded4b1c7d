// PLLs, clock selection and edge clocks of the board.
module board_clocks (
  input  logic ref_clk,                // timing reference, dedicated input of the upper-left PLL
  input  logic osc_clk,                // local oscillator, dedicated input of the lower-left PLL
  input  logic use_local,              // asynchronous level, 1 runs everything from the oscillator

  output logic core_clk,
  output logic tx_clk,
  output logic eclk_left,
  output logic eclk_right,
  output logic word_clk_left,
  output logic word_clk_right,
  output logic word_clk_ready,         // core_clk domain, edge and word clocks aligned

  output logic ref_locked,
  output logic osc_locked,
  output logic ref_tx_locked,
  output logic osc_tx_locked
);
  logic [1:0] clk_200, clk_80, clk_40, clk_125;  // [0] reference chain, [1] oscillator chain
  logic [1:0] main_locked, tx_locked;
  logic [1:0] source;
  logic [1:0][3:0] unused_main;                  // spare outputs of the main PLLs
  logic [1:0][5:0] unused_tx;                    // spare outputs of the cascaded PLLs

  assign source = {osc_clk, ref_clk};

  // PLLS
  // Main PLL: 40 MHz x 5 = 200 MHz on CLKOP, VCO 200 x 2 = 400 MHz, CLKOS 400 / 5, CLKOS2 400 / 10.
  // Cascaded PLL: 40 MHz / 8 x 25 = 125 MHz, PFD 5 MHz, VCO 125 x 5 = 625 MHz.
  // A CPHASE of the divider minus one is zero phase.
  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
      .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
      .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0)
    ) main_pll (
      .CLKI(source[chain]), .CLKFB(clk_200[chain]),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
      .CLKOP(clk_200[chain]), .CLKOS(clk_80[chain]), .CLKOS2(clk_40[chain]),
      .CLKOS3(unused_main[chain][0]), .LOCK(main_locked[chain]), .INTLOCK(unused_main[chain][1]),
      .REFCLK(unused_main[chain][2]), .CLKINTFB(unused_main[chain][3]));

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
      .CLKI_DIV(8), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
    ) tx_pll (
      .CLKI(clk_40[chain]), .CLKFB(clk_125[chain]),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(clk_125[chain]), .CLKOS(unused_tx[chain][0]), .CLKOS2(unused_tx[chain][1]),
      .CLKOS3(unused_tx[chain][2]), .LOCK(tx_locked[chain]), .INTLOCK(unused_tx[chain][3]),
      .REFCLK(unused_tx[chain][4]), .CLKINTFB(unused_tx[chain][5]));
  end

  assign ref_locked = main_locked[0];
  assign osc_locked = main_locked[1];
  assign ref_tx_locked = tx_locked[0];
  assign osc_tx_locked = tx_locked[1];

  // GLOBAL CLOCK SELECTION
  // Both select inputs carry the same level, so CLK0 is chosen by 00 and CLK1 by 11.
  DCSC #(.DCSMODE("POS")) core_select (
    .CLK0(clk_80[0]), .CLK1(clk_80[1]), .SEL0(use_local), .SEL1(use_local), .MODESEL(1'b0),
    .DCSOUT(core_clk));

  DCSC #(.DCSMODE("POS")) tx_select (
    .CLK0(clk_125[0]), .CLK1(clk_125[1]), .SEL0(use_local), .SEL1(use_local), .MODESEL(1'b0),
    .DCSOUT(tx_clk));

  // EDGE CLOCKS
  // The bridge output reaches the edge clocks of banks 2, 3, 6 and 7, so one selected edge
  // clock serves both sides. One divider makes the word clock of both sides, because the
  // nextpnr packer puts two dividers of the same edge clock on the same site.
  logic eclk_bridged, eclk, word_clk, eclk_stop, divider_reset;

  ECLKBRIDGECS bridge (.CLK0(clk_200[0]), .CLK1(clk_200[1]), .SEL(use_local), .ECSOUT(eclk_bridged));
  ECLKSYNCB bridge_sync (.ECLKI(eclk_bridged), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(word_clk));

  assign eclk_left = eclk;
  assign eclk_right = eclk;
  assign word_clk_left = word_clk;
  assign word_clk_right = word_clk;

  // EDGE CLOCK START
  // The divider is reset while the edge clock is stopped, so the word clock starts on a known
  // edge clock phase and never gives a runt pulse. This runs after lock and again after every
  // switch of the clock source.
  logic [1:0] locked_core;
  logic       selected_locked, local_selected, local_selected_last;
  logic [5:0] start_count;

  // Each lock is synchronized alone and the choice is made behind the
  // synchronizers, because a multiplexer of asynchronous locks can glitch
  // while its select moves.
  for (genvar chain = 0; chain < 2; chain++) begin : g_lock
    sync_bit lock_sync (.clk(core_clk), .rst(1'b0), .d(main_locked[chain]), .q(locked_core[chain]));
  end
  sync_bit select_sync (.clk(core_clk), .rst(1'b0), .d(use_local), .q(local_selected));

  assign selected_locked = locked_core[local_selected];

  always_ff @(posedge core_clk) begin
    local_selected_last <= local_selected;
    if (!selected_locked || local_selected != local_selected_last) start_count <= '0;
    else if (start_count != '1) start_count <= start_count + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    eclk_stop      <= start_count >= 6'd8 && start_count < 6'd32;
    divider_reset  <= start_count >= 6'd16 && start_count < 6'd24;
    word_clk_ready <= start_count == '1;
  end
endmodule
