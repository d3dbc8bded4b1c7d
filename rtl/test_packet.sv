// Stored test packet, written from the core and sent once on each port of a mask.
module test_packet (
  // CORE SIDE
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             write_enable,
  input  logic [8:0]       write_addr,
  input  logic [31:0]      write_data,
  input  logic             send_request,       // held until send_ack
  input  logic [2:0]       send_mask,          // set with the request, stable until send_ack falls
  input  logic [10:0]      send_length,        // stable while requested
  output logic             send_ack,

  // TX SIDE
  input  logic             tx_clk,
  input  logic             tx_rst,             // core reset, TX side
  input  logic [2:0]       port_up,
  input  logic [2:0]       port_lost,
  output logic [2:0]       stored_dropped,     // pulses, a send given up at a port loss
  output logic [2:0]       stored_pending,
  output logic [10:0]      stored_bytes,
  input  logic [2:0]       stored_rd_en,
  input  logic [2:0][8:0]  stored_rd_addr,
  output logic [31:0]      stored_rd_data,
  input  logic [2:0]       stored_done
);
  // HANDSHAKE
  // Four phases: the core holds the request until it sees the TX side busy,
  // and the TX side stays busy until every port is done and the request has
  // gone. Both synchronizers reset to one, so a core reset drops a send
  // instead of repeating it. The TX side follows the core reset alone, so a
  // port's own resets never drop a send that it has taken. A port waits
  // while it is down for its own reset and gives the send up once it is lost.
  logic       request_core, request_seen, busy;
  logic [2:0] pending;
  logic       owner_valid;
  logic [1:0] owner;

  // The request leaves one core cycle after the mask is set, so the mask and
  // length have settled a core cycle before the request flop changes and are
  // taken two TX edges after the request is first sampled. Their paths may
  // therefore take one core and two TX periods, whatever the request's own
  // delay.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) request_core <= 1'b0;
    else          request_core <= send_request;

  sync_bit #(.RESET_VALUE(1'b1)) request_sync (.clk(tx_clk), .rst(tx_rst), .d(request_core), .q(request_seen));
  sync_bit #(.RESET_VALUE(1'b1)) ack_sync (.clk(core_clk), .rst(core_rst), .d(busy), .q(send_ack));

`ifndef SYNTHESIS
  logic [13:0] settings_last;

  always @(posedge core_clk) begin
    if (!core_rst && (request_core || send_ack) && {send_mask, send_length} != settings_last)
      $error("test_packet: mask or length changed while the send was requested");
    if (!core_rst && (request_core || send_ack) && write_enable)
      $error("test_packet: memory written while the send was requested");
    settings_last <= {send_mask, send_length};
  end
`endif

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      busy         <= 1'b1;
      pending        <= '0;
      stored_bytes   <= '0;
      stored_dropped <= '0;
    end else begin
      if (!busy && request_seen) begin
        busy           <= 1'b1;
        pending        <= send_mask & ~port_lost;
        stored_bytes   <= send_length;
        stored_dropped <= send_mask & port_lost;
      end else begin
        if (busy && pending == 0 && !request_seen) busy <= 1'b0;
        pending        <= pending & ~stored_done & ~port_lost;
        stored_dropped <= pending & port_lost & ~(stored_done & port_up);
      end
    end

  // MEMORY OWNER
  // One port at a time reads the memory, the lowest pending port first.
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      owner_valid <= 1'b0;
      owner       <= '0;
    end else if (owner_valid) begin
      if (!pending[owner]) owner_valid <= 1'b0;
    end else if (pending != 0) begin
      owner_valid <= 1'b1;
      owner       <= pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd2;
    end

  always_comb
    for (int port = 0; port < 3; port++)
      stored_pending[port] = pending[port] && owner_valid && owner == 2'(port);

  // MEMORY
  logic       read_enable;
  logic [8:0] read_addr;

  assign read_enable = owner_valid && stored_rd_en[owner];
  assign read_addr   = stored_rd_addr[owner];

  sdp_ram #(.WIDTH(32), .DEPTH(512)) packet_ram (
    .wr_clk(core_clk), .wr_en(write_enable), .wr_addr(write_addr), .wr_data(write_data),
    .rd_clk(tx_clk), .rd_en(read_enable), .rd_addr(read_addr), .rd_data(stored_rd_data));
endmodule
