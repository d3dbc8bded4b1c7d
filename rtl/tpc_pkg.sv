// Sizes, formats and internal stream types shared by every unit.
package tpc_pkg;

  // SIZES
  localparam int ASICS = 8;
  localparam int PADS = 32;                  // per ASIC
  localparam int LANES = 4;                  // per ASIC
  localparam int PADS_PER_LANE = 8;
  localparam int GROUP_PADS = 4;
  localparam int GROUPS = PADS / GROUP_PADS;
  localparam int ADC_BITS = 10;
  localparam int VALUE_BITS = 12;            // corrected value, signed
  localparam int CORE_CYCLES_PER_SAMPLE = 20;
  localparam int WORD_CYCLES_PER_SAMPLE = 25;
  localparam int REF_CYCLES_PER_SAMPLE = 10;

  // LANE FRAME
  localparam int LANE_FRAME_BITS = 100;
  localparam logic [3:0] LANE_SYNC = 4'b1101;
  localparam int TAG_BITS = 7;
  localparam logic [7:0] CRC8_POLY = 8'h07;
  localparam logic [7:0] CRC8_INIT = 8'hFF;

  // ASIC COMMANDS
  localparam logic [2:0] CMD_SYNC = 3'd1;
  localparam logic [2:0] CMD_HEARTBEAT = 3'd2;
  localparam logic [2:0] CMD_TRAIN = 3'd3;
  localparam logic [2:0] CMD_RESET = 3'd4;
  localparam logic [3:0] CMD_BROADCAST = 4'd15;

  // TIMING LINK
  localparam int TIMING_MESSAGE_BITS = 45;
  localparam logic [3:0] TIMING_TYPE_HEARTBEAT = 4'd1;
  localparam int TIMING_BOUNDARY_DELAY = 16;  // reference cycles after the last CRC bit

  // SKEW BUFFER AND SUPPRESSOR
  localparam int SKEW_SLOTS = 64;
  localparam int STALE_SAMPLES = 4;          // samples blanked after a moved boundary
  localparam int SUPPRESS_DELAY = 7;         // samples between a sample and its decision
  localparam int PRE_MAX = 7;
  localparam int POST_MAX = 15;

  // PACKETS
  localparam logic [15:0] PACKET_MAGIC = 16'h5450;
  localparam logic [7:0] PACKET_VERSION = 8'd1;
  localparam int PACKET_HEADER_BYTES = 16;
  localparam int FLAG_LAST = 0;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_LOCAL_CLOCK = 2;
  localparam int FLAG_GAP = 3;
  localparam int FLAG_RESTART = 4;
  localparam int FLAG_CANCEL = 5;
  localparam logic [15:0] DATA_UDP_PORT = 16'h5450;
  localparam logic [15:0] REGISTER_UDP_PORT = 16'h5451;
  localparam int WIRE_OVERHEAD_BYTES = 66;   // Ethernet, IPv4, UDP, FCS, preamble, gap

  // Position of a sample within its heartbeat frame.
  typedef struct packed {
    logic        frame_start;                // first sample of the frame
    logic [11:0] sample_in_frame;
  } sample_pos_t;

  // Processing slot from the sequencer, one tick every 20 core cycles.
  typedef struct packed {
    logic        tick;                       // one cycle, start of the slot
    logic [31:0] sample;                     // sample number read from the skew buffers
    sample_pos_t pos;
    logic [7:0]  in_service;                 // links in service for this sample
    logic [7:0]  service_start;              // link entered service at this sample
  } slot_t;

  // Frame description, valid with the slot of the frame's first sample.
  typedef struct packed {
    logic [31:0] heartbeat;
    logic        local_clock;
    logic        count_restart;
    logic        force_empty;                // training time or clock switch
    logic        hold;                       // count already sent, frame not sent
    logic [7:0]  gap_frames;                 // empty gap frames for counts heartbeat-gap_frames .. heartbeat-1
  } frame_info_t;

  // Raw pads of one group, skew buffer to engine.
  typedef struct packed {
    logic        first;                      // group 0
    logic        last;                       // group 7
    logic [2:0]  group;
    logic [31:0] sample;
    sample_pos_t pos;
    logic        service_start;              // link entered service at this sample
    logic [3:0]  valid;
    logic [3:0][ADC_BITS-1:0] raw;           // pad 4*group + i in [i]
  } raw_group_t;

  // Corrected pads of one group, engine to suppressor.
  typedef struct packed {
    logic        first;
    logic        last;
    logic [2:0]  group;
    logic [31:0] sample;
    sample_pos_t pos;
    logic        fallback;                   // estimate from the fallback set
    logic [3:0]  valid;                      // pad valid and not masked
    logic [3:0]  hit;
    logic [3:0]  saturated;
    logic [3:0][VALUE_BITS-1:0] value;
  } cm_group_t;

  // Suppressor output word.
  typedef enum logic [1:0] {
    ZS_DATA     = 2'd0,                      // cluster header or sample pair
    ZS_PASS     = 2'd1,                      // start of the clusters of one pass, data = sample number
    ZS_OVERFLOW = 2'd2,                      // clusters dropped, data = sample number of the pass
    ZS_OVERFLOW_SPAN = 2'd3                  // every frame up to this pass's frame lost clusters
  } zs_kind_t;

  typedef struct packed {
    zs_kind_t    kind;
    logic [31:0] data;
  } zs_word_t;

  // Per-pad table write into an engine.
  typedef enum logic [1:0] {
    TABLE_THRESHOLD = 2'd0,
    TABLE_WEIGHT    = 2'd1,
    TABLE_MASK      = 2'd2,
    TABLE_PEDESTAL  = 2'd3                   // data[9:0] loads the pedestal's integer part
  } table_sel_t;

  typedef struct packed {
    logic        valid;
    table_sel_t  sel;
    logic [4:0]  pad;
    logic [15:0] data;
  } table_write_t;

  // Data-path settings in force, changed only in the cycle after a boundary tick.
  typedef struct packed {
    logic [12:0] hb_period;
    logic [7:0]  train_heartbeats;
    logic [7:0]  rejoin_heartbeats;
    logic [5:0]  skew_window;
    logic [7:0]  link_enable;
    logic [2:0]  pre_samples;
    logic [3:0]  post_samples;
    logic [7:0]  max_cluster;
    logic [10:0] payload_limit;
    logic [7:0]  port_share;
    logic [9:0]  deadline_us;
    logic [5:0]  min_pads;
    logic [3:0]  ped_shift;
    logic [3:0]  learn_shift;
    logic [15:0] learn_samples;
    logic [15:0] stuck_limit;
    logic [31:0] gap_limit;
    logic [3:0]  board_address;
  } settings_t;

  // Positional, field by field in declaration order, because Icarus reads no named pattern here.
  localparam settings_t SETTINGS_DEFAULT = '{
    13'd512,            // hb_period
    8'd8,               // train_heartbeats
    8'd2,               // rejoin_heartbeats
    6'd8,               // skew_window
    8'hFF,              // link_enable
    3'd2,               // pre_samples
    4'd3,               // post_samples
    8'd64,              // max_cluster
    11'd1472,           // payload_limit
    8'd204,             // port_share
    10'd500,            // deadline_us
    6'd8,               // min_pads
    4'd12,              // ped_shift
    4'd4,               // learn_shift
    16'd256,            // learn_samples
    16'd1024,           // stuck_limit
    32'd64,             // gap_limit
    4'd0                // board_address
  };

  // CRC-8 of the lane frame and timing link, one bit at a time
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc8_step = {crc[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_lane(input logic [87:0] bits);
    logic [7:0] crc;
    crc = CRC8_INIT;
    for (int i = 87; i >= 0; i--) crc = crc8_step(crc, bits[i]);
    return crc;
  endfunction

  // Plus one as a ripple of XORs. Yosys maps a $add to a carry chain, which
  // for a small counter costs more cells than the LUTs, because the packer
  // adds a feed-in and a feed-out cell to every chain.
  function automatic logic [9:0] ripple_up(input logic [9:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 10; i++) begin
      ripple_up[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  // value >= limit for a constant limit, as a ripple of ANDs and ORs from the
  // least significant bit. A compare written with >= becomes a subtraction on
  // a carry chain.
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

endpackage
