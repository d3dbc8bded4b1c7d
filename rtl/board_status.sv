// Status words of the board for the register read path, all on the core clock.
module board_status
  import tpc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,

  // LINKS
  input  logic                  word_clk_left,
  input  logic                  word_clk_right,
  input  logic                  word_rst_left,
  input  logic                  word_rst_right,
  input  logic [7:0][3:0][17:0] lane_status,       // word clocks
  input  logic [7:0]            link_ready,        // word clocks
  input  logic [7:0]            link_enable,       // in force
  input  slot_t                 slot,

  // CLOCKS AND TIMING
  input  logic                  use_local,         // oscillator clock
  input  logic [3:0]            pll_locked,        // asynchronous, ref, osc, ref TX, osc TX
  input  logic                  started,
  input  logic                  message_valid,
  input  logic [31:0]           message_count,

  // PORTS
  input  logic [2:0]            port_enable,       // in force
  input  logic [2:0]            rx_clock_running,  // tx_clk
  input  logic [2:0]            link_up,           // tx_clk
  input  logic [2:0]            port_up,           // tx_clk
  input  logic [2:0][6:0]       rx_delay_setting,
  input  logic [2:0]            rx_delay_moving,

  // READ
  input  logic [5:0]            read_index,        // stage D
  output logic [31:0]           read_value         // stage F
);
  localparam int SILENCE_BITS = 18;                // 3.28 ms of core cycles

  // LANE WORDS
  // Each side's 16 lane words reach a LUT memory of their own one at a time.
  // A read that meets the write of its word returns the old or the new word,
  // both whole.
  logic [1:0]       lane_write;
  logic [1:0][3:0]  lane_index;
  logic [1:0][17:0] lane_data;
  logic [1:0][17:0] lane_read;

  for (genvar side = 0; side < 2; side++) begin : g_side
    (* no_rw_check *) logic [17:0] memory [16];

    status_snapshot #(.WIDTH(18), .WORDS(16)) snapshot (
      .word_clk(side == 0 ? word_clk_left : word_clk_right),
      .word_rst(side == 0 ? word_rst_left : word_rst_right),
      .words(lane_status[4 * side +: 4]),
      .core_clk, .core_rst,
      .write(lane_write[side]), .write_index(lane_index[side]), .write_data(lane_data[side]));

    always_ff @(posedge core_clk) begin
      if (lane_write[side]) memory[lane_index[side]] <= lane_data[side];
      lane_read[side] <= memory[read_index[3:0]];
    end
  end

  // SYNCHRONIZED FLAGS
  logic [7:0] ready;
  logic [3:0] locked;
  logic       local_clock;
  logic [2:0] rx_clock_core, link_up_core, port_up_core;

  for (genvar link = 0; link < 8; link++) begin : g_ready
    sync_bit ready_sync (.clk(core_clk), .rst(core_rst), .d(link_ready[link]), .q(ready[link]));
  end

  for (genvar pll = 0; pll < 4; pll++) begin : g_lock
    sync_bit lock_sync (.clk(core_clk), .rst(core_rst), .d(pll_locked[pll]), .q(locked[pll]));
  end

  sync_bit local_sync (.clk(core_clk), .rst(core_rst), .d(use_local), .q(local_clock));

  for (genvar port = 0; port < 3; port++) begin : g_port
    sync_bit clock_sync (.clk(core_clk), .rst(core_rst), .d(rx_clock_running[port]), .q(rx_clock_core[port]));
    sync_bit link_sync (.clk(core_clk), .rst(core_rst), .d(link_up[port]), .q(link_up_core[port]));
    sync_bit up_sync (.clk(core_clk), .rst(core_rst), .d(port_up[port]), .q(port_up_core[port]));
  end

  // CORE WORDS
  logic [7:0]              in_service, out_of_service, invalid;
  logic                    frame_seen;
  logic [SILENCE_BITS:0]   silence;
  logic [31:0]             timing_count;
  logic [31:0]             link_word, clock_word;
  logic [2:0][31:0]        port_word;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      in_service     <= '0;
      out_of_service <= '0;
      invalid        <= '0;
      frame_seen     <= 1'b0;
      silence        <= (SILENCE_BITS+1)'(1) << SILENCE_BITS;
      timing_count   <= '0;
    end else begin
      if (slot.tick) begin
        in_service <= slot.in_service;
        if (slot.pos.frame_start) begin
          if (frame_seen) invalid <= out_of_service;
          out_of_service <= ~slot.in_service;
          frame_seen     <= 1'b1;
        end else begin
          out_of_service <= out_of_service | ~slot.in_service;
        end
      end

      if (message_valid) begin
        silence      <= '0;
        timing_count <= message_count;
      end else if (!silence[SILENCE_BITS]) begin
        silence <= silence + 1'b1;
      end
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      link_word  <= '0;
      clock_word <= '0;
      port_word  <= '0;
    end else begin
      link_word  <= {invalid, in_service, ~ready, link_enable};
      clock_word <= {22'd0, !silence[SILENCE_BITS], started, 3'd0, locked, local_clock};
      for (int port = 0; port < 3; port++)
        port_word[port] <= {16'd0, rx_delay_moving[port], rx_delay_setting[port], 4'd0,
                            port_up_core[port], link_up_core[port], rx_clock_core[port], port_enable[port]};
    end

  // READ PIPELINE
  logic [5:0]  index_e;
  logic [17:0] lane_e;
  logic [31:0] core_e;

  always_ff @(posedge core_clk) index_e <= read_index;

  assign lane_e = lane_read[index_e[4]];

  always_comb
    case (index_e[2:0])
      3'd0:    core_e = link_word;
      3'd1:    core_e = clock_word;
      3'd2:    core_e = timing_count;
      3'd3:    core_e = port_word[0];
      3'd4:    core_e = port_word[1];
      3'd5:    core_e = port_word[2];
      default: core_e = '0;
    endcase

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) read_value <= '0;
    else if (index_e[5]) read_value <= core_e;
    else read_value <= {8'd0, lane_e[17:10], 1'b0, lane_e[9:3], 2'd0, lane_e[2:1], 3'd0, lane_e[0]};

  logic unused;
  assign unused = ^{slot.sample, slot.service_start, index_e[3]};
endmodule
