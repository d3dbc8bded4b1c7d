// Domain reset plan of a case, and checks that no interface takes a transfer in reset.
package tb_reset_pkg;

  localparam int DOMAIN_CORE = 2;
  localparam int DOMAIN_TX = 3;
  localparam int DOMAIN_RX = 4;            // bits 4 to 6, one per port
  localparam int OTHER_SIDE_EDGES = 2;     // edges a synchronized reset takes to reach the far side

  // A reset that the case requests grants the far side no edges: its end of every FIFO, and the
  // RX side of each port's request path, must already refuse at the first far edge at which the
  // reset is asserted, and until the last. The power-on reset keeps the two edges of a reset that
  // is not blocked ahead.
  bit      strict_resets;

  // PLAN
  bit      plan_loaded;
  realtime first_request_ns = -1;          // earliest reset request of the case
  logic [6:0] domains_planned = '0;
  logic [7:0] links_planned = '0;          // LINK_RESET and the word clock sides
  realtime rx_request_ns [3] = '{-1.0, -1.0, -1.0};
  realtime rx_executed_ns [3];             // the model's time of the receiver reset
  int      replies_to_drop;

  // OBSERVED
  int      reset_errors;
  logic    port_rx_reset [3];
  logic    port_tx_reset [3];
  int      rx_cut [3];                     // requests under way when the receiver reset came
  int      rx_first [3];                   // requests starting in the first cycle after it
  int      domains_seen [7];
  int      links_seen [8];
  int      tx_first_take [3];              // TX cycles from the release to the first packet word
  int      drop_counts [3];                // dropped-request counter events by port
  int      second_request_port = -1;       // port that gets a request while its last one is open
  bit      second_request_open;            // that port's first request was open at the second's start

  function automatic void load_plan(input string path);
    int     file;
    string  line, name;
    longint at, executed;
    logic [31:0] value;

    file = $fopen({path, "/resets.txt"}, "r");
    if (file == 0) $fatal(1, "tb_reset_checks: cannot open %s/resets.txt", path);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %d %h %d", name, at, value, executed) != 4) $fatal(1, "resets.txt: bad line %s", line);
      if (first_request_ns < 0 || at < first_request_ns) first_request_ns = at;
      case (name)
        "domain_reset": begin
          domains_planned |= value[6:0];
          if (value[0]) links_planned[3:0] = 4'hF;
          if (value[1]) links_planned[7:4] = 4'hF;
          if (value[DOMAIN_CORE]) replies_to_drop++;
          for (int port = 0; port < 3; port++)
            if (value[DOMAIN_RX + port]) begin
              rx_request_ns[port] = at;
              rx_executed_ns[port] = executed;
            end
        end
        "link_reset": links_planned |= value[7:0];
        default: $fatal(1, "resets.txt: unknown register %s", name);
      endcase
    end
    $fclose(file);
    foreach (tx_first_take[port]) tx_first_take[port] = -1;
    strict_resets = 1'b1;
    plan_loaded = 1'b1;
  endfunction

  int shown [string];                      // messages printed, by text

  function automatic void reset_error(input string text);
    reset_errors++;
    if (!shown.exists(text)) shown[text] = 0;
    if (shown[text] < 3) $display("[%0t] reset check: %s", $realtime, text);
    shown[text]++;
  endfunction

  // A reset counts from the first request on, so the power-on reset is left out.
  function automatic bit after_request();
    return first_request_ns >= 0 && $realtime >= first_request_ns;
  endfunction

  function automatic int reset_report(input string name);
    int errors;
    string seen;

    errors = reset_errors;
    seen = "";
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      seen = {seen, $sformatf(" %0d", domains_seen[bit_index])};
      if (bit_index < 2) continue;
      if (domains_planned[bit_index] && domains_seen[bit_index] == 0) begin
        errors++;
        $display("case %s: reset check: DOMAIN_RESET bit %0d written, no reset of that domain seen",
                 name, bit_index);
      end
      if (!domains_planned[bit_index] && domains_seen[bit_index] != 0) begin
        errors++;
        $display("case %s: reset check: domain of DOMAIN_RESET bit %0d reset without a request",
                 name, bit_index);
      end
    end
    foreach (links_seen[link]) begin
      if (first_request_ns < 0) break;
      if (links_planned[link] != (links_seen[link] != 0)) begin
        errors++;
        $display("case %s: reset check: link %0d receiver reset %0d times, %0s", name, link,
                 links_seen[link], links_planned[link] ? "one expected" : "none expected");
      end
    end
    for (int port = 0; port < 3; port++) begin
      if (rx_request_ns[port] < 0) continue;
      if (rx_cut[port] != 1 || rx_first[port] != 1) begin
        errors++;
        $display("case %s: reset check: port %0d receiver reset met %0d requests under way, %0d started in its first cycle after it, one of each expected",
                 name, port, rx_cut[port], rx_first[port]);
      end
    end
    // SECOND REQUEST ON AN OPEN PORT
    if ($test$plusargs("second_request") && second_request_port < 0) begin
      errors++;
      $display("case %s: second request check: no second request was sent", name);
    end
    if (second_request_port >= 0) begin
      $display("case %s: second request on port %0d, first request open %0d, dropped-request counts %0d/%0d/%0d",
               name, second_request_port, second_request_open, drop_counts[0], drop_counts[1], drop_counts[2]);
      for (int port = 0; port < 3; port++) begin
        if (drop_counts[port] == (port == second_request_port)) continue;
        errors++;
        $display("case %s: second request check: port %0d counted %0d dropped requests, %0d expected",
                 name, port, drop_counts[port], port == second_request_port);
      end
      if (!second_request_open) begin
        errors++;
        $display("case %s: second request check: the first request was not open when the second started", name);
      end
    end

    $display("case %s: reset checks: %0d violations, resets seen by DOMAIN_RESET bit%0s, links %0d%0d%0d%0d%0d%0d%0d%0d, first packet word after a TX reset at cycle %0d/%0d/%0d",
             name, reset_errors, seen, links_seen[0], links_seen[1], links_seen[2], links_seen[3],
             links_seen[4], links_seen[5], links_seen[6], links_seen[7],
             tx_first_take[0], tx_first_take[1], tx_first_take[2]);
    return errors;
  endfunction

endpackage

// CLOCK-CROSSING FIFO
// Bound into every async_fifo. A reset of the far side reaches this side through a
// synchronizer, so the far side's reset is enforced from the third edge on.
module tb_fifo_reset_check (
  input logic wr_clk,
  input logic wr_rst,
  input logic wr_en,
  input logic wr_full,
  input logic rd_clk,
  input logic rd_rst,
  input logic rd_en,
  input logic rd_empty
);
  import tb_reset_pkg::*;

  int read_side_edges, write_side_edges;

  always @(posedge wr_clk) begin
    read_side_edges = rd_rst ? read_side_edges + 1 : 0;
    if (wr_en && !wr_full && (wr_rst || read_side_edges > OTHER_SIDE_EDGES))
      reset_error($sformatf("%m: write taken while the %0s side is in reset", wr_rst ? "write" : "read"));
    if (strict_resets && after_request() && rd_rst && !wr_full)
      reset_error($sformatf("%m: writer not blocked while the read side is in reset"));
  end

  always @(posedge rd_clk) begin
    write_side_edges = wr_rst ? write_side_edges + 1 : 0;
    if (rd_en && !rd_empty && (rd_rst || write_side_edges > OTHER_SIDE_EDGES))
      reset_error($sformatf("%m: read taken while the %0s side is in reset", rd_rst ? "read" : "write"));
    if (strict_resets && after_request() && wr_rst && !rd_empty)
      reset_error($sformatf("%m: reader not blocked while the write side is in reset"));
  end
endmodule

// ETHERNET PORT
// Bound into every eth_port. Packet words and register requests are refused in reset, and the
// receiver's first cycle after its reset is recorded.
module tb_port_reset_check #(
  parameter int PORT = 0
) (
  input logic tx_clk,
  input logic tx_rst,
  input logic pkt_valid,
  input logic pkt_ready,
  input logic rx_clk,
  input logic rx_rst,
  input logic rgmii_rx_ctl,
  input logic request_accept,
  input logic core_clk,
  input logic core_rst,
  input logic stage_free,
  input logic count_request_dropped
);
  import tb_reset_pkg::*;

  logic rx_release, tx_release;
  int   tx_cycles;

  always @(rx_rst) port_rx_reset[PORT] = rx_rst;
  always @(tx_rst) port_tx_reset[PORT] = tx_rst;

  always @(posedge rx_rst) if (after_request()) domains_seen[DOMAIN_RX + PORT]++;
  always @(posedge tx_rst) if (after_request() && PORT == 0) domains_seen[DOMAIN_TX]++;

  always @(posedge core_clk) if (count_request_dropped) drop_counts[PORT]++;

  always @(posedge rx_clk) begin
    if (rx_rst && request_accept) reset_error($sformatf("port %0d: request taken while its receiver is in reset", PORT));
    if (strict_resets && after_request() && core_rst && stage_free)
      reset_error($sformatf("port %0d: request path open while the core is in reset", PORT));
    if (strict_resets && after_request() && core_rst && request_accept)
      reset_error($sformatf("port %0d: request taken while the core is in reset", PORT));
    if (rx_release && !rx_rst && rgmii_rx_ctl && after_request()) rx_first[PORT]++;
    rx_release <= rx_rst;
  end

  always @(posedge tx_clk) begin
    if (tx_rst && pkt_valid && pkt_ready) reset_error($sformatf("port %0d: packet word taken while its TX side is in reset", PORT));
    if (tx_rst) begin
      tx_release <= after_request();
      tx_cycles = 0;
    end else if (tx_release) begin
      tx_cycles++;
      if (pkt_valid && pkt_ready) begin
        tx_first_take[PORT] = tx_cycles;
        tx_release <= 1'b0;
      end
    end
  end
endmodule

// REGISTER BLOCK
module tb_register_reset_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] req_valid,
  input logic [2:0] req_ready
);
  import tb_reset_pkg::*;

  always @(posedge rst) if (after_request()) domains_seen[DOMAIN_CORE]++;

  always @(posedge clk)
    if (rst && (req_valid & req_ready) != 0) reset_error("register block: request word taken while in reset");
endmodule

// LINK RECEIVER
module tb_link_reset_check #(
  parameter int ASIC = 0
) (
  input logic word_rst
);
  import tb_reset_pkg::*;

  always @(posedge word_rst) if (after_request()) links_seen[ASIC]++;
endmodule

module tb_reset_checks;
  import tb_reset_pkg::*;

  initial begin
    string path;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_reset_checks: +case=DIR missing");
    load_plan(path);
  end

`ifndef TB_NETLIST
  // Icarus has no bind, so its four-state runs go without these checks.
`ifndef __ICARUS__
  bind async_fifo tb_fifo_reset_check fifo_reset_check (.*);
  bind eth_port tb_port_reset_check #(.PORT(PORT)) port_reset_check (
    .tx_clk(tx_clk), .tx_rst(tx_rst), .pkt_valid(pkt_valid), .pkt_ready(pkt_ready),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rgmii_rx_ctl(rgmii_rx_ctl), .request_accept(request_accept),
    .core_clk(core_clk), .core_rst(core_rst), .stage_free(stage_free),
    .count_request_dropped(count_request_dropped));
  bind register_block tb_register_reset_check register_reset_check (
    .clk(clk), .rst(rst), .req_valid(req_valid), .req_ready(req_ready));
  bind link_rx tb_link_reset_check #(.ASIC(ASIC)) link_reset_check (.word_rst(word_rst));
`endif

  // TEST-ONLY FAULTS
  // With +bad_reset_accept every receiver takes a request while it is in reset, and port 0's
  // transmitter, the register block and port 0's request FIFO take a transfer in their
  // power-on reset. The checks above must report each of them.
  for (genvar port = 0; port < 3; port++) begin : g_bad
    initial if ($test$plusargs("bad_reset_accept")) forever begin
      wait (port_rx_reset[port] === 1'b1);
      force tb_top.board.g_port[port].port_unit.request_accept = 1'b1;
      wait (port_rx_reset[port] === 1'b0);
      release tb_top.board.g_port[port].port_unit.request_accept;
    end
  end

  initial if ($test$plusargs("bad_reset_accept")) begin
    wait (port_tx_reset[0] === 1'b1);
    force tb_top.board.g_port[0].port_unit.pkt_valid = 1'b1;
    force tb_top.board.g_port[0].port_unit.pkt_ready = 1'b1;
    wait (port_tx_reset[0] === 1'b0);
    release tb_top.board.g_port[0].port_unit.pkt_valid;
    release tb_top.board.g_port[0].port_unit.pkt_ready;
  end

  initial if ($test$plusargs("bad_reset_accept")) begin
    wait (tb_top.board.registers_rst === 1'b1);
    force tb_top.board.registers.req_valid = 3'b001;
    force tb_top.board.registers.req_ready = 3'b001;
    wait (tb_top.board.registers_rst === 1'b0);
    release tb_top.board.registers.req_valid;
    release tb_top.board.registers.req_ready;
  end

  initial if ($test$plusargs("bad_reset_accept")) begin
    wait (tb_top.board.g_port[0].port_unit.request.request_fifo.wr_rst === 1'b1);
    force tb_top.board.g_port[0].port_unit.request.request_fifo.wr_en = 1'b1;
    force tb_top.board.g_port[0].port_unit.request.request_fifo.wr_full = 1'b0;
    wait (tb_top.board.g_port[0].port_unit.request.request_fifo.wr_rst === 1'b0);
    release tb_top.board.g_port[0].port_unit.request.request_fifo.wr_en;
    release tb_top.board.g_port[0].port_unit.request.request_fifo.wr_full;
  end
`endif
endmodule
