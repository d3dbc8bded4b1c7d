// Register requests from the three ports, settings shadow, pad tables and counters.
module register_block
  import tpc_pkg::*;
#(
  parameter settings_t   RESET_SETTINGS      = SETTINGS_DEFAULT,
  parameter logic [31:0] RESET_DEST_IP       = {8'd10, 8'd0, 8'd0, 8'd1},
  parameter logic [47:0] RESET_DEST_MAC      = 48'h0200_0000_0001,
  parameter logic [15:0] RESET_DEST_PORT     = 16'h5450,
  parameter logic [31:0] RESET_SOURCE_IP     = {8'd10, 8'd0, 8'd0, 8'd16},
  parameter logic [2:0]  RESET_PORT_ENABLE   = 3'b111,
  parameter logic [31:0] RESET_RETURN_STABLE = 32'd40000,
  parameter logic [31:0] BUILD_COMMIT        = 32'd0,      // first eight hex digits of the commit
  parameter logic [1:0]  BUILD_FLAGS         = 2'b10,      // no commit, modified checkout
  localparam int         COUNTERS            = 78
) (
  input  logic               clk,
  input  logic               rst,

  // REQUESTS AND REPLIES
  input  logic [2:0]         req_valid,
  input  logic [2:0][31:0]   req_data,
  input  logic [2:0]         req_last,
  output logic [2:0]         req_ready,
  output logic [2:0]         rsp_valid,
  output logic [2:0][31:0]   rsp_data,
  output logic [2:0]         rsp_last,
  input  logic [2:0]         rsp_ready,

  // PROCESSING TIMELINE
  input  slot_t              slot,
  input  frame_info_t        frame_info,
  input  logic               realignment,        // board time, a frame was cut

  // SETTINGS
  input  logic [3:0]         board_address,      // synchronized straps
  output settings_t          settings_shadow,
  output table_write_t [7:0] table_write,
  output logic [31:0]        dest_ip,            // in force from a boundary
  output logic [47:0]        dest_mac,
  output logic [15:0]        dest_port,
  output logic [31:0]        source_ip,
  output logic [2:0]         port_enable,
  output logic [31:0]        return_stable,
  output logic               neighbour_exclusion, // in force from a boundary
  output logic [7:0]         link_reset,         // one-cycle pulses
  output logic [6:0]         domain_reset,       // one-cycle pulses
  output logic [2:0][6:0]    rx_delay,           // at once

  // TEST DATA
  output logic [7:0]         inject_enable,      // in force from a boundary
  output logic [6:0]         inject_length,
  output logic               pattern_we,
  output logic [9:0]         pattern_addr,       // {sample, pad pair}
  output logic [19:0]        pattern_data,       // {odd pad, even pad}
  output logic               packet_we,
  output logic [8:0]         packet_addr,
  output logic [31:0]        packet_data,
  output logic               send_request,       // held until send_ack
  output logic [2:0]         send_mask,
  output logic [10:0]        send_length,
  input  logic               send_ack,           // synchronized

  // COUNTERS
  input  logic [COUNTERS-1:0] count_pulse,

  // PEDESTAL READS
  output logic [4:0]         pedestal_pad,       // pad of the read in stage E
  input  logic [7:0][10:0]   pedestal_value,     // per engine, in stage F

  // STATUS READS
  output logic [5:0]         status_index,       // stage D
  input  logic [31:0]        status_value        // stage F
);
  localparam logic [31:0] BOARD_ID = 32'h5450_4342;
  localparam logic [31:0] BOARD_VERSION = 32'd1;
  localparam int MAX_COMMANDS = 64;
  localparam int MAX_WORDS = 1 + 2 * MAX_COMMANDS;

  // A request with writes starts only in samples 1 to 10 of a processing
  // frame, at most 18 cycles after the slot tick, and its writes leave stage
  // E within 68 cycles. Frames are at least 16 samples long unless a realignment cuts
  // them, and a cut boundary reaches the processing timeline at least
  // SKEW_WINDOW (4 or more) samples after its realignment pulse. The writes
  // of a request therefore never straddle a boundary, and they stay clear of
  // the 20 cycles after a boundary tick in which the engines switch tables.
  localparam int WINDOW_FIRST_SAMPLE = 1;
  localparam int WINDOW_LAST_SAMPLE = 10;
  localparam int WINDOW_LAST_CYCLE = 18;
  localparam int HAZARD_TICKS = 34;              // widest skew window plus two

  localparam logic [9:0] THRESHOLD_DEFAULT = 10'd20;
  localparam logic [9:0] WEIGHT_DEFAULT = 10'd256;
  localparam int PACKET_BYTES = 1518;
  localparam logic [6:0] RX_DELAY_DEFAULT = 7'd90;
  localparam int STATUS_WORDS = 38;
  localparam int PACKET_WORDS = (PACKET_BYTES + 3) / 4;
  localparam logic [10:0] PACKET_LENGTH_DEFAULT = 11'd60;
  localparam logic [6:0] INJECT_LENGTH_DEFAULT = 7'd64;

  // Icarus reads no member of a struct parameter, so the check goes through
  // a function argument.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic window_rule_holds(input settings_t value);
    return value.hb_period >= 13'd16 && value.skew_window >= 6'd4;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  initial assert (window_rule_holds(RESET_SETTINGS))
    else $fatal(1, "register_block: the reset heartbeat period must be 16 samples or more, the skew window 4 or more");

  typedef enum logic [2:0] {
    PORT_FREE,                                   // no request
    PORT_QUEUED,                                 // waiting in arrival order
    PORT_ACTIVE,                                 // loading or executing
    PORT_DONE,                                   // executed, waiting for a boundary
    PORT_READY                                   // boundary passed, reply to send
  } port_state_t;

  typedef enum logic [2:0] {
    MAIN_CLEAR,
    MAIN_IDLE,
    MAIN_LOAD,
    MAIN_EXEC,
    MAIN_REPLY
  } main_state_t;

  typedef enum logic [2:0] {
    REPLY_SEQUENCE,
    REPLY_COUNT,
    REPLY_FIRST,
    REPLY_DATA,
    REPLY_ERROR_FIRST,
    REPLY_ERROR_DATA
  } reply_state_t;

  function automatic logic [31:0] limit(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  // STORAGE
  // Commands of a request, one 64-bit entry per command, 64 entries per port.
  // Execution writes each reply pair over its command.
  logic        command_we, command_re;
  logic [7:0]  command_wr_addr, command_rd_addr;
  logic [63:0] command_wr_data, command_rd_data;

  sdp_ram #(.WIDTH(64), .DEPTH(256)) command_ram (
    .wr_clk(clk), .wr_en(command_we), .wr_addr(command_wr_addr), .wr_data(command_wr_data),
    .rd_clk(clk), .rd_en(command_re), .rd_addr(command_rd_addr), .rd_data(command_rd_data));

  // Copy of THRESHOLD, WEIGHT, MASK and PEDESTAL, address {table, pad}.
  logic       table_we, table_re;
  logic [9:0] table_wr_addr, table_rd_addr;
  logic [9:0] table_wr_data, table_rd_data;

  sdp_ram #(.WIDTH(10), .DEPTH(1024)) table_ram (
    .wr_clk(clk), .wr_en(table_we), .wr_addr(table_wr_addr), .wr_data(table_wr_data),
    .rd_clk(clk), .rd_en(table_re), .rd_addr(table_rd_addr), .rd_data(table_rd_data));

  // WRITE WINDOW
  logic       tick_seen;
  logic [5:0] tick_age;
  logic [5:0] hazard;
  logic       boundary;
  logic       window_open;

  assign boundary = slot.tick && slot.pos.frame_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_seen <= 1'b0;
      tick_age  <= '0;
      hazard    <= '0;
    end else begin
      if (slot.tick) tick_seen <= 1'b1;

      if (slot.tick)          tick_age <= 6'd1;
      else if (tick_age != '1) tick_age <= tick_age + 1'b1;

      if (realignment)                 hazard <= 6'(HAZARD_TICKS);
      else if (slot.tick && hazard != 0) hazard <= hazard - 1'b1;
    end

  assign window_open = tick_seen && hazard == 0 && !realignment &&
                       slot.pos.sample_in_frame >= 12'(WINDOW_FIRST_SAMPLE) &&
                       slot.pos.sample_in_frame <= 12'(WINDOW_LAST_SAMPLE) &&
                       (slot.tick || tick_age <= 6'(WINDOW_LAST_CYCLE));

  // PORT BOOKKEEPING
  port_state_t [2:0]       port_state;
  logic [2:0][31:0]        sequence_number;
  logic [2:0][6:0]         command_count;
  logic [2:0]              malformed;
  logic [2:0]              has_write;
  logic [2:0][7:0]         request_words;
  logic [2:0][31:0]        reply_heartbeat;

  logic [2:0][1:0]         arrival;              // ports in arrival order
  logic [1:0]              arrival_count;
  logic [2:0][1:0]         reply_order;          // ports in execution order
  logic [1:0]              reply_count;

  main_state_t             state;
  reply_state_t            reply_state;
  logic [1:0]              port;                 // port being served
  logic                    loaded;               // a loaded request waits to execute
  logic [1:0]              loaded_port;

  logic                    arrival_pop, reply_push, reply_pop;
  logic                    start_load, start_exec, start_reply;
  logic                    exec_done, reply_done;

  assign start_reply = state == MAIN_IDLE && reply_count != 0 && port_state[reply_order[0]] == PORT_READY;
  assign start_exec  = state == MAIN_IDLE && !start_reply && loaded &&
                       (!has_write[loaded_port] || window_open);
  assign start_load  = state == MAIN_IDLE && !start_reply && !loaded && arrival_count != 0;

  assign arrival_pop = start_load;
  assign reply_push  = exec_done;
  assign reply_pop   = reply_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrival       <= '0;
      arrival_count <= '0;
    end else begin
      logic [2:0][1:0] queue;
      logic [1:0]      queued;

      queue  = arrival;
      queued = arrival_count;
      if (arrival_pop) begin
        queue  = {2'd0, queue[2:1]};
        queued = queued - 1'b1;
      end

      // Ties go to the lower port number.
      for (int p = 0; p < 3; p++)
        if (req_valid[p] && port_state[p] == PORT_FREE) begin
          queue[queued] = 2'(p);
          queued        = queued + 1'b1;
        end

      arrival       <= queue;
      arrival_count <= queued;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply_order <= '0;
      reply_count <= '0;
    end else begin
      logic [2:0][1:0] queue;
      logic [1:0]      queued;

      queue  = reply_order;
      queued = reply_count;
      if (reply_pop) begin
        queue  = {2'd0, queue[2:1]};
        queued = queued - 1'b1;
      end
      if (reply_push) begin
        queue[queued] = port;
        queued        = queued + 1'b1;
      end

      reply_order <= queue;
      reply_count <= queued;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_state      <= {3{PORT_FREE}};
      reply_heartbeat <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (req_valid[p] && port_state[p] == PORT_FREE) port_state[p] <= PORT_QUEUED;

        // The writes of a done request are in the shadow before this
        // boundary, so the frame that starts here is the one they apply to.
        if (boundary && port_state[p] == PORT_DONE) begin
          port_state[p]      <= PORT_READY;
          reply_heartbeat[p] <= frame_info.heartbeat;
        end
      end

      if (start_load)            port_state[arrival[0]] <= PORT_ACTIVE;
      if (exec_done)             port_state[port] <= PORT_DONE;
      if (reply_done)            port_state[port] <= PORT_FREE;
    end

  // MAIN SEQUENCE
  logic [9:0]  clear_address;
  logic [7:0]  load_words;
  logic [31:0] load_first;
  logic        load_has_write;
  logic        load_take;

  logic [6:0]  issue_index;
  logic        issue;
  logic        exec_busy;                        // commands still in the pipeline
  logic [5:0]  reply_entry;

  logic [31:0] load_word;

  assign load_take = state == MAIN_LOAD && req_valid[port];
  assign load_word = req_data[port];

  always_comb begin
    req_ready = '0;
    if (state == MAIN_LOAD) req_ready[port] = 1'b1;
  end

  assign issue     = state == MAIN_EXEC && issue_index != command_count[port];
  assign exec_done = state == MAIN_EXEC && !issue && !exec_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= MAIN_CLEAR;
      port            <= '0;
      loaded          <= 1'b0;
      loaded_port     <= '0;
      clear_address   <= '0;
      load_words      <= '0;
      load_first      <= '0;
      load_has_write  <= 1'b0;
      issue_index     <= '0;
      sequence_number <= '0;
      command_count   <= '0;
      malformed       <= '0;
      has_write       <= '0;
      request_words   <= '0;
    end else begin
      case (state)
        MAIN_CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == '1) state <= MAIN_IDLE;
        end

        MAIN_IDLE: begin
          if (start_reply) begin
            state <= MAIN_REPLY;
            port  <= reply_order[0];
          end else if (start_exec) begin
            state       <= MAIN_EXEC;
            port        <= loaded_port;
            issue_index <= '0;
          end else if (start_load) begin
            state          <= MAIN_LOAD;
            port           <= arrival[0];
            load_words     <= '0;
            load_has_write <= 1'b0;
          end
        end

        MAIN_LOAD:
          if (load_take) begin
            if (load_words != '1) load_words <= load_words + 1'b1;
            if (load_words == 0) sequence_number[port] <= load_word;
            if (load_words[0]) begin
              load_first <= load_word;
              if (load_word[31:24] == 8'd2) load_has_write <= 1'b1;
            end

            if (req_last[port]) begin
              logic [7:0] words;
              logic       bad;

              words = load_words == '1 ? load_words : load_words + 1'b1;
              bad   = !words[0] || words > 8'(MAX_WORDS);
              state                <= MAIN_IDLE;
              loaded               <= 1'b1;
              loaded_port          <= port;
              request_words[port]  <= words;
              malformed[port]      <= bad;
              command_count[port]  <= bad ? 7'd0 : 7'(words >> 1);
              has_write[port]      <= !bad && load_has_write;
            end
          end

        MAIN_EXEC: begin
          if (issue) issue_index <= issue_index + 1'b1;
          if (exec_done) begin
            state  <= MAIN_IDLE;
            loaded <= 1'b0;
          end
        end

        MAIN_REPLY:
          if (reply_done) state <= MAIN_IDLE;

        default: state <= MAIN_IDLE;
      endcase
    end

  // EXECUTION PIPELINE
  // Stage M holds the RAM read, stage D decodes and starts the counter and
  // table copy reads, stage E executes, and stages F and W wait for the
  // counter value and write the reply pair back.
  logic        valid_m, valid_d, valid_e, valid_f, valid_w;
  logic [5:0]  entry_m, entry_d, entry_e, entry_f, entry_w;
  logic [63:0] command_d;

  assign exec_busy = valid_m || valid_d || valid_e || valid_f || valid_w;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_m   <= 1'b0;
      valid_d   <= 1'b0;
      entry_m   <= '0;
      entry_d   <= '0;
      command_d <= '0;
    end else begin
      valid_m <= issue;
      entry_m <= issue_index[5:0];
      valid_d <= valid_m;
      entry_d <= entry_m;
      if (valid_m) command_d <= command_rd_data;
    end

  // DECODE
  logic [7:0]  opcode_d;
  logic [15:0] address_d;
  logic [31:0] data_d;
  logic [5:0]  global_index_d;
  logic        aligned_d, global_d, table_d, counter_d, status_d;
  logic        inject_d, pattern_d, packet_d;
  logic [1:0]  inject_index_d;
  logic        global_exists_d, counter_exists_d, allowed_d;
  logic [31:0] write_value_d;
  logic [9:0]  table_address_d;

  assign opcode_d       = command_d[63:56];
  assign address_d      = command_d[47:32];
  assign data_d         = command_d[31:0];
  assign global_index_d = address_d[7:2];
  assign aligned_d      = address_d[1:0] == 2'd0;
  assign global_d       = aligned_d && address_d[15:8] == 8'h00;
  assign status_d       = aligned_d && address_d[15:8] == 8'h08 && address_d[7:2] < 6'(STATUS_WORDS);
  assign table_d        = aligned_d && address_d[15:12] == 4'h1;
  assign counter_d      = aligned_d && address_d[15:9] == 7'h10;
  assign inject_d       = aligned_d && address_d[15:4] == 12'h300;
  assign pattern_d      = aligned_d && address_d[15:12] == 4'h4;
  assign packet_d       = aligned_d && address_d[15:12] == 4'h5 && address_d[11:2] < 10'(PACKET_WORDS);
  assign inject_index_d = address_d[3:2];

  assign global_exists_d  = global_d && (global_index_d <= 6'd30 ||
                                         (global_index_d >= 6'd32 && global_index_d <= 6'd34));
  assign counter_exists_d = counter_d && int'(address_d[8:2]) < COUNTERS;
  assign table_address_d  = {address_d[11:10], address_d[9:2]};

  always_comb
    case (opcode_d)
      8'd1:    allowed_d = global_exists_d || table_d || counter_exists_d || inject_d || status_d;
      8'd2:    allowed_d = (global_exists_d && global_index_d >= 6'd4) || table_d || inject_d ||
                           pattern_d || packet_d;
      8'd3:    allowed_d = counter_exists_d;
      default: allowed_d = 1'b0;
    endcase

  // Numeric settings are clamped to their range and bit fields are masked,
  // so the reply and later reads show the value the register took.
  always_comb begin
    write_value_d = data_d;
    if (table_d) begin
      if (address_d[11:10] == TABLE_MASK) write_value_d = {31'd0, data_d[0]};
      else                                write_value_d = limit(data_d, 0, 1023);
    end else if (inject_d) begin
      case (inject_index_d)
        2'd0:    write_value_d = {24'd0, data_d[7:0]};
        2'd1:    write_value_d = limit(data_d, 1, 64);
        2'd2:    write_value_d = limit(data_d, 1, PACKET_BYTES);
        default: write_value_d = {29'd0, data_d[2:0]};
      endcase
    end else if (pattern_d) begin
      write_value_d = data_d & 32'h03FF_03FF;
    end else if (!packet_d)
      case (global_index_d)
        6'd4:        write_value_d = limit(data_d, 16, 4096);
        6'd5, 6'd6:  write_value_d = limit(data_d, 0, 255);
        6'd7:        write_value_d = limit(data_d, 4, 32);
        6'd8:        write_value_d = {24'd0, data_d[7:0]};
        6'd9:        write_value_d = limit(data_d, 0, PRE_MAX);
        6'd10:       write_value_d = limit(data_d, 0, POST_MAX);
        6'd11:       write_value_d = limit(data_d, 1, 64);
        6'd12:       write_value_d = limit(data_d, 1024, 1472);
        6'd13:       write_value_d = limit(data_d, 0, 255);
        6'd14:       write_value_d = limit(data_d, 0, 1023);
        6'd15:       write_value_d = limit(data_d, 0, 32);
        6'd16, 6'd17: write_value_d = limit(data_d, 0, 15);
        6'd18, 6'd19: write_value_d = limit(data_d, 0, 65535);
        6'd20:       write_value_d = limit(data_d, 0, 255);
        6'd23, 6'd25: write_value_d = {16'd0, data_d[15:0]};
        6'd27:       write_value_d = {29'd0, data_d[2:0]};
        6'd28:       write_value_d = {24'd0, data_d[7:0]};
        6'd29:       write_value_d = {25'd0, data_d[6:0]};
        6'd30:       write_value_d = {31'd0, data_d[0]};
        6'd32, 6'd33, 6'd34: write_value_d = limit(data_d, 0, 127);
        default:     write_value_d = data_d;
      endcase
  end

  // COUNTERS
  logic [31:0] counter_value;

  counter_bank #(.COUNT(COUNTERS)) counters (
    .clk, .rst, .increment(count_pulse),
    .access(valid_d && counter_exists_d && (opcode_d == 8'd1 || opcode_d == 8'd3)),
    .index(address_d[8:2]), .clear(opcode_d == 8'd3), .value(counter_value));

  // STAGE E
  logic [31:0] first_e, write_value_e;
  logic [5:0]  global_index_e;
  logic        global_e, table_e, counter_e, allowed_e, status_e;
  logic        inject_e, pattern_e, packet_e, blocked_e, permitted_e;
  logic [1:0]  inject_index_e;
  logic        packet_busy;
  logic [7:0]  inject_enable_written;
  logic [6:0]  inject_length_written;
  logic [7:0]  opcode_e;
  logic [1:0]  table_sel_e;
  logic [7:0]  table_pad_e;
  logic        table_write_e;
  logic        forward_e;
  logic [9:0]  forward_value_e;

  // A pattern write is refused while injection is on, as written or in
  // force, and a packet or send write while a send is under way, because
  // the memory behind it is being read.
  assign packet_busy = send_request || send_ack;
  assign blocked_e   = opcode_e == 8'd2 &&
                       ((pattern_e && (inject_enable_written != 0 || inject_enable != 0)) ||
                        ((packet_e || (inject_e && inject_index_e[1])) && packet_busy));
  assign permitted_e = allowed_e && !blocked_e;

  assign table_write_e = valid_e && permitted_e && table_e && opcode_e == 8'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_e         <= 1'b0;
      entry_e         <= '0;
      first_e         <= '0;
      opcode_e        <= '0;
      write_value_e   <= '0;
      global_index_e  <= '0;
      global_e        <= 1'b0;
      status_e        <= 1'b0;
      table_e         <= 1'b0;
      counter_e       <= 1'b0;
      allowed_e       <= 1'b0;
      inject_e        <= 1'b0;
      pattern_e       <= 1'b0;
      packet_e        <= 1'b0;
      inject_index_e  <= '0;
      table_sel_e     <= '0;
      table_pad_e     <= '0;
      forward_e       <= 1'b0;
      forward_value_e <= '0;
    end else begin
      valid_e        <= valid_d;
      entry_e        <= entry_d;
      first_e        <= command_d[63:32];
      opcode_e       <= opcode_d;
      write_value_e  <= write_value_d;
      global_index_e <= global_index_d;
      global_e       <= global_d;
      status_e       <= status_d;
      table_e        <= table_d;
      counter_e      <= counter_d;
      allowed_e      <= valid_d && allowed_d;
      inject_e       <= inject_d;
      pattern_e      <= pattern_d;
      packet_e       <= packet_d;
      inject_index_e <= inject_index_d;
      table_sel_e    <= address_d[11:10];
      table_pad_e    <= address_d[9:2];

      // The table copy is read and written on the same edge when two
      // commands in a row touch one pad, and the RAM then returns the old
      // word, so the new one is passed along.
      forward_e       <= table_write_e && {table_sel_e, table_pad_e} == table_address_d;
      forward_value_e <= write_value_e[9:0];
    end

  // SETTINGS STORE
  settings_t   written;
  logic [31:0] dest_ip_written, source_ip_written, return_stable_written;
  logic [47:0] dest_mac_written;
  logic [15:0] dest_port_written;
  logic [2:0]  port_enable_written;
  logic        neighbour_exclusion_written;
  logic        global_write_e;

  assign global_write_e = valid_e && permitted_e && global_e && opcode_e == 8'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written               <= RESET_SETTINGS;
      dest_ip_written       <= RESET_DEST_IP;
      dest_mac_written      <= RESET_DEST_MAC;
      dest_port_written     <= RESET_DEST_PORT;
      source_ip_written     <= RESET_SOURCE_IP;
      port_enable_written   <= RESET_PORT_ENABLE;
      return_stable_written <= RESET_RETURN_STABLE;
      neighbour_exclusion_written <= 1'b1;
      rx_delay              <= {3{RX_DELAY_DEFAULT}};
      link_reset            <= '0;
      domain_reset          <= '0;
    end else begin
      link_reset   <= '0;
      domain_reset <= '0;
      if (global_write_e)
        case (global_index_e)
          6'd4:  written.hb_period         <= write_value_e[12:0];
          6'd5:  written.train_heartbeats  <= write_value_e[7:0];
          6'd6:  written.rejoin_heartbeats <= write_value_e[7:0];
          6'd7:  written.skew_window       <= write_value_e[5:0];
          6'd8:  written.link_enable       <= write_value_e[7:0];
          6'd9:  written.pre_samples       <= write_value_e[2:0];
          6'd10: written.post_samples      <= write_value_e[3:0];
          6'd11: written.max_cluster       <= write_value_e[7:0];
          6'd12: written.payload_limit     <= write_value_e[10:0];
          6'd13: written.port_share        <= write_value_e[7:0];
          6'd14: written.deadline_us       <= write_value_e[9:0];
          6'd15: written.min_pads          <= write_value_e[5:0];
          6'd16: written.ped_shift         <= write_value_e[3:0];
          6'd17: written.learn_shift       <= write_value_e[3:0];
          6'd18: written.learn_samples     <= write_value_e[15:0];
          6'd19: written.stuck_limit       <= write_value_e[15:0];
          6'd20: written.gap_limit         <= write_value_e;
          6'd21: return_stable_written     <= write_value_e;
          6'd22: dest_ip_written           <= write_value_e;
          6'd23: dest_mac_written[47:32]   <= write_value_e[15:0];
          6'd24: dest_mac_written[31:0]    <= write_value_e;
          6'd25: dest_port_written         <= write_value_e[15:0];
          6'd26: source_ip_written         <= write_value_e;
          6'd27: port_enable_written       <= write_value_e[2:0];
          6'd28: link_reset                <= write_value_e[7:0];
          6'd29: domain_reset              <= write_value_e[6:0];
          6'd30: neighbour_exclusion_written <= write_value_e[0];
          6'd32: rx_delay[0]               <= write_value_e[6:0];
          6'd33: rx_delay[1]               <= write_value_e[6:0];
          6'd34: rx_delay[2]               <= write_value_e[6:0];
          default: ;
        endcase
    end

  always_comb begin
    settings_shadow               = written;
    settings_shadow.board_address = board_address;
  end

  // The network settings go to other clock domains, so they change only at
  // a boundary and then stay put for at least a frame.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dest_ip       <= RESET_DEST_IP;
      dest_mac      <= RESET_DEST_MAC;
      dest_port     <= RESET_DEST_PORT;
      source_ip     <= RESET_SOURCE_IP;
      port_enable   <= RESET_PORT_ENABLE;
      return_stable <= RESET_RETURN_STABLE;
      neighbour_exclusion <= 1'b1;
    end else if (boundary) begin
      dest_ip       <= dest_ip_written;
      dest_mac      <= dest_mac_written;
      dest_port     <= dest_port_written;
      source_ip     <= source_ip_written;
      port_enable   <= port_enable_written;
      return_stable <= return_stable_written;
      neighbour_exclusion <= neighbour_exclusion_written;
    end

  // TEST DATA SETTINGS
  logic        inject_write_e;

  assign inject_write_e = valid_e && permitted_e && inject_e && opcode_e == 8'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inject_enable_written <= '0;
      inject_length_written <= INJECT_LENGTH_DEFAULT;
      inject_enable         <= '0;
      inject_length         <= INJECT_LENGTH_DEFAULT;
      send_length           <= PACKET_LENGTH_DEFAULT;
      send_mask             <= '0;
      send_request          <= 1'b0;
    end else begin
      if (send_ack) send_request <= 1'b0;
      if (inject_write_e)
        case (inject_index_e)
          2'd0: inject_enable_written <= write_value_e[7:0];
          2'd1: inject_length_written <= write_value_e[6:0];
          2'd2: send_length           <= write_value_e[10:0];
          default:
            if (write_value_e[2:0] != 0) begin
              send_mask    <= write_value_e[2:0];
              send_request <= 1'b1;
            end
        endcase
      if (boundary) begin
        inject_enable <= inject_enable_written;
        inject_length <= inject_length_written;
      end
    end

  // Memory writes leave through a register, like the table writes.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pattern_we   <= 1'b0;
      pattern_addr <= '0;
      pattern_data <= '0;
      packet_we    <= 1'b0;
      packet_addr  <= '0;
      packet_data  <= '0;
    end else begin
      pattern_we   <= valid_e && permitted_e && pattern_e && opcode_e == 8'd2;
      pattern_addr <= {table_sel_e, table_pad_e};
      pattern_data <= {write_value_e[25:16], write_value_e[9:0]};
      packet_we    <= valid_e && permitted_e && packet_e && opcode_e == 8'd2;
      packet_addr  <= {table_sel_e[0], table_pad_e};
      packet_data  <= write_value_e;
    end

  // REGISTER READ
  logic [31:0] global_value_e, inject_value_e;

  always_comb
    case (inject_index_e)
      2'd0:    inject_value_e = 32'(inject_enable_written);
      2'd1:    inject_value_e = 32'(inject_length_written);
      2'd2:    inject_value_e = 32'(send_length);
      default: inject_value_e = packet_busy ? 32'(send_mask) : 32'd0;
    endcase

  always_comb
    case (global_index_e)
      6'd0:    global_value_e = BOARD_ID;
      6'd1:    global_value_e = BOARD_VERSION;
      6'd2:    global_value_e = BUILD_COMMIT;
      6'd3:    global_value_e = 32'(BUILD_FLAGS);
      6'd4:    global_value_e = 32'(written.hb_period);
      6'd5:    global_value_e = 32'(written.train_heartbeats);
      6'd6:    global_value_e = 32'(written.rejoin_heartbeats);
      6'd7:    global_value_e = 32'(written.skew_window);
      6'd8:    global_value_e = 32'(written.link_enable);
      6'd9:    global_value_e = 32'(written.pre_samples);
      6'd10:   global_value_e = 32'(written.post_samples);
      6'd11:   global_value_e = 32'(written.max_cluster);
      6'd12:   global_value_e = 32'(written.payload_limit);
      6'd13:   global_value_e = 32'(written.port_share);
      6'd14:   global_value_e = 32'(written.deadline_us);
      6'd15:   global_value_e = 32'(written.min_pads);
      6'd16:   global_value_e = 32'(written.ped_shift);
      6'd17:   global_value_e = 32'(written.learn_shift);
      6'd18:   global_value_e = 32'(written.learn_samples);
      6'd19:   global_value_e = 32'(written.stuck_limit);
      6'd20:   global_value_e = written.gap_limit;
      6'd21:   global_value_e = return_stable_written;
      6'd22:   global_value_e = dest_ip_written;
      6'd23:   global_value_e = 32'(dest_mac_written[47:32]);
      6'd24:   global_value_e = dest_mac_written[31:0];
      6'd25:   global_value_e = 32'(dest_port_written);
      6'd26:   global_value_e = source_ip_written;
      6'd27:   global_value_e = 32'(port_enable_written);
      6'd30:   global_value_e = 32'(neighbour_exclusion_written);
      6'd32:   global_value_e = 32'(rx_delay[0]);
      6'd33:   global_value_e = 32'(rx_delay[1]);
      6'd34:   global_value_e = 32'(rx_delay[2]);
      default: global_value_e = '0;
    endcase

  // REPLY PAIR
  // A PEDESTAL read returns the engine's tracked value, which arrives in stage F
  // like the counter value in stage W.
  logic [31:0] result_e, table_value_e, first_f, result_f, first_w, result_w;
  logic        counter_f, counter_w;
  logic        pedestal_read_e, pedestal_read_f, status_read_f;
  logic [2:0]  pedestal_asic_f;

  assign pedestal_read_e = permitted_e && table_e && opcode_e == 8'd1 && table_sel_e == TABLE_PEDESTAL;

  always_ff @(posedge clk) begin
    pedestal_pad    <= table_address_d[4:0];
    pedestal_asic_f <= table_pad_e[7:5];
  end

  assign table_value_e = {22'd0, forward_e ? forward_value_e : table_rd_data};

  // A status word is read in stage D by the status unit and arrives in stage F.
  assign status_index = address_d[7:2];

  always_comb begin
    result_e = '0;
    if (permitted_e)
      case (opcode_e)
        8'd1:    result_e = table_e ? table_value_e : inject_e ? inject_value_e : global_value_e;
        8'd2:    result_e = write_value_e;
        default: result_e = '0;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_f   <= 1'b0;
      entry_f   <= '0;
      first_f   <= '0;
      result_f  <= '0;
      counter_f <= 1'b0;
      pedestal_read_f <= 1'b0;
      status_read_f <= 1'b0;
      valid_w   <= 1'b0;
      entry_w   <= '0;
      first_w   <= '0;
      result_w  <= '0;
      counter_w <= 1'b0;
    end else begin
      valid_f   <= valid_e;
      entry_f   <= entry_e;
      first_f   <= {first_e[31:24], !permitted_e, first_e[22:0]};
      result_f  <= result_e;
      counter_f <= permitted_e && counter_e && opcode_e != 8'd2;
      pedestal_read_f <= pedestal_read_e;
      status_read_f <= permitted_e && status_e && opcode_e == 8'd1;
      valid_w   <= valid_f;
      entry_w   <= entry_f;
      first_w   <= first_f;
      result_w  <= pedestal_read_f ? 32'(pedestal_value[pedestal_asic_f]) :
                   status_read_f ? status_value : result_f;
      counter_w <= counter_f;
    end

  // TABLE WRITES
  for (genvar asic = 0; asic < ASICS; asic++) begin : g_table_write
    always_ff @(posedge clk or posedge rst)
      if (rst) table_write[asic] <= '0;
      else begin
        table_write[asic].valid <= table_write_e && table_pad_e[7:5] == 3'(asic);
        table_write[asic].sel   <= table_sel_t'(table_sel_e);
        table_write[asic].pad   <= table_pad_e[4:0];
        table_write[asic].data  <= {6'd0, write_value_e[9:0]};
      end
  end

  // RAM PORTS
  always_comb begin
    table_re      = valid_d && !(table_write_e && {table_sel_e, table_pad_e} == table_address_d);
    table_rd_addr = table_address_d;
    table_we      = table_write_e;
    table_wr_addr = {table_sel_e, table_pad_e};
    table_wr_data = write_value_e[9:0];
    if (state == MAIN_CLEAR) begin
      table_we      = 1'b1;
      table_wr_addr = clear_address;
      table_wr_data = clear_address[9:8] == TABLE_THRESHOLD ? THRESHOLD_DEFAULT :
                      clear_address[9:8] == TABLE_WEIGHT    ? WEIGHT_DEFAULT : 10'd0;
    end
  end

  always_comb begin
    command_we      = valid_w;
    command_wr_addr = {port, entry_w};
    command_wr_data = {first_w, counter_w ? counter_value : result_w};
    if (state == MAIN_LOAD) begin
      command_we      = load_take && load_words != 0 && !load_words[0] && load_words <= 8'(MAX_WORDS - 1);
      command_wr_addr = {port, 6'((load_words - 1'b1) >> 1)};
      command_wr_data = {load_first, load_word};
    end
  end

  // REPLY
  logic [31:0] reply_word;
  logic        reply_last, reply_valid, reply_take;

  assign reply_valid = state == MAIN_REPLY;
  assign reply_take  = reply_valid && rsp_ready[port];
  assign reply_done  = reply_take && reply_last;

  always_comb begin
    command_re      = issue;
    command_rd_addr = {port, issue_index[5:0]};
    if (state == MAIN_REPLY) begin
      command_re      = reply_state == REPLY_SEQUENCE || (reply_state == REPLY_DATA && reply_take);
      command_rd_addr = {port, reply_state == REPLY_SEQUENCE ? 6'd0 : reply_entry + 1'b1};
    end
  end

  always_comb begin
    reply_word = '0;
    reply_last = 1'b0;
    case (reply_state)
      REPLY_SEQUENCE: reply_word = sequence_number[port];
      REPLY_COUNT: begin
        reply_word = reply_heartbeat[port];
        reply_last = command_count[port] == 0 && !malformed[port];
      end
      REPLY_FIRST:       reply_word = command_rd_data[63:32];
      REPLY_DATA: begin
        reply_word = command_rd_data[31:0];
        reply_last = 7'(reply_entry) + 1'b1 == command_count[port];
      end
      REPLY_ERROR_FIRST: reply_word = 32'h0080_0000;
      REPLY_ERROR_DATA: begin
        reply_word = {22'd0, request_words[port], 2'd0};
        reply_last = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply_state <= REPLY_SEQUENCE;
      reply_entry <= '0;
    end else if (reply_take) begin
      case (reply_state)
        REPLY_SEQUENCE: reply_state <= REPLY_COUNT;
        REPLY_COUNT:
          if (malformed[port])               reply_state <= REPLY_ERROR_FIRST;
          else if (command_count[port] != 0) reply_state <= REPLY_FIRST;
          else                               reply_state <= REPLY_SEQUENCE;
        REPLY_FIRST: reply_state <= REPLY_DATA;
        REPLY_DATA:
          if (reply_last) begin
            reply_state <= REPLY_SEQUENCE;
            reply_entry <= '0;
          end else begin
            reply_state <= REPLY_FIRST;
            reply_entry <= reply_entry + 1'b1;
          end
        REPLY_ERROR_FIRST: reply_state <= REPLY_ERROR_DATA;
        default:           reply_state <= REPLY_SEQUENCE;
      endcase
    end

  always_comb begin
    rsp_valid = '0;
    rsp_last  = '0;
    for (int p = 0; p < 3; p++) begin
      rsp_data[p] = reply_word;
      if (port == 2'(p)) begin
        rsp_valid[p] = reply_valid;
        rsp_last[p]  = reply_valid && reply_last;
      end
    end
  end

  logic unused;
  assign unused = ^{slot.sample, slot.in_service, slot.service_start, frame_info.local_clock,
                    frame_info.count_restart, frame_info.force_empty, frame_info.hold,
                    frame_info.gap_frames, first_e[23]};
endmodule
