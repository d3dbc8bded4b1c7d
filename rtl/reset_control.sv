// Reset of every clock domain, held until the PLLs feeding it are locked under a steady clock choice.
module reset_control #(
  parameter int STABLE_CYCLES = 32,              // oscillator cycles of a steady clock choice
  parameter int STAGE_CYCLES  = 8,               // oscillator cycles between the domains' holds
  parameter int LOSS_CYCLES   = 16               // oscillator cycles of lost lock that set a hold
) (
  input  logic       core_clk,
  input  logic       osc_clk,
  input  logic       word_clk_left,
  input  logic       word_clk_right,
  input  logic       tx_clk,
  input  logic [2:0] rx_clk,
  input  logic [1:0] main_locked,                // asynchronous, [0] reference chain, [1] oscillator chain
  input  logic [1:0] tx_locked,                  // asynchronous, cascaded TX PLLs
  input  logic       use_local,                  // osc_clk domain, chosen chain
  input  logic       word_clk_ready,             // core domain, edge clock started
  input  logic [6:0] domain_reset,               // core domain pulses, DOMAIN_RESET bits
  input  logic [7:0] link_reset,                 // core domain
  input  logic       retrain,                    // core domain, every link
  input  logic [2:0] rx_stopped = '0,            // tx_clk, RX clock watchdog of each port
  output logic       core_rst,
  output logic       osc_rst,
  output logic       word_rst_left,
  output logic       word_rst_right,
  output logic [7:0] link_rst,                   // word clock of the link's side
  output logic       tx_rst,
  output logic [2:0] rx_rst,
  output logic       core_request,               // asynchronous, set with each domain reset
  output logic       tx_request,
  output logic       word_request_left,
  output logic       word_request_right,
  output logic [6:0] domain_block,               // core_clk flops, far ends refuse while set
  output logic [2:0] watchdog_block              // tx_clk flops, far ends of an RX watchdog reset
);
  localparam int STEADY_BITS = $clog2(STABLE_CYCLES + 2 * STAGE_CYCLES + 1);
  localparam int LOSS_BITS   = $clog2(LOSS_CYCLES + 1);

  // PLL LOCKS
  // Each lock is synchronized alone, and every choice or combination of
  // locks is made in a flop behind the synchronizers, because logic of
  // asynchronous locks can glitch while they or the choice move.
  logic [1:0] main_locked_osc, tx_locked_osc;

  for (genvar chain = 0; chain < 2; chain++) begin : g_lock
    sync_bit main_lock_sync (.clk(osc_clk), .rst(1'b0), .d(main_locked[chain]), .q(main_locked_osc[chain]));
    sync_bit tx_lock_sync (.clk(osc_clk), .rst(1'b0), .d(tx_locked[chain]), .q(tx_locked_osc[chain]));
  end

  // POWER-UP RESET
  // The oscillator chain alone ends it, so that the clock monitor runs when
  // the reference is absent. It is never asserted again, because a later
  // loss of lock is the holds' work and the monitor runs from the oscillator
  // ball.
  logic osc_chain_locked;
  logic power_reset;

  initial osc_chain_locked = 1'b0;

  always_ff @(posedge osc_clk)
    if (main_locked_osc[1] && tx_locked_osc[1]) osc_chain_locked <= 1'b1;

  assign power_reset = !osc_chain_locked;

  // MONITOR DOMAINS
  reset_domain osc_reset (.clk(osc_clk), .rst_request(power_reset), .rst(osc_rst));

  // PLL HOLDS
  logic                   main_ready, chain_ready, choice_last;
  logic [STEADY_BITS-1:0] main_steady, chain_steady;
  logic [LOSS_BITS-1:0]   main_lost, chain_lost;
  logic                   tx_hold, core_hold, word_hold;

  // A hold is set by a loss of lock of a PLL that feeds its domain and is
  // cleared once that PLL has stayed locked under one choice. The core and
  // word clocks run from the main PLL alone, so their holds never wait for
  // the TX PLL. A change of choice alone sets no hold. The loss must last
  // LOSS_CYCLES, longer than the clock monitor takes to switch away from a
  // reference that stopped (11 cycles), because the reference PLL loses
  // lock within a period of the stop and that case must switch clocks
  // without a reset.
  always_ff @(posedge osc_clk or posedge power_reset)
    if (power_reset) begin
      main_ready   <= 1'b0;
      chain_ready  <= 1'b0;
      choice_last  <= 1'b0;
      main_steady  <= '0;
      chain_steady <= '0;
      main_lost    <= '0;
      chain_lost   <= '0;
      tx_hold      <= 1'b1;
      core_hold    <= 1'b1;
      word_hold    <= 1'b1;
    end else begin
      main_ready  <= main_locked_osc[use_local];
      chain_ready <= main_locked_osc[use_local] && tx_locked_osc[use_local];
      choice_last <= use_local;

      if (!main_ready || use_local != choice_last) main_steady <= '0;
      else if (main_steady != '1)                  main_steady <= main_steady + 1'b1;
      if (!chain_ready || use_local != choice_last) chain_steady <= '0;
      else if (chain_steady != '1)                  chain_steady <= chain_steady + 1'b1;

      if (main_ready)                                main_lost <= '0;
      else if (main_lost != LOSS_BITS'(LOSS_CYCLES)) main_lost <= main_lost + 1'b1;
      if (chain_ready)                                 chain_lost <= '0;
      else if (chain_lost != LOSS_BITS'(LOSS_CYCLES)) chain_lost <= chain_lost + 1'b1;

      if (chain_lost == LOSS_BITS'(LOSS_CYCLES))                               tx_hold <= 1'b1;
      else if (chain_ready && chain_steady >= STEADY_BITS'(STABLE_CYCLES))     tx_hold <= 1'b0;
      if (main_lost == LOSS_BITS'(LOSS_CYCLES))                                core_hold <= 1'b1;
      else if (main_ready && main_steady >= STEADY_BITS'(STABLE_CYCLES + STAGE_CYCLES))
        core_hold <= 1'b0;
      if (main_lost == LOSS_BITS'(LOSS_CYCLES))                                word_hold <= 1'b1;
      else if (main_ready && main_steady >= STEADY_BITS'(STABLE_CYCLES + 2 * STAGE_CYCLES))
        word_hold <= 1'b0;
    end

  // REGISTER REQUESTS
  // Each DOMAIN_RESET bit runs a sequencer that only the power-up reset
  // resets, so the core reset that it starts cannot cut it short. The block
  // flag is set at once, the request follows BLOCK_LEAD cycles later for one
  // cycle, and the flag is cleared once the domain's release has been seen
  // through a synchronizer.
  localparam int BLOCK_LEAD = 6;

  logic [6:0] domain_request, domain_held;

  assign domain_held = {rx_rst, tx_rst, core_rst, word_rst_right, word_rst_left};

  for (genvar domain = 0; domain < 7; domain++) begin : g_domain_sequence
    block_sequence #(.LEAD(BLOCK_LEAD)) steps (
      .clk(core_clk), .rst(power_reset), .start(domain_reset[domain]), .held(domain_held[domain]),
      .block(domain_block[domain]), .request(domain_request[domain]));
  end

  // RX CLOCK WATCHDOG
  // The same sequence on tx_clk, started when a port's watchdog fires. The
  // RX reset then lasts until the clock has returned and run its count.
  logic [2:0] watchdog_request, stopped_last;

  always_ff @(posedge tx_clk or posedge power_reset)
    if (power_reset) stopped_last <= '0;
    else             stopped_last <= rx_stopped;

  for (genvar port = 0; port < 3; port++) begin : g_watchdog_sequence
    block_sequence #(.LEAD(BLOCK_LEAD)) steps (
      .clk(tx_clk), .rst(power_reset), .start(rx_stopped[port] && !stopped_last[port]),
      .held(rx_rst[port]), .block(watchdog_block[port]), .request(watchdog_request[port]));
  end

  // DOMAIN RESETS
  // Every request is an OR of flops, so it has no glitch that could set a
  // reset by itself.
  assign core_request       = core_hold || domain_request[2];
  assign tx_request         = tx_hold || domain_request[3];
  assign word_request_left  = word_hold || !word_clk_ready || domain_request[0];
  assign word_request_right = word_hold || !word_clk_ready || domain_request[1];

  reset_domain core_reset (.clk(core_clk), .rst_request(core_request), .rst(core_rst));
  reset_domain tx_reset (.clk(tx_clk), .rst_request(tx_request), .rst(tx_rst));
  reset_domain word_left_reset (.clk(word_clk_left), .rst_request(word_request_left), .rst(word_rst_left));
  reset_domain word_right_reset (.clk(word_clk_right), .rst_request(word_request_right), .rst(word_rst_right));

  for (genvar port = 0; port < 3; port++) begin : g_rx
    reset_domain rx_reset (.clk(rx_clk[port]),
                           .rst_request(tx_hold || domain_request[4 + port] || watchdog_request[port]),
                           .rst(rx_rst[port]));
  end

  // LINK RESETS
  // A one-cycle request is enough because reset_sync sets its chain
  // asynchronously.
  logic [7:0] link_request, link_alone;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) link_request <= '0;
    else          link_request <= link_reset | {8{retrain}};

  for (genvar link = 0; link < 8; link++) begin : g_link
    if (link < 4) begin : g_left
      reset_sync link_reset_sync (.clk(word_clk_left), .rst_in(link_request[link]), .rst_out(link_alone[link]));
      assign link_rst[link] = word_rst_left || link_alone[link];
    end else begin : g_right
      reset_sync link_reset_sync (.clk(word_clk_right), .rst_in(link_request[link]), .rst_out(link_alone[link]));
      assign link_rst[link] = word_rst_right || link_alone[link];
    end
  end
endmodule
