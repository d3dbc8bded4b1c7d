// Network settings held on the core clock for the ports, with the TX clock copy.
module network_settings (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [47:0] dest_mac,                 // in force from a boundary
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,
  input  logic [31:0] source_ip,
  input  logic [3:0]  board_address,
  output logic        address_toggle,           // for the RX copies of the ports
  output logic [35:0] address_hold,             // port IP and board address

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic [47:0] tx_dest_mac,
  output logic [31:0] tx_dest_ip,
  output logic [15:0] tx_dest_port,
  output logic [31:0] tx_source_ip,             // board address added
  output logic [3:0]  tx_board_address
);
  localparam int WIDTH = 132;
  localparam int GUARD = 4;

  // PORT ADDRESS
  logic [WIDTH-1:0] wanted, hold, tx_copy;

  always_ff @(posedge core_clk)
    wanted <= {dest_mac, dest_ip, dest_port, source_ip + 32'(board_address), board_address};

  // HOLD REGISTER
  // After each flip of the toggle the hold register stays put for GUARD + 1
  // cycles, longer than a 125 MHz side takes to see the flip and load, so no
  // copy is taken while the register changes. The toggle also flips every
  // 1024 cycles without a load, because two flips made while an RX clock was
  // stopped cancel and would leave that copy stale.
  logic       toggle, send, loaded, update, differ;
  logic [9:0] age;                              // cycles since the last flip, saturating

  // The compare is registered, so a new setting loads one cycle later. It
  // cannot load a stale value, because hold stays put for GUARD cycles
  // after each load and differ is fresh again after one.
  always_ff @(posedge core_clk)
    differ <= wanted != hold;

  assign update = !send && age >= 10'(GUARD) && (!loaded || differ);

  always_ff @(posedge core_clk)
    if (update) hold <= wanted;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      toggle <= 1'b0;
      send   <= 1'b0;
      loaded <= 1'b0;
      age    <= '0;
    end else begin
      send <= update;
      if (update) loaded <= 1'b1;

      if (send || (age == '1 && !update)) begin
        toggle <= !toggle;
        age    <= '0;
      end else if (age != '1) begin
        age <= age + 1'b1;
      end
    end

  assign address_toggle = toggle;
  assign address_hold   = hold[35:0];

  // TX COPY
  settings_copy #(.WIDTH(WIDTH)) tx_side (.clk(tx_clk), .rst(tx_rst), .toggle, .hold, .copy(tx_copy));

  assign {tx_dest_mac, tx_dest_ip, tx_dest_port, tx_source_ip, tx_board_address} = tx_copy;
endmodule
