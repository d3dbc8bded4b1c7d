// Placed and routed on its own to time one link receiver and skew buffer in context.
module link_fit_top (
  input  logic       ref_clk,                // 40 MHz, LVDS
  input  logic       reset_n,
  input  logic [3:0] lane,                   // LVDS
  input  logic       in_service,
  input  logic       service_start,
  output logic       ready,
  output logic [3:0] crc_error,
  output logic       sync_lost,
  output logic       hb_error,
  output logic [7:0] signature
);
  import tpc_pkg::*;

  // CLOCKS AND RESETS

  logic pll_edge, core_clk, locked, eclk, word_clk, word_rst, core_rst;

  // VCO 400 MHz, 200 MHz on CLKOP with feedback from it, 80 MHz on CLKOS
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(pll_edge), .CLKOP(pll_edge), .CLKOS(core_clk), .LOCK(locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  ECLKSYNCB u_eclk_sync (.ECLKI(pll_edge), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF u_divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk));

  reset_sync u_word_reset (.clk(word_clk), .rst_in(!reset_n || !locked), .rst_out(word_rst));
  reset_sync u_core_reset (.clk(core_clk), .rst_in(!reset_n || !locked), .rst_out(core_rst));

  // SLOT SEQUENCE

  logic [4:0]  cycle;
  logic [31:0] sample;
  logic        service_core, start_core;
  slot_t       slot;
  logic        slot_stale, slot_epoch;

  sync_bit u_service_sync (.clk(core_clk), .rst(core_rst), .d(in_service), .q(service_core));
  sync_bit u_start_sync (.clk(core_clk), .rst(core_rst), .d(service_start), .q(start_core));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      cycle  <= '0;
      sample <= '0;
      slot   <= '0;
      slot_stale <= 1'b0;
      slot_epoch <= 1'b0;
    end else begin
      cycle                <= (cycle == 5'(CORE_CYCLES_PER_SAMPLE - 1)) ? '0 : cycle + 1'b1;
      slot.tick            <= cycle == 0;
      if (cycle == 0) sample <= sample + 1'b1;
      slot.sample          <= sample;
      slot.pos.frame_start <= sample[8:0] == 0;
      slot_stale           <= sample[8:0] < 9'(STALE_SAMPLES);
      slot_epoch           <= sample[9];
      slot.pos.sample_in_frame <= {3'b0, sample[8:0]};
      slot.in_service      <= {8{service_core}};
      slot.service_start   <= {8{start_core}};
    end

  // UNIT UNDER TEST

  logic       out_valid;
  raw_group_t out_group;

  link_ooc_top u_unit (
    .eclk(eclk), .word_clk(word_clk), .word_rst(word_rst), .lane(lane), .epoch(slot_epoch),
    .core_clk(core_clk), .core_rst(core_rst), .slot(slot), .slot_stale(slot_stale), .slot_epoch(slot_epoch),
    .ready(ready), .crc_error(crc_error), .sync_lost(sync_lost),
    .out_valid(out_valid), .out_group(out_group), .hb_error(hb_error)
  );

  // Every output bit reaches a pin through a registered fold, so nothing is trimmed.
  logic [$bits(raw_group_t)-1:0] group_bits;

  assign group_bits = out_group;

  always_ff @(posedge core_clk)
    if (out_valid)
      for (int i = 0; i < 8; i++) begin
        logic fold;
        fold = 1'b0;
        for (int j = i; j < $bits(raw_group_t); j += 8) fold ^= group_bits[j];
        signature[i] <= signature[i] ^ fold;
      end
endmodule
