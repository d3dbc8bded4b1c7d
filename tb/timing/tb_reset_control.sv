module tb_reset_control;
  // CHECK BOOKKEEPING
  int    errors = 0;
  int    checks = 0;
  bit    bad_lock, bad_tx_lock;
  string phase_name = "start";

  initial begin
    bad_lock    = $test$plusargs("bad_lock");
    bad_tx_lock = $test$plusargs("bad_tx_lock");
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %t %s: %s", $realtime, phase_name, message);
  endtask

  // CLOCKS
  logic       osc_clk = 1'b0, core_clk = 1'b0, tx_clk = 1'b0;
  logic       word_clk_left = 1'b0, word_clk_right = 1'b0;
  logic [2:0] rx_clk = '0;
  bit   [2:0] rx_running = 3'b111;

  always #12.5 osc_clk = !osc_clk;
  always #6.25 core_clk = !core_clk;
  always #4 tx_clk = !tx_clk;
  always #5 word_clk_left = !word_clk_left;
  always #5.05 word_clk_right = !word_clk_right;
  always #4.01 if (rx_running[0]) rx_clk[0] = !rx_clk[0];
  always #4.02 if (rx_running[1]) rx_clk[1] = !rx_clk[1];
  always #3.99 if (rx_running[2]) rx_clk[2] = !rx_clk[2];

  // DEVICE UNDER TEST
  // The locks the testbench holds as true, and what reaches the device. With
  // +bad_lock the reference chain's main lock is wired high, and with
  // +bad_tx_lock its TX lock, so the device releases resets while that PLL is
  // still locking.
  logic [1:0] main_locked_true = '0, tx_locked_true = '0;
  logic [1:0] main_locked, tx_locked;
  logic       use_local = 1'b0;
  logic       word_clk_ready = 1'b1;
  logic [6:0] domain_reset = '0;
  logic [7:0] link_reset = '0;
  logic       retrain = 1'b0;
  logic       core_rst, osc_rst, word_rst_left, word_rst_right, tx_rst;
  logic [7:0] link_rst;
  logic [2:0] rx_rst;
  logic       core_request, tx_request, word_request_left, word_request_right;
  logic [6:0] domain_block;
  logic [2:0] watchdog_block, rx_stopped = '0;

  assign main_locked = bad_lock ? {main_locked_true[1], 1'b1} : main_locked_true;
  assign tx_locked   = bad_tx_lock ? {tx_locked_true[1], 1'b1} : tx_locked_true;

  reset_control dut (.*);

  // DOMAINS
  // 0 word left, 1 word right, 2 core, 3 tx, 4 to 6 rx, as the DOMAIN_RESET bits
  localparam int DOMAINS = 7;
  logic [DOMAINS-1:0] domain_rst, domain_clk;

  assign domain_rst = {rx_rst, tx_rst, core_rst, word_rst_right, word_rst_left};
  assign domain_clk = {rx_clk, tx_clk, core_clk, word_clk_right, word_clk_left};

  // Lock state that a release needs: the PLL feeding the domain locked and
  // the choice unchanged, both since this time. The core and word clocks
  // need the chosen main PLL, tx_clk and rx_clk both PLLs of the chain.
  realtime main_steady_since = 0, chain_steady_since = 0;
  bit      chosen_main, chosen_tx;

  assign chosen_main = main_locked_true[use_local];
  assign chosen_tx   = main_locked_true[use_local] && tx_locked_true[use_local];

  // Each time is taken in a loop that waits for its event, because an
  // always block with an event list and no delay becomes combinational
  // logic in this simulator, and a time set in it never moves.
  initial forever begin
    @(chosen_main or use_local);
    main_steady_since = $realtime;
  end

  initial forever begin
    @(chosen_tx or use_local);
    chain_steady_since = $realtime;
  end

  // Monitor domain resets seen
  int monitor_resets = 0;

  always @(posedge osc_rst) monitor_resets++;

  // Monitor domain release, 16 or more cycles of its clock after both
  // oscillator PLLs are locked
  realtime osc_chain_since = 0;
  bit      osc_chain;

  assign osc_chain = main_locked_true[1] && tx_locked_true[1];

  initial forever begin
    @(osc_chain);
    osc_chain_since = $realtime;
  end

  always @(negedge osc_rst) begin
    checks++;
    if ($realtime - osc_chain_since < 400.0)
      fail($sformatf("osc_clk released %0.1f ns after the oscillator chain locked", $realtime - osc_chain_since));
  end

  // Each domain: cycles since its request ended, time of its last release
  int      quiet_cycles[DOMAINS];
  realtime released_at[DOMAINS];
  realtime last_edge[DOMAINS];
  bit      requested[DOMAINS];

  always_comb begin
    requested[0] = word_request_left;
    requested[1] = word_request_right;
    requested[2] = core_request;
    requested[3] = tx_request;
    for (int port = 0; port < 3; port++) requested[4 + port] = dut.tx_hold || dut.domain_request[4 + port];
  end

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    always @(posedge domain_clk[domain]) begin
      last_edge[domain] = $realtime;
      if (requested[domain]) quiet_cycles[domain] = 0;
      else                   quiet_cycles[domain]++;
    end

    // Asserted with the request, in the same time step
    always @(posedge requested[domain]) begin
      #0.01;
      checks++;
      if (!domain_rst[domain]) fail($sformatf("domain %0d not in reset with its request", domain));
    end

    // Released on a clock edge, 16 or more cycles after the request, and
    // only from a locked chain under a steady choice
    always @(negedge domain_rst[domain]) begin
      released_at[domain] = $realtime;
      checks += 3;
      if ($realtime != last_edge[domain]) fail($sformatf("domain %0d released off its clock edge", domain));
      if (quiet_cycles[domain] < 16)
        fail($sformatf("domain %0d released %0d cycles after its request", domain, quiet_cycles[domain]));
      if (domain <= 2 && (!chosen_main || $realtime - main_steady_since < 800.0))
        fail($sformatf("domain %0d released %0.1f ns after the chosen main PLL locked", domain,
                       chosen_main ? $realtime - main_steady_since : -1.0));
      if (domain >= 3 && (!chosen_tx || $realtime - chain_steady_since < 800.0) && !dut.domain_request[domain])
        fail($sformatf("domain %0d released %0.1f ns after the chosen TX PLL locked", domain,
                       chosen_tx ? $realtime - chain_steady_since : -1.0));
    end
  end

  // BLOCK ORDER
  // A requested reset is asserted only under its block flag, at least five core cycles after the
  // flag, and the flag falls only once the reset has been released.
  realtime blocked_at[DOMAINS];

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_block
    always @(posedge domain_block[domain]) blocked_at[domain] = $realtime;

    always @(posedge dut.domain_request[domain]) begin
      #0.01;
      checks++;
      if (!domain_block[domain] || $realtime - blocked_at[domain] < 5 * 12.5)
        fail($sformatf("domain %0d requested %0.1f ns after its block", domain, $realtime - blocked_at[domain]));
    end

    always @(negedge domain_block[domain]) begin
      checks++;
      if (domain_rst[domain]) fail($sformatf("domain %0d unblocked while in reset", domain));
    end
  end

  for (genvar port = 0; port < 3; port++) begin : g_watchdog_block
    always @(negedge watchdog_block[port]) begin
      checks++;
      if (rx_rst[port]) fail($sformatf("port %0d unblocked by its watchdog while in reset", port));
    end
  end

  // STEPS
  task automatic expect_held(logic [DOMAINS-1:0] domains, string what);
    checks++;
    if ((domain_rst & domains) != domains) fail($sformatf("%s: resets %b, expected %b held", what, domain_rst, domains));
  endtask

  task automatic expect_free(logic [DOMAINS-1:0] domains, string what);
    checks++;
    if ((domain_rst & domains) != 0) fail($sformatf("%s: resets %b, expected %b free", what, domain_rst, domains));
  endtask

  // Watches every domain for a while and fails on a reset outside the mask.
  task automatic watch_others(logic [DOMAINS-1:0] allowed, realtime span, string what);
    realtime finish;
    logic [DOMAINS-1:0] seen;

    finish = $realtime + span;
    seen = '0;
    while ($realtime < finish) begin
      #1 seen |= domain_rst;
    end
    checks++;
    if ((seen & ~allowed) != 0) fail($sformatf("%s: domains %b reset, only %b allowed", what, seen, allowed));
  endtask

  task automatic request_domains(logic [6:0] bits);
    @(posedge core_clk) #1 domain_reset = bits;
    @(posedge core_clk) #1 domain_reset = '0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Power-up: the oscillator chain locks first, the reference chain is
    // chosen and still locking, so every domain it feeds stays in reset. Its
    // TX PLL locks late, which holds tx_clk and rx_clk alone.
    phase_name = "power-up";
    #300;
    main_locked_true[1] = 1'b1;
    checks++;
    if (!osc_rst) fail("monitor domain free before the oscillator chain locked");
    #200 tx_locked_true[1] = 1'b1;
    #5000;
    expect_free(0, "");
    checks++;
    if (osc_rst) fail("monitor domain held after the oscillator chain locked");
    expect_held(7'b111_1111, "reference chain still locking");

    main_locked_true[0] = 1'b1;
    #3000;
    expect_free(7'b000_0111, "reference main PLL locked");
    expect_held(7'b111_1000, "reference TX PLL still locking");
    tx_locked_true[0] = 1'b1;
    #3000;
    expect_free(7'b111_1111, "both reference PLLs locked");

    // Release order after a lock: tx_clk, core_clk, then the word clocks
    phase_name = "release order";
    main_locked_true[0] = 1'b0;
    #700;
    expect_held(7'b111_1111, "reference main PLL lost");
    main_locked_true[0] = 1'b1;
    #3000;
    checks += 3;
    if (released_at[2] - released_at[3] < 50.0) fail("core not released 50 ns after tx_clk");
    if (released_at[0] - released_at[2] < 50.0) fail("left word clock not released 50 ns after the core");
    if (released_at[1] - released_at[2] < 50.0) fail("right word clock not released 50 ns after the core");
    for (int port = 0; port < 3; port++) begin
      checks++;
      if (released_at[2] <= released_at[4 + port]) fail($sformatf("rx_clk %0d released after the core", port));
    end

    // Both PLLs of the chosen chain lost, and the TX PLL locks again 5 us
    // after the main PLL: the core and word clocks leave reset without it.
    phase_name = "TX PLL locks late";
    main_locked_true[0] = 1'b0;
    tx_locked_true[0] = 1'b0;
    #700;
    expect_held(7'b111_1111, "reference chain lost");
    main_locked_true[0] = 1'b1;
    #2000;
    expect_free(7'b000_0111, "reference main PLL locked again");
    expect_held(7'b111_1000, "reference TX PLL still locking");
    #3000;
    expect_held(7'b111_1000, "reference TX PLL still locking");
    tx_locked_true[0] = 1'b1;
    #500;
    expect_held(7'b111_1000, "reference TX PLL locked for less than 32 cycles");
    #2500;
    expect_free(7'b111_1111, "reference TX PLL locked again");
    checks++;
    if (released_at[3] - released_at[2] < 3000.0) fail("tx_clk not held until its PLL locked");

    // The choice moving while held delays the release
    phase_name = "unsteady choice";
    main_locked_true[0] = 1'b0;
    #700 main_locked_true[0] = 1'b1;
    repeat (6) begin
      #400 use_local = !use_local;
    end
    expect_held(7'b111_1111, "choice still moving");
    #3000;
    expect_free(7'b111_1111, "choice steady");

    // A switch between two locked chains resets nothing, and neither does the
    // loss of lock of the chain not chosen.
    phase_name = "switch";
    fork
      watch_others('0, 4000, "switch between locked chains");
      begin
        #500 use_local = 1'b1;
        #1000 main_locked_true[0] = 1'b0;
        #1000 main_locked_true[0] = 1'b1;
      end
    join
    #2000;

    // A reference that stops loses its PLLs' lock at once, and the switch to
    // the oscillator that follows within 275 ns resets nothing.
    phase_name = "reference stops";
    use_local = 1'b0;
    #2000;
    fork
      watch_others('0, 4000, "reference lost and switched away from");
      begin
        #200 main_locked_true[0] = 1'b0;
        tx_locked_true[0] = 1'b0;
        #275 use_local = 1'b1;
        #2000 main_locked_true[0] = 1'b1;
        tx_locked_true[0] = 1'b1;
      end
    join

    // Loss of the chosen oscillator TX PLL holds tx_clk and rx_clk, not the core
    phase_name = "TX PLL lost";
    fork
      watch_others(7'b111_1000, 4000, "TX PLL lost");
      begin
        #200 tx_locked_true[1] = 1'b0;
        #800 expect_held(7'b111_1000, "chosen TX PLL lost");
        tx_locked_true[1] = 1'b1;
      end
    join
    expect_free(7'b111_1111, "TX PLL back");
    use_local = 1'b0;
    #2000;

    // Each DOMAIN_RESET bit alone, in mid-run
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [DOMAINS-1:0] allowed;

      phase_name = $sformatf("DOMAIN_RESET bit %0d", bit_index);
      allowed = 7'(1 << bit_index);
      fork
        watch_others(allowed, 2000, "one domain");
        request_domains(7'(1 << bit_index));
      join
      expect_free(7'b111_1111, "after the domain reset");
    end

    // All bits together
    phase_name = "every bit";
    request_domains(7'h7F);
    #80 expect_held(7'b111_1111, "every bit");
    #2000 expect_free(7'b111_1111, "after every bit");

    // A port whose clock is stopped stays in reset until 16 cycles after it returns.
    phase_name = "stopped rx_clk";
    rx_running[1] = 1'b0;
    #20;
    request_domains(7'b010_0000);
    #5000 expect_held(7'b010_0000, "rx_clk 1 stopped");
    rx_running[1] = 1'b1;
    #2000 expect_free(7'b111_1111, "rx_clk 1 running again");

    // The watchdog of port 2 fires on a stopped clock and resets that RX domain alone, under its
    // block, until 16 cycles after the clock returns.
    phase_name = "RX clock watchdog";
    rx_running[2] = 1'b0;
    @(posedge tx_clk) #1 rx_stopped[2] = 1'b1;
    #20;
    checks++;
    if (!watchdog_block[2] || rx_rst[2]) fail("watchdog block not set ahead of the RX reset");
    #100 expect_held(7'b100_0000, "watchdog of port 2");
    #3000 expect_held(7'b100_0000, "rx_clk 2 stopped");
    rx_running[2] = 1'b1;
    #200 rx_stopped[2] = 1'b0;
    #2000 expect_free(7'b111_1111, "rx_clk 2 running again");
    checks++;
    if (watchdog_block[2]) fail("watchdog block still set after the release");

    // Links and the edge clock start
    phase_name = "links";
    @(posedge core_clk) #1 link_reset = 8'h10;
    @(posedge core_clk) #1 link_reset = '0;
    #3;
    checks++;
    if (link_rst != 8'h10 || word_rst_right) fail($sformatf("LINK_RESET of link 4 gave link resets %b", link_rst));
    #200;
    checks++;
    if (link_rst != 0) fail("link 4 still in reset");
    @(posedge core_clk) #1 word_clk_ready = 1'b0;
    @(posedge core_clk) #1 word_clk_ready = 1'b1;
    #5;
    expect_held(7'b000_0011, "edge clock restart");
    checks++;
    if (link_rst != 8'hFF) fail("edge clock restart did not reset every link");
    #1000 expect_free(7'b111_1111, "after the edge clock restart");

    // The power-up reset is not repeated: a loss of the oscillator chain
    // while the reference is chosen resets nothing, the monitor included.
    phase_name = "oscillator chain lost";
    monitor_resets = 0;
    fork
      watch_others('0, 4000, "oscillator chain lost, not chosen");
      begin
        #200 main_locked_true[1] = 1'b0;
        tx_locked_true[1] = 1'b0;
        #1000 main_locked_true[1] = 1'b1;
        #500 tx_locked_true[1] = 1'b1;
      end
    join
    checks++;
    if (monitor_resets != 0) fail("monitor domain reset after power-up");

    $display("checks %0d", checks);
    if (errors == 0) begin
      $display("PASS tb_reset_control");
      $finish;
    end else begin
      $display("FAIL tb_reset_control: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("FAIL tb_reset_control: time-out in phase %s", phase_name);
    $fatal(1);
  end
endmodule
