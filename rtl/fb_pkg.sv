// Derandomizer sizes and the descriptors that cross from the core to the TX side.
package fb_pkg;

  // DERANDOMIZER
  localparam int ROWS = 10240;               // 64-bit rows, 80 KB
  localparam int ROW_BITS = 14;
  localparam int PACKET_OVERHEAD = 82;       // packet header plus wire overhead, bytes

  // DESCRIPTORS
  typedef enum logic [2:0] {
    DESC_HEARTBEAT = 3'd0,
    DESC_FLAGS     = 3'd1,
    DESC_TIMING    = 3'd2,
    DESC_SETTINGS  = 3'd3,
    DESC_PACKET    = 3'd4,
    DESC_RESTART   = 3'd5                    // written on the TX side when the core side restarts
  } desc_kind_t;

  typedef struct packed {
    desc_kind_t  kind;
    logic [32:0] data;
  } desc_t;

  // Frame flags in the order of packet header flag bits 4 to 1.
  typedef struct packed {
    logic restart;
    logic gap;
    logic local_clock;
    logic overflow;
  } frame_flags_t;

  typedef struct packed {
    frame_flags_t         flags;
    logic [7:0]           invalid_mask;
    logic [6:0]           packets;           // 0 for a frame sent as one empty packet
    logic [ROW_BITS-1:0]  rows;
  } desc_flags_t;

  // Between the two sides the budget field holds TX cycles left to the deadline, in pairs. Inside
  // the descriptor buffer of either side it holds the deadline itself on that side's own time
  // count, so that the time an entry waits there is taken off.
  typedef struct packed {
    logic [15:0] budget;
    logic [16:0] wire_bytes;
  } desc_timing_t;

  // DEADLINE STAMPS
  // Time is counted in units of 32 tx_clk cycles (256 ns). An entry older than EXPIRY_UNITS is
  // past any deadline (DEADLINE is at most 1,023 us, 127,875 cycles), so within the stamp's range
  // a deadline is never more than 2 * EXPIRY_UNITS behind.
  localparam int EXPIRY_UNITS = 4096;

  function automatic logic [15:0] stamp_deadline(input logic [11:0] budget_units, input logic [15:0] now_units);
    return now_units + 16'(budget_units);
  endfunction

  // The unit in progress is counted as spent, so the budget is never longer than the time left.
  // A deadline lies at most 4,095 units ahead, so bits 14:12 of what is left are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] budget_left(input logic [15:0] deadline, input logic [15:0] now_units,
                                              input logic expired);
    logic [15:0] left;
    left = deadline + ~now_units;
    return (expired || left[15]) ? 16'd0 : {left[11:0], 4'd0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    logic [20:0] zero;
    logic [7:0]  port_share;
    logic [3:0]  board_address;
  } desc_settings_t;

  typedef struct packed {
    logic                 zero;
    logic [ROW_BITS-1:0]  row;
    logic [8:0]           words;
    logic [8:0]           clusters;
  } desc_packet_t;

endpackage
