module tb_register_block #(
  parameter int SKEW = 8,
  parameter int PERIOD = 16,
  parameter int RANDOM_REQUESTS = 150
);
  import tpc_pkg::*;

  localparam int COUNTERS = 78;
  localparam int FIRST_COUNT = 100;
  localparam int CUT_JUMP = 5;

  function automatic settings_t test_settings();
    settings_t value;
    value = SETTINGS_DEFAULT;
    value.skew_window = 6'(SKEW);
    return value;
  endfunction

  localparam settings_t TEST_SETTINGS = test_settings();

  // CHECK BOOKKEEPING
  int errors;
  int checks;
  string phase_name = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %t [%s] %s", $realtime, phase_name, message);
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  bit bad_count;
  bit bad_window;

  initial begin
    bad_count  = $test$plusargs("bad_count");
    bad_window = $test$plusargs("bad_window");
  end

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #6.25 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // BOARD TIMELINE
  // Samples of 20 cycles, some stretched, frames of PERIOD samples, and
  // frames cut short by a realignment on request.
  logic        tick = 1'b0;
  logic        started = 1'b0;
  logic [31:0] board_sample = '0;
  logic        frame_start = 1'b0;
  frame_info_t board_frame_info = '0;
  logic        realignment = 1'b0;
  int          sample_cycle = 0;
  int          sample_length = 20;
  int          in_frame = 0;
  int          start_delay = 0;
  bit          cut_next = 1'b0;
  bit          random_timeline = 1'b0;
  int          cuts = 0;
  int          stretches = 0;

  always @(posedge clk)
    if (rst) begin
      tick             <= 1'b0;
      started          <= 1'b0;
      board_sample     <= '0;
      frame_start      <= 1'b0;
      board_frame_info <= '0;
      realignment      <= 1'b0;
      sample_cycle     = 0;
      sample_length    = 20;
      in_frame         = 0;
      start_delay      = 0;
    end else begin
      tick        <= 1'b0;
      realignment <= 1'b0;
      if (!started) begin
        start_delay++;
        if (start_delay == 50) begin
          tick             <= 1'b1;
          started          <= 1'b1;
          board_sample     <= '0;
          frame_start      <= 1'b1;
          board_frame_info <= '{heartbeat: FIRST_COUNT, default: '0};
          sample_cycle     = 0;
          in_frame         = 0;
        end
      end else begin
        sample_cycle++;
        if (sample_cycle == sample_length) begin
          bit cut;
          cut = cut_next && in_frame >= 1;
          if (random_timeline && $urandom_range(0, 99) < 2) cut = in_frame >= 1;
          sample_cycle = 0;
          sample_length = 20;
          if (random_timeline && $urandom_range(0, 99) < 5) begin
            sample_length = 20 + $urandom_range(1, 19);
            stretches++;
          end
          tick         <= 1'b1;
          board_sample <= board_sample + 1;
          if (cut || in_frame + 1 >= PERIOD) begin
            frame_start <= 1'b1;
            board_frame_info.heartbeat <= board_frame_info.heartbeat + (cut ? CUT_JUMP : 1);
            realignment <= cut;
            in_frame = 0;
            if (cut) begin
              cut_next = 1'b0;
              cuts++;
            end
          end else begin
            frame_start <= 1'b0;
            in_frame++;
          end
        end
      end
    end

  // SEQUENCER AND DEVICE UNDER TEST
  settings_t          settings_shadow;
  settings_t          settings;
  slot_t              slot, dut_slot;
  frame_info_t        frame_info, dut_frame_info;
  logic               slot_clock_switch;
  logic [3:0]         board_address = 4'd5;

  logic [2:0]         req_valid = '0;
  logic [2:0][31:0]   req_data = '0;
  logic [2:0]         req_last = '0;
  logic [2:0]         req_ready;
  logic [2:0]         rsp_valid;
  logic [2:0][31:0]   rsp_data;
  logic [2:0]         rsp_last;
  logic [2:0]         rsp_ready = '0;
  table_write_t [7:0] table_write;
  logic [31:0]        dest_ip, source_ip, return_stable;
  logic [47:0]        dest_mac;
  logic [15:0]        dest_port;
  logic [2:0]         port_enable;
  logic [7:0]         link_reset;
  logic [6:0]         domain_reset;
  logic [COUNTERS-1:0] count_pulse;
  logic [COUNTERS-1:0] pulse_manual = '0;
  logic [COUNTERS-1:0] pulse_collide = '0;
  logic [7:0]         inject_enable;
  logic [6:0]         inject_length;
  logic               pattern_we, packet_we, send_request;
  logic [9:0]         pattern_addr;
  logic [19:0]        pattern_data;
  logic [8:0]         packet_addr;
  logic [31:0]        packet_data;
  logic [2:0]         send_mask;
  logic [10:0]        send_length;
  logic               send_ack;
  logic [4:0]         pedestal_pad;
  logic [7:0][10:0]   pedestal_value;
  logic [2:0][6:0]    rx_delay;
  logic [5:0]         status_index;
  logic [5:0]         status_index_e;
  logic [31:0]        status_value;

  // STATUS STAND-IN
  // Each status word reads a value of its own, two cycles after its index, as the status unit
  // gives it.
  function automatic logic [31:0] status_word(int index);
    return 32'h5A00_0000 | (index << 16) | (index * 97);
  endfunction

  always @(posedge clk) begin
    status_index_e <= status_index;
    status_value   <= status_word(status_index_e);
  end

  assign count_pulse = pulse_manual | pulse_collide;

  // ENGINE STAND-IN
  // Every pad reads back a tracked pedestal of its own, a cycle after its address, so a read
  // that returns the loaded value or another pad's value shows.
  function automatic int tracked_pedestal(input int pad);
    return (pad * 3 + 1) % 1025;
  endfunction

  always_ff @(posedge clk)
    for (int asic = 0; asic < 8; asic++) pedestal_value[asic] <= 11'(tracked_pedestal(32 * asic + int'(pedestal_pad)));

  sequencer #(.RESET_SETTINGS(TEST_SETTINGS)) sequence_unit (
    .clk(clk), .rst(rst), .tick(tick), .started(started), .board_sample(board_sample),
    .frame_start(frame_start), .board_frame_info(board_frame_info), .frame_moved(1'b0), .epoch(1'b0),
    .clock_switch(1'b0),
    .link_ready(8'hFF), .settings_shadow(settings_shadow),
    .slot(slot), .frame_info(frame_info), .slot_clock_switch(slot_clock_switch), .settings(settings));

  // The bad inputs shift what the block sees of the timeline.
  always_comb begin
    dut_slot       = slot;
    dut_frame_info = frame_info;
    if (bad_window) dut_slot.pos.sample_in_frame = slot.pos.sample_in_frame + 12'd1;
    if (bad_count)  dut_frame_info.heartbeat = frame_info.heartbeat + 32'd1;
  end

  register_block #(.RESET_SETTINGS(TEST_SETTINGS)) dut (
    .clk, .rst,
    .req_valid, .req_data, .req_last, .req_ready,
    .rsp_valid, .rsp_data, .rsp_last, .rsp_ready,
    .slot(dut_slot), .frame_info(dut_frame_info), .realignment,
    .board_address, .settings_shadow, .table_write,
    .dest_ip, .dest_mac, .dest_port, .source_ip, .port_enable, .return_stable,
    .link_reset, .domain_reset,
    .inject_enable, .inject_length, .pattern_we, .pattern_addr, .pattern_data,
    .packet_we, .packet_addr, .packet_data, .send_request, .send_mask, .send_length, .send_ack,
    .count_pulse, .pedestal_pad, .pedestal_value, .rx_delay, .status_index, .status_value);

  // TX SIDE OF THE STORED PACKET
  // Takes a request after a synchronizer delay, stays busy while tx_hold is
  // set or for a random time, and lets go once the request has gone. It
  // reads as busy through a reset, as the real synchronizer does.
  bit          tx_hold = 1'b0;
  bit          tx_busy;
  int          tx_left;
  logic [2:0]  request_delay;
  logic [1:0]  busy_delay;
  logic [13:0] sends_taken[$];

  always @(posedge clk)
    if (rst) begin
      tx_busy       = 1'b1;
      tx_left       = 2;
      request_delay <= '1;
      busy_delay    <= '1;
    end else begin
      request_delay <= {request_delay[1:0], send_request};
      if (!tx_busy && request_delay[2]) begin
        tx_busy = 1'b1;
        tx_left = $urandom_range(5, 200);
        sends_taken.push_back({send_mask, send_length});
      end else if (tx_busy) begin
        if (tx_left > 0) tx_left--;
        else if (!tx_hold && !request_delay[2]) tx_busy = 1'b0;
      end
      busy_delay <= {busy_delay[0], tx_busy};
    end

  assign send_ack = busy_delay[1];

  int unsigned pattern_seen[$];
  logic [40:0] packet_seen[$];

  always @(posedge clk)
    if (!rst) begin
      if (pattern_we) pattern_seen.push_back({2'd0, pattern_addr, pattern_data});
      if (packet_we)  packet_seen.push_back({packet_addr, packet_data});
    end

  // REFERENCE MODEL
  // Register values as the specification's map gives them, tables, counters.
  int unsigned model_global[35];
  int unsigned model_table[1024];
  int unsigned model_counter[COUNTERS];
  int unsigned expected_link_reset[$];
  int unsigned expected_domain_reset[$];
  int unsigned model_inject[4];                  // enable, length, packet length, send mask
  int unsigned model_inject_in_force;            // enable as in force when a request runs
  bit          model_busy;                       // a send holds the packet memory
  int unsigned pattern_expected[$];
  logic [40:0] packet_expected[$];
  logic [13:0] sends_expected[$];

  function automatic void model_reset();
    model_global = '{default: 0};
    model_global[30] = 1;
    model_global[2]  = 0;
    model_global[3]  = 2;
    model_global[32] = 90;
    model_global[33] = 90;
    model_global[34] = 90;
    model_global[4]  = 512;
    model_global[5]  = 8;
    model_global[6]  = 2;
    model_global[7]  = SKEW;
    model_global[8]  = 'hFF;
    model_global[9]  = 2;
    model_global[10] = 3;
    model_global[11] = 64;
    model_global[12] = 1472;
    model_global[13] = int'(SETTINGS_DEFAULT.port_share);
    model_global[14] = 500;
    model_global[15] = 8;
    model_global[16] = 12;
    model_global[17] = 4;
    model_global[18] = 256;
    model_global[19] = 1024;
    model_global[20] = 64;
    model_global[21] = 40000;
    model_global[22] = 'h0A00_0001;
    model_global[23] = 'h0200;
    model_global[24] = 'h0000_0001;
    model_global[25] = 'h5450;
    model_global[26] = 'h0A00_0010;
    model_global[27] = 7;
    for (int i = 0; i < 1024; i++) model_table[i] = i < 256 ? 20 : i < 512 ? 256 : 0;
    model_counter = '{default: 0};
    model_inject = '{0, 64, 60, 0};
    model_inject_in_force = 0;
    model_busy = 1'b0;
  endfunction

  function automatic int unsigned clamp(int unsigned value, int unsigned low, int unsigned high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int unsigned global_write_value(int index, int unsigned data);
    case (index)
      4:       return clamp(data, 16, 4096);
      5, 6:    return clamp(data, 0, 255);
      7:       return clamp(data, 4, 32);
      8:       return data & 'hFF;
      9:       return clamp(data, 0, 7);
      10:      return clamp(data, 0, 15);
      11:      return clamp(data, 1, 64);
      12:      return clamp(data, 1024, 1472);
      13:      return clamp(data, 0, 255);
      14:      return clamp(data, 0, 1023);
      15:      return clamp(data, 0, 32);
      16, 17:  return clamp(data, 0, 15);
      18, 19:  return clamp(data, 0, 65535);
      20:      return clamp(data, 0, 255);
      23, 25:  return data & 'hFFFF;
      27:      return data & 7;
      28:      return data & 'hFF;
      29:      return data & 'h7F;
      30:      return data & 1;
      32, 33, 34: return clamp(data, 0, 127);
      default: return data;
    endcase
  endfunction

  typedef enum int {COLLIDE_NONE, COLLIDE_SAME, COLLIDE_BEFORE} collide_t;

  class Request;
    int          id;
    int          port;
    logic [31:0] words[$];
    longint      arrival;
    collide_t    collide;
    int          collide_index;
    bit          free_counters;                  // counter values come from traffic
  endclass

  // Executes one command on the model and returns the reply pair.
  function automatic logic [63:0] model_command(logic [31:0] first, logic [31:0] data, Request request);
    int unsigned opcode, address, index, result;
    bit          global_exists, table_exists, counter_exists, ok;
    bit          inject_exists, pattern_exists, packet_exists, status_exists;

    opcode  = first[31:24];
    address = first[15:0];
    index   = address / 4;
    global_exists  = address % 4 == 0 && address <= 'h88 && (index <= 30 || index >= 32);
    status_exists  = address % 4 == 0 && address >= 'h800 && address < 'h800 + 4 * 38;
    table_exists   = address % 4 == 0 && address >= 'h1000 && address < 'h2000;
    counter_exists = address % 4 == 0 && address >= 'h2000 && address < 'h2000 + 4 * COUNTERS;
    inject_exists  = address % 4 == 0 && address >= 'h3000 && address <= 'h300C;
    pattern_exists = address % 4 == 0 && address >= 'h4000 && address < 'h5000;
    packet_exists  = address % 4 == 0 && address >= 'h5000 && address < 'h5000 + 4 * 380;
    ok     = 1'b0;
    result = 0;

    case (opcode)
      1:
        if (global_exists) begin
          ok = 1'b1;
          result = index == 0 ? 'h5450_4342 : index == 1 ? 1 : (index == 28 || index == 29) ? 0 : model_global[index];
        end else if (table_exists) begin
          ok = 1'b1;
          result = address >= 'h1C00 ? tracked_pedestal((address - 'h1C00) / 4) : model_table[(address - 'h1000) / 4];
        end else if (counter_exists) begin
          ok = 1'b1;
          result = model_counter[(address - 'h2000) / 4];
        end else if (status_exists) begin
          ok = 1'b1;
          result = status_word((address - 'h800) / 4);
        end else if (inject_exists) begin
          ok = 1'b1;
          result = address == 'h300C ? (model_busy ? model_inject[3] : 0) : model_inject[(address - 'h3000) / 4];
        end
      2:
        if (global_exists && index >= 4) begin
          ok = 1'b1;
          result = global_write_value(index, data);
          if (index == 28) begin
            if (result != 0) expected_link_reset.push_back(result);
          end else if (index == 29) begin
            if (result != 0) expected_domain_reset.push_back(result);
          end else begin
            model_global[index] = result;
          end
        end else if (table_exists) begin
          ok = 1'b1;
          result = address >= 'h1800 && address < 'h1C00 ? data & 1 : clamp(data, 0, 1023);
          model_table[(address - 'h1000) / 4] = result;
        end else if (inject_exists && !(address >= 'h3008 && model_busy)) begin
          ok = 1'b1;
          case (address)
            'h3000:  result = data & 'hFF;
            'h3004:  result = clamp(data, 1, 64);
            'h3008:  result = clamp(data, 1, 1518);
            default: result = data & 7;
          endcase
          if (address != 'h300C) model_inject[(address - 'h3000) / 4] = result;
          else if (result != 0) begin
            model_inject[3] = result;
            model_busy = 1'b1;
            sends_expected.push_back({3'(result), 11'(model_inject[2])});
          end
        end else if (pattern_exists && model_inject[0] == 0 && model_inject_in_force == 0) begin
          ok = 1'b1;
          result = data & 'h03FF_03FF;
          pattern_expected.push_back({2'd0, 10'((address - 'h4000) / 4), 10'(result >> 16), 10'(result)});
        end else if (packet_exists && !model_busy) begin
          ok = 1'b1;
          result = data;
          packet_expected.push_back({9'((address - 'h5000) / 4), 32'(data)});
        end
      3:
        if (counter_exists) begin
          int counter;
          ok = 1'b1;
          counter = (address - 'h2000) / 4;
          result = model_counter[counter];
          model_counter[counter] = 0;
          if (request.collide == COLLIDE_SAME && request.collide_index == counter) model_counter[counter] = 1;
          if (request.collide == COLLIDE_BEFORE && request.collide_index == counter) result++;
        end
      default: ;
    endcase

    first[23] = !ok;
    return {first, result};
  endfunction

  // State in force that a request leaves behind.
  class Snapshot;
    longint      count;
    settings_t   settings;
    logic [31:0] dest_ip, source_ip, return_stable;
    logic [47:0] dest_mac;
    logic [15:0] dest_port;
    logic [2:0]  port_enable;
    logic [7:0]  inject_enable;
    logic [6:0]  inject_length;
    int unsigned table_value[1024];
  endclass

  function automatic Snapshot model_snapshot(longint count);
    Snapshot snapshot = new;
    snapshot.count = count;
    snapshot.settings = '{
      hb_period:         13'(model_global[4]),
      train_heartbeats:  8'(model_global[5]),
      rejoin_heartbeats: 8'(model_global[6]),
      skew_window:       6'(model_global[7]),
      link_enable:       8'(model_global[8]),
      pre_samples:       3'(model_global[9]),
      post_samples:      4'(model_global[10]),
      max_cluster:       8'(model_global[11]),
      payload_limit:     11'(model_global[12]),
      port_share:        8'(model_global[13]),
      deadline_us:       10'(model_global[14]),
      min_pads:          6'(model_global[15]),
      ped_shift:         4'(model_global[16]),
      learn_shift:       4'(model_global[17]),
      learn_samples:     16'(model_global[18]),
      stuck_limit:       16'(model_global[19]),
      gap_limit:         model_global[20],
      board_address:     board_address
    };
    snapshot.return_stable = model_global[21];
    snapshot.dest_ip       = model_global[22];
    snapshot.dest_mac      = {16'(model_global[23]), model_global[24]};
    snapshot.dest_port     = 16'(model_global[25]);
    snapshot.source_ip     = model_global[26];
    snapshot.port_enable   = 3'(model_global[27]);
    snapshot.inject_enable = 8'(model_inject[0]);
    snapshot.inject_length = 7'(model_inject[1]);
    snapshot.table_value   = model_table;
    return snapshot;
  endfunction

  // REQUEST DRIVERS
  Request port_queue_0[$], port_queue_1[$], port_queue_2[$];
  Request current[3];
  bit     port_busy[3];
  int     gap_percent = 0;
  int     ready_percent = 100;
  int     next_id = 0;
  int     drivers_stop = 0;

  function automatic Request pop_request(int port);
    case (port)
      0:       return port_queue_0.pop_front();
      1:       return port_queue_1.pop_front();
      default: return port_queue_2.pop_front();
    endcase
  endfunction

  function automatic int queued_requests(int port);
    case (port)
      0:       return port_queue_0.size();
      1:       return port_queue_1.size();
      default: return port_queue_2.size();
    endcase
  endfunction

  function automatic Request make_request(int port, logic [31:0] words[$]);
    Request request = new;
    request.id            = next_id++;
    request.port          = port;
    request.words         = words;
    request.arrival       = -1;
    request.collide       = COLLIDE_NONE;
    request.collide_index = -1;
    request.free_counters = 1'b0;
    return request;
  endfunction

  function automatic void send(Request request);
    case (request.port)
      0:       port_queue_0.push_back(request);
      1:       port_queue_1.push_back(request);
      default: port_queue_2.push_back(request);
    endcase
  endfunction

  task automatic drive_port(int port);
    forever begin
      Request request;
      @(posedge clk);
      #1;
      if (rst || port_busy[port] || queued_requests(port) == 0) continue;
      request = pop_request(port);
      current[port] = request;
      port_busy[port] = 1'b1;
      for (int i = 0; i < request.words.size(); i++) begin
        while (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
          req_valid[port] = 1'b0;
          @(posedge clk);
          #1;
        end
        req_valid[port] = 1'b1;
        req_data[port]  = request.words[i];
        req_last[port]  = i == request.words.size() - 1;
        do @(posedge clk); while (!req_ready[port] && !rst);
        #1;
        if (rst) break;
      end
      req_valid[port] = 1'b0;
      req_last[port]  = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    #1;
    for (int port = 0; port < 3; port++)
      rsp_ready[port] = $urandom_range(0, 99) < ready_percent;
  end

  initial begin
    fork
      drive_port(0);
      drive_port(1);
      drive_port(2);
    join_none
  end

  // ARRIVALS AND REPLIES
  longint      cleared_sum[COUNTERS];
  int unsigned last_read[COUNTERS];
  Request      arrival_order[$];
  bit          arrived[3];
  logic [31:0] reply_words_0[$], reply_words_1[$], reply_words_2[$];
  longint      reply_start[3];
  Snapshot     snapshots[$];
  int          replies = 0;
  int          commands_checked = 0;

  typedef struct {
    longint cycle;
    longint count;
  } boundary_seen_t;

  boundary_seen_t boundaries[$];

  function automatic bit boundary_between(longint count, longint first_cycle, longint last_cycle);
    foreach (boundaries[i])
      if (boundaries[i].count == count && boundaries[i].cycle >= first_cycle &&
          boundaries[i].cycle <= last_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reply_size(int port);
    return port == 0 ? reply_words_0.size() : port == 1 ? reply_words_1.size() : reply_words_2.size();
  endfunction

  function automatic void check_reply(int port);
    Request      request;
    logic [31:0] words[$];
    logic [31:0] expected[$];
    int          commands;

    case (port)
      0: begin
        words = reply_words_0;
        reply_words_0.delete();
      end
      1: begin
        words = reply_words_1;
        reply_words_1.delete();
      end
      default: begin
        words = reply_words_2;
        reply_words_2.delete();
      end
    endcase
    replies++;

    if (arrival_order.size() == 0) begin
      fail($sformatf("reply on port %0d with no request outstanding", port));
      return;
    end
    request = arrival_order.pop_front();
    if (request.port != port) begin
      fail($sformatf("reply on port %0d, but request %0d of port %0d arrived first", port, request.id, request.port));
      return;
    end

    // Model execution in arrival order. Counter values under traffic are
    // taken from the reply and summed, and checked against the events sent.
    if (request.free_counters)
      for (int i = 0; 2 + 2 * i < request.words.size() && 3 + 2 * i < words.size(); i++) begin
        int unsigned address, counter;
        address = request.words[1 + 2 * i][15:0];
        counter = (address - 'h2000) / 4;
        if (address >= 'h2000 && counter < COUNTERS) begin
          if (request.words[1 + 2 * i][31:24] == 3) cleared_sum[counter] += words[3 + 2 * i];
          last_read[counter] = words[3 + 2 * i];
        end
      end
    expected.push_back(request.words[0]);
    expected.push_back(words.size() > 1 ? words[1] : 32'd0);
    if (request.words.size() % 2 == 0) begin
      expected.push_back(32'h0080_0000);
      expected.push_back(32'(4 * request.words.size()));
    end else begin
      commands = (request.words.size() - 1) / 2;
      model_inject_in_force = model_inject[0];
      for (int i = 0; i < commands; i++) begin
        logic [63:0] pair;
        pair = model_command(request.words[1 + 2 * i], request.words[2 + 2 * i], request);
        if (request.free_counters && request.words[1 + 2 * i][15:0] >= 'h2000 && 3 + 2 * i < words.size())
          pair[31:0] = words[3 + 2 * i];
        expected.push_back(pair[63:32]);
        expected.push_back(pair[31:0]);
        commands_checked++;
      end
    end

    expect_equal(words.size(), expected.size(), $sformatf("reply length of request %0d", request.id));
    for (int i = 0; i < words.size() && i < expected.size(); i++)
      expect_equal(words[i], expected[i], $sformatf("word %0d of the reply to request %0d", i, request.id));

    checks++;
    if (words.size() > 1 && !boundary_between(words[1], request.arrival, reply_start[port]))
      fail($sformatf("request %0d names count %0d, not a boundary between its arrival and its reply",
                     request.id, words[1]));

    if (words.size() > 1) snapshots.push_back(model_snapshot(words[1]));
    port_busy[port] = 1'b0;
  endfunction

  always @(posedge clk)
    if (!rst)
      for (int port = 0; port < 3; port++) begin
        if (req_valid[port] && !arrived[port] && port_busy[port]) begin
          arrived[port] = 1'b1;
          current[port].arrival = cycle;
          arrival_order.push_back(current[port]);
        end
        if (rsp_valid[port] && rsp_ready[port]) begin
          if (reply_size(port) == 0) reply_start[port] = cycle;
          case (port)
            0:       reply_words_0.push_back(rsp_data[port]);
            1:       reply_words_1.push_back(rsp_data[port]);
            default: reply_words_2.push_back(rsp_data[port]);
          endcase
          if (rsp_last[port]) begin
            arrived[port] = 1'b0;
            check_reply(port);
          end
        end
      end

  // ENGINE TABLES AND SETTINGS IN FORCE
  // Table writes pass the timing core's register and the engine's own, and
  // switch at group 0 of a frame start, four cycles after the slot tick.
  table_write_t [7:0] write_stage_1 = '0, write_stage_2 = '0;
  int unsigned        engine_pending[1024];
  int unsigned        engine_active[1024];
  longint             apply_cycle = -1;
  longint             record_cycle = -1;
  longint             last_boundary = -1000;
  longint             boundary_count;
  Snapshot            in_force[$];
  settings_t          settings_last;
  logic [31:0]        dest_ip_last;
  logic [14:0]        inject_last;
  int                 table_writes = 0;
  int unsigned        link_reset_seen[$];
  int unsigned        domain_reset_seen[$];

  function automatic void engine_reset();
    for (int i = 0; i < 1024; i++) engine_pending[i] = i < 256 ? 20 : i < 512 ? 256 : 0;
    engine_active = engine_pending;
  endfunction

  always @(posedge clk)
    if (rst) begin
      write_stage_1 = '0;
      write_stage_2 = '0;
      apply_cycle   = -1;
      record_cycle  = -1;
      last_boundary = -1000;
      settings_last = settings;
      dest_ip_last  = dest_ip;
      inject_last   = {inject_enable, inject_length};
    end else begin
      // Window after a boundary
      if (slot.tick && slot.pos.frame_start) begin
        last_boundary  = cycle;
        boundary_count = frame_info.heartbeat;
        boundaries.push_back('{cycle: cycle, count: frame_info.heartbeat});
        apply_cycle  = cycle + 4;
        record_cycle = cycle + 5;
      end
      for (int asic = 0; asic < 8; asic++)
        if (table_write[asic].valid) begin
          table_writes++;
          checks++;
          if (cycle - last_boundary < 20)
            fail($sformatf("table write %0d cycles after a boundary tick", cycle - last_boundary));
        end

      // Engine model
      for (int asic = 0; asic < 8; asic++)
        if (write_stage_2[asic].valid)
          engine_pending[256 * write_stage_2[asic].sel + 32 * asic + write_stage_2[asic].pad] =
            write_stage_2[asic].data;
      if (cycle == apply_cycle) engine_active = engine_pending;
      write_stage_2 = write_stage_1;
      write_stage_1 = table_write;

      if (cycle == record_cycle) begin
        Snapshot seen;
        seen = new;
        seen.count         = boundary_count;
        seen.settings      = settings;
        seen.dest_ip       = dest_ip;
        seen.dest_mac      = dest_mac;
        seen.dest_port     = dest_port;
        seen.source_ip     = source_ip;
        seen.port_enable   = port_enable;
        seen.return_stable = return_stable;
        seen.inject_enable = inject_enable;
        seen.inject_length = inject_length;
        seen.table_value   = engine_active;
        in_force.push_back(seen);
      end

      // Changes only in the cycle after a boundary tick
      checks++;
      if ((settings != settings_last || dest_ip != dest_ip_last || {inject_enable, inject_length} != inject_last) &&
          cycle != last_boundary + 1)
        fail("settings in force changed away from a boundary");
      settings_last = settings;
      dest_ip_last  = dest_ip;
      inject_last   = {inject_enable, inject_length};

      if (link_reset != 0) link_reset_seen.push_back(link_reset);
      if (domain_reset != 0) domain_reset_seen.push_back(domain_reset);
    end

  // Compares the state in force at every boundary with the model after the
  // last request that named that count or an earlier one.
  function automatic void check_in_force(Snapshot reset_state, longint last_count);
    int next;
    Snapshot expected;

    next = 0;
    expected = reset_state;
    foreach (in_force[i]) begin
      if (in_force[i].count > last_count) break;
      while (next < snapshots.size() && snapshots[next].count <= in_force[i].count) begin
        expected = snapshots[next];
        next++;
      end
      checks++;
      if (in_force[i].settings != expected.settings)
        fail($sformatf("settings in force at count %0d differ from the model", in_force[i].count));
      checks++;
      if (in_force[i].dest_ip != expected.dest_ip || in_force[i].dest_mac != expected.dest_mac ||
          in_force[i].dest_port != expected.dest_port || in_force[i].source_ip != expected.source_ip ||
          in_force[i].port_enable != expected.port_enable || in_force[i].return_stable != expected.return_stable)
        fail($sformatf("network settings at count %0d differ from the model", in_force[i].count));
      checks++;
      if (in_force[i].inject_enable != expected.inject_enable || in_force[i].inject_length != expected.inject_length)
        fail($sformatf("injection at count %0d is 0x%0h/%0d, the model has 0x%0h/%0d", in_force[i].count,
                       in_force[i].inject_enable, in_force[i].inject_length, expected.inject_enable,
                       expected.inject_length));
      for (int t = 0; t < 1024; t++) begin
        checks++;
        if (in_force[i].table_value[t] != expected.table_value[t]) begin
          fail($sformatf("table entry 0x%0h at count %0d is %0d, the model has %0d", 'h1000 + 4 * t,
                         in_force[i].count, in_force[i].table_value[t], expected.table_value[t]));
          break;
        end
      end
    end
    if (next != snapshots.size())
      fail($sformatf("%0d replies name counts after the last boundary", snapshots.size() - next));
  endfunction

  // COUNTER COLLISIONS
  collide_t collide_mode = COLLIDE_NONE;
  int       collide_index = 0;
  int       collisions = 0;

  always @(negedge clk) begin
    pulse_collide = '0;
    if (collide_mode == COLLIDE_SAME && dut.counters.access_q && dut.counters.clear_q &&
        int'(dut.counters.access_index) == collide_index) begin
      pulse_collide[collide_index] = 1'b1;
      collide_mode = COLLIDE_NONE;
      collisions++;
    end
    if (collide_mode == COLLIDE_BEFORE && dut.counters.access && dut.counters.clear &&
        int'(dut.counters.index) == collide_index) begin
      pulse_collide[collide_index] = 1'b1;
      collide_mode = COLLIDE_NONE;
      collisions++;
    end
  end

  task automatic pulse_counter(int index, int times);
    repeat (times) begin
      @(negedge clk);
      pulse_manual[index] = 1'b1;
      @(negedge clk);
      pulse_manual[index] = 1'b0;
      @(negedge clk);
      if (model_counter[index] != 32'hFFFF_FFFF) model_counter[index]++;
    end
  endtask

  // Events on every counter at random, each counter at most one in 12
  // cycles, which the pending counts hold while the scan comes round.
  bit     traffic_on = 1'b0;
  longint injected[COUNTERS];
  longint last_pulse[COUNTERS];

  always @(negedge clk)
    if (traffic_on)
      for (int i = 0; i < COUNTERS; i++) begin
        pulse_manual[i] = 1'b0;
        if (cycle - last_pulse[i] >= 12 && $urandom_range(0, 99) < 15) begin
          pulse_manual[i] = 1'b1;
          last_pulse[i]   = cycle;
          injected[i]++;
        end
      end

  // MEMORY WRITES AND SENDS
  // Every write that left for the pattern or packet memory, and every send
  // that the TX side took, in order, against the model's.
  function automatic void check_test_data();
    expect_equal(pattern_seen.size(), pattern_expected.size(), "pattern writes");
    foreach (pattern_seen[i])
      if (i < pattern_expected.size()) expect_equal(pattern_seen[i], pattern_expected[i], $sformatf("pattern write %0d", i));
    expect_equal(packet_seen.size(), packet_expected.size(), "packet writes");
    foreach (packet_seen[i])
      if (i < packet_expected.size()) expect_equal(packet_seen[i], packet_expected[i], $sformatf("packet write %0d", i));
    expect_equal(sends_taken.size(), sends_expected.size(), "sends taken");
    foreach (sends_taken[i])
      if (i < sends_expected.size()) expect_equal(sends_taken[i], sends_expected[i], $sformatf("send %0d", i));
    pattern_seen.delete();
    pattern_expected.delete();
    packet_seen.delete();
    packet_expected.delete();
    sends_taken.delete();
    sends_expected.delete();
  endfunction

  task automatic wait_send_done();
    int limit;
    limit = 0;
    while ((send_request || send_ack) && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    if (send_request || send_ack) fail("the send did not end");
    model_busy = 1'b0;
  endtask

  function automatic void push_command(ref logic [31:0] words[$], input int opcode, input int address,
                                       input logic [31:0] data);
    words.push_back(command_word(opcode, address));
    words.push_back(data);
  endfunction

  // SCENARIO HELPERS
  function automatic logic [31:0] command_word(int opcode, int address);
    return {8'(opcode), 8'd0, 16'(address)};
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 5) begin
      @(posedge clk);
      if (port_busy[0] || port_busy[1] || port_busy[2] || queued_requests(0) != 0 ||
          queued_requests(1) != 0 || queued_requests(2) != 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  function automatic Request random_request(int port);
    logic [31:0] words[$];
    int          commands;
    int          kind;
    int          asic;

    words.push_back($urandom);
    commands = $urandom_range(0, 99) < 30 ? 64 : $urandom_range(0, 64);
    kind = $urandom_range(0, 2);
    asic = $urandom_range(0, 7);
    for (int i = 0; i < commands; i++) begin
      int address, opcode, pick;
      pick = $urandom_range(0, 99);
      if (kind == 0 || pick < 10) begin
        address = 4 * $urandom_range(0, 35);
        if ($urandom_range(0, 9) == 0) address = 'h800 + 4 * $urandom_range(0, 39);
        if ($urandom_range(0, 19) == 0) address = address + 1;
      end else if (pick < 95) begin
        // Mostly one ASIC, so the writes queue up on one engine
        address = 'h1000 + 'h400 * $urandom_range(0, 3) + 4 * (32 * asic + $urandom_range(0, 31));
        if ($urandom_range(0, 9) == 0) address = 'h1000 + 4 * $urandom_range(0, 1023);
      end else begin
        address = $urandom_range(0, 9) == 0 ? $urandom_range(0, 'hFFFF) : 'h2000 + 4 * $urandom_range(0, 79);
        if ($urandom_range(0, 9) == 0) address = 'h4000 + 4 * $urandom_range(0, 1023) + 'h1000 * $urandom_range(0, 1);
      end
      // The enable and the send depend on timing that the model does not follow.
      if (address >= 'h3000 && address < 'h4000) address = 'h3004;
      opcode = $urandom_range(0, 99) < 55 ? 2 : $urandom_range(0, 99) < 90 ? 1 : $urandom_range(0, 5);
      if (opcode == 3) opcode = 1;
      if (address == 'h70) opcode = 1;
      words.push_back(command_word(opcode, address) | ($urandom_range(0, 9) == 0 ? 32'h007F_0000 : 32'd0));
      words.push_back($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 2000));
    end
    if ($urandom_range(0, 99) < 3) words.push_back($urandom);
    return make_request(port, words);
  endfunction

  // SCENARIO
  Snapshot reset_state;

  initial begin
    logic [31:0] words[$];
    Request      request;

    errors = 0;
    checks = 0;
    model_reset();
    engine_reset();

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    reset_state = model_snapshot(0);

    // Every register after reset
    phase_name = "reset values";

    // A bucket fills by PORT_SHARE/256 byte per tx_clk cycle, one byte time on the wire, so the
    // reset share is the average load of a port under overload, which must stay under 80%.
    checks++;
    if (int'(settings_shadow.port_share) * 100 >= 80 * 256)
      fail($sformatf("PORT_SHARE resets to %0d, an average port load of %.2f%% of line rate",
                     settings_shadow.port_share, 100.0 * settings_shadow.port_share / 256.0));
    words = {32'h1111_0001};
    for (int address = 0; address <= 'h78; address += 4) begin
      words.push_back(command_word(1, address));
      words.push_back(32'hDEAD_BEEF);
    end
    for (int i = 0; i < 3; i++) begin
      int pad;
      pad = i == 0 ? 0 : i == 1 ? 37 : 255;
      for (int sel = 0; sel < 4; sel++) begin
        words.push_back(command_word(1, 'h1000 + 'h400 * sel + 4 * pad));
        words.push_back(32'd0);
      end
    end
    words.push_back(command_word(1, 'h2000));
    words.push_back(32'd0);
    words.push_back(command_word(1, 'h2000 + 4 * (COUNTERS - 1)));
    words.push_back(32'd0);
    for (int address = 'h3000; address <= 'h300C; address += 4) push_command(words, 1, address, 0);
    send(make_request(0, words));
    wait_idle();

    // Missing addresses and refused commands
    phase_name = "missing addresses";
    words = {32'h2222_0002};
    for (int i = 0; i < 8; i++) begin
      int address;
      address = i == 0 ? 'h007C : i == 1 ? 'h0898 : i == 2 ? 'h0074 : i == 3 ? 'h0002 :
                i == 4 ? 'h0F00 : i == 5 ? 'h2000 + 4 * COUNTERS : i == 6 ? 'h3010 : 'hFFFC;
      words.push_back(command_word(1, address));
      words.push_back(32'h1234_5678);
    end
    words.push_back(command_word(2, 'h0000));
    words.push_back(32'h1);
    words.push_back(command_word(2, 'h2004));
    words.push_back(32'h1);
    words.push_back(command_word(3, 'h0024));
    words.push_back(32'h1);
    words.push_back(command_word(0, 'h0024));
    words.push_back(32'h1);
    words.push_back(command_word(9, 'h0024));
    words.push_back(32'h1);
    words.push_back(command_word(1, 'h0024));
    words.push_back(32'h0);
    send(make_request(1, words));
    wait_idle();

    // Malformed requests and an empty one
    phase_name = "malformed";
    send(make_request(2, {32'h3333_0003, command_word(1, 'h0000)}));
    send(make_request(0, {32'h3333_0004, command_word(2, 'h0024), 32'd5, command_word(1, 'h0024)}));
    send(make_request(1, {32'h3333_0005}));
    wait_idle();

    // Three requests in one cycle, ties go to port 0, 1, 2
    phase_name = "three at once";
    for (int port = 0; port < 3; port++)
      send(make_request(port, {32'h4444_0000 + port,
                               command_word(1, 'h0024), 32'd0,
                               command_word(2, 'h0024), 32'(port + 4),
                               command_word(2, 'h1000 + 4 * 77), 32'(100 + port),
                               command_word(2, 'h1C00 + 4 * 77), 32'(500 + port),
                               command_word(1, 'h1000 + 4 * 77), 32'd0,
                               command_word(2, 'h0070), 32'(1 << port)}));
    wait_idle();

    // Domain resets: every bit alone, bits beyond 6 masked, reads 0, a zero write makes no pulse
    phase_name = "domain reset";
    words = {32'h4545_0000};
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      words.push_back(command_word(2, 'h0074));
      words.push_back(32'(1 << bit_index));
    end
    words.push_back(command_word(2, 'h0074));
    words.push_back(32'hFFFF_FF85);
    words.push_back(command_word(2, 'h0074));
    words.push_back(32'h0000_0100);
    words.push_back(command_word(1, 'h0074));
    words.push_back(32'd0);
    words.push_back(command_word(1, 'h007C));
    words.push_back(32'd0);
    send(make_request(1, words));
    wait_idle();

    // Staggered arrival, port 2 first
    phase_name = "arrival order";
    send(make_request(2, {32'h5555_0002, command_word(2, 'h0028), 32'd9, command_word(1, 'h0028), 32'd0}));
    repeat (3) @(posedge clk);
    send(make_request(0, {32'h5555_0000, command_word(1, 'h0028), 32'd0, command_word(2, 'h0028), 32'd11}));
    repeat (2) @(posedge clk);
    send(make_request(1, {32'h5555_0001, command_word(1, 'h0028), 32'd0}));
    wait_idle();

    // Settings over every writable register, out-of-range values clamped
    phase_name = "settings";
    words = {32'h6666_0000};
    for (int address = 'h10; address < 'h70; address += 4) begin
      words.push_back(command_word(2, address));
      words.push_back(address == 'h10 ? 32'd3 : address == 'h30 ? 32'd5000 : 32'hFFFF_FFFF - address);
      words.push_back(command_word(1, address));
      words.push_back(32'd0);
    end
    send(make_request(1, words));
    wait_idle();
    words = {32'h6666_0001};
    for (int address = 'h10; address < 'h70; address += 4) begin
      words.push_back(command_word(2, address));
      words.push_back(32'(address * 7 + 1));
    end
    send(make_request(2, words));
    wait_idle();

    // Build, status and receive delay registers, and writes and clears of them refused
    phase_name = "status";
    words = {32'h6666_0002};
    push_command(words, 1, 'h0008, 0);
    push_command(words, 1, 'h000C, 0);
    for (int index = 0; index < 38; index++) push_command(words, 1, 'h800 + 4 * index, 0);
    push_command(words, 2, 'h0800, 1);
    push_command(words, 2, 'h0884, 1);
    push_command(words, 3, 'h0880, 0);
    push_command(words, 3, 'h0008, 0);
    push_command(words, 2, 'h0008, 1);
    push_command(words, 2, 'h0080, 200);
    push_command(words, 2, 'h0084, 5);
    push_command(words, 1, 'h0084, 0);
    push_command(words, 2, 'h0088, 'hFFFF_FF5A);
    push_command(words, 1, 'h0080, 0);
    push_command(words, 1, 'h0088, 0);
    send(make_request(0, words));
    wait_idle();
    expect_equal(rx_delay[0], 127, "RX_DELAY[0] output");
    expect_equal(rx_delay[1], 5, "RX_DELAY[1] output");
    expect_equal(rx_delay[2], 127, "RX_DELAY[2] output");

    // Counters, and increments that meet a clear
    phase_name = "counters";
    pulse_counter(5, 3);
    pulse_counter(40, 1);
    pulse_counter(COUNTERS - 1, 2);
    send(make_request(0, {32'h7777_0000, command_word(1, 'h2000 + 4 * 5), 32'd0,
                          command_word(1, 'h2000 + 4 * 40), 32'd0,
                          command_word(1, 'h2000 + 4 * (COUNTERS - 1)), 32'd0}));
    wait_idle();
    request = make_request(1, {32'h7777_0001, command_word(3, 'h2000 + 4 * 5), 32'd0,
                               command_word(1, 'h2000 + 4 * 5), 32'd0});
    request.collide = COLLIDE_SAME;
    request.collide_index = 5;
    collide_index = 5;
    collide_mode = COLLIDE_SAME;
    send(request);
    wait_idle();
    request = make_request(2, {32'h7777_0002, command_word(3, 'h2000 + 4 * 40), 32'd0,
                               command_word(1, 'h2000 + 4 * 40), 32'd0,
                               command_word(3, 'h2000 + 4 * (COUNTERS - 1)), 32'd0,
                               command_word(3, 'h2000 + 4 * (COUNTERS - 1)), 32'd0});
    request.collide = COLLIDE_BEFORE;
    request.collide_index = 40;
    collide_index = 40;
    collide_mode = COLLIDE_BEFORE;
    send(request);
    wait_idle();
    expect_equal(collisions, 2, "increments placed on a clear");

    // Saturation, from a value placed in the counter RAM. The value is placed
    // while the scan is far from the counter, so no drain in flight writes over it.
    do @(posedge clk); while (dut.counters.scan_index != 7'd40);
    #1;
    dut.counters.counter_ram.mem[7] = 32'hFFFF_FFFD;
    model_counter[7] = 32'hFFFF_FFFD;
    pulse_counter(7, 4);
    send(make_request(0, {32'h7777_0003, command_word(1, 'h2000 + 4 * 7), 32'd0,
                          command_word(3, 'h2000 + 4 * 7), 32'd0,
                          command_word(1, 'h2000 + 4 * 7), 32'd0}));
    wait_idle();

    // Pattern and packet windows, clamps, and writes refused while injection
    // is on or a send is under way
    phase_name = "test data";
    words = {32'hBBBB_0000};
    push_command(words, 2, 'h4000, 32'h0FFF_FFFF);
    push_command(words, 2, 'h4000 + 4 * 1023, 32'h0155_0AAA);
    push_command(words, 1, 'h4000, 0);
    push_command(words, 1, 'h5000, 0);
    push_command(words, 2, 'h5000, 32'h1122_3344);
    push_command(words, 2, 'h5000 + 4 * 379, 32'hAABB_CCDD);
    push_command(words, 2, 'h5000 + 4 * 380, 32'h1);
    push_command(words, 2, 'h4002, 32'h1);
    push_command(words, 2, 'h3004, 0);
    push_command(words, 2, 'h3004, 100);
    push_command(words, 2, 'h3004, 5);
    push_command(words, 2, 'h3008, 0);
    push_command(words, 2, 'h3008, 5000);
    push_command(words, 2, 'h3008, 42);
    push_command(words, 2, 'h3000, 32'h1A5);
    push_command(words, 2, 'h4004, 7);
    for (int address = 'h3000; address <= 'h300C; address += 4) push_command(words, 1, address, 0);
    send(make_request(0, words));
    wait_idle();
    words = {32'hBBBB_0001};
    push_command(words, 2, 'h3000, 0);
    push_command(words, 2, 'h4008, 9);
    push_command(words, 1, 'h3000, 0);
    send(make_request(1, words));
    wait_idle();
    words = {32'hBBBB_0002};
    push_command(words, 2, 'h400C, 32'h0003_0004);
    push_command(words, 2, 'h4000 + 4 * 16 * 63, 32'h03FF_0000);
    send(make_request(2, words));
    wait_idle();
    tx_hold = 1'b1;
    words = {32'hBBBB_0003};
    push_command(words, 2, 'h300C, 0);
    push_command(words, 1, 'h300C, 0);
    push_command(words, 2, 'h300C, 32'hD);
    push_command(words, 1, 'h300C, 0);
    push_command(words, 2, 'h300C, 2);
    push_command(words, 2, 'h3008, 100);
    push_command(words, 2, 'h5004, 1);
    push_command(words, 2, 'h3004, 7);
    push_command(words, 2, 'h4010, 8);
    push_command(words, 1, 'h3008, 0);
    send(make_request(0, words));
    wait_idle();
    words = {32'hBBBB_0004};
    push_command(words, 2, 'h300C, 1);
    push_command(words, 1, 'h300C, 0);
    send(make_request(1, words));
    wait_idle();
    tx_hold = 1'b0;
    wait_send_done();
    words = {32'hBBBB_0005};
    push_command(words, 1, 'h300C, 0);
    push_command(words, 2, 'h5008, 32'h55);
    push_command(words, 2, 'h3008, 1518);
    push_command(words, 2, 'h300C, 3);
    send(make_request(2, words));
    wait_idle();
    wait_send_done();
    check_test_data();

    // Events on every counter while three ports read and clear them
    phase_name = "counter traffic";
    for (int i = 0; i < COUNTERS; i++) begin
      injected[i]    = model_counter[i];
      cleared_sum[i] = 0;
      last_pulse[i]  = -100;
    end
    traffic_on = 1'b1;
    ready_percent = 70;
    for (int round = 0; round < 30; round++) begin
      int port;
      port = round % 3;
      words = {32'hAAAA_0000 + round};
      for (int i = 0; i < $urandom_range(1, 64); i++) begin
        words.push_back(command_word($urandom_range(0, 1) == 0 ? 1 : 3, 'h2000 + 4 * $urandom_range(0, COUNTERS - 1)));
        words.push_back(32'd0);
      end
      request = make_request(port, words);
      request.free_counters = 1'b1;
      while (queued_requests(port) > 0) @(posedge clk);
      send(request);
      repeat ($urandom_range(0, 60)) @(posedge clk);
    end
    wait_idle();
    traffic_on = 1'b0;
    @(negedge clk);
    pulse_manual = '0;
    repeat (4 * COUNTERS) @(posedge clk);
    ready_percent = 100;
    for (int half = 0; half < 2; half++) begin
      words = {32'hAAAA_1000 + half};
      for (int i = half * COUNTERS / 2; i < (half + 1) * COUNTERS / 2; i++) begin
        words.push_back(command_word(1, 'h2000 + 4 * i));
        words.push_back(32'd0);
      end
      request = make_request(half, words);
      request.free_counters = 1'b1;
      send(request);
    end
    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_equal(cleared_sum[i] + last_read[i], injected[i], $sformatf("events of counter %0d", i));
      model_counter[i] = last_read[i];
    end

    // Cut frames with a long table request waiting
    phase_name = "cut frames";
    for (int round = 0; round < 6; round++) begin
      words = {32'h8888_0000 + round};
      for (int i = 0; i < 64; i++) begin
        words.push_back(command_word(2, 'h1000 + 4 * (32 * 3 + i % 32) + (i >= 32 ? 'h400 : 0)));
        words.push_back(32'(round * 64 + i));
      end
      cut_next = 1'b1;
      send(make_request(round % 3, words));
      repeat ($urandom_range(0, 200)) @(posedge clk);
    end
    wait_idle();

    // Random traffic on three ports
    phase_name = "random";
    gap_percent = 20;
    ready_percent = 70;
    random_timeline = 1'b1;
    for (int i = 0; i < RANDOM_REQUESTS; i++) begin
      int port;
      port = $urandom_range(0, 2);
      while (queued_requests(port) > 1) @(posedge clk);
      send(random_request(port));
      repeat ($urandom_range(0, 100)) @(posedge clk);
    end
    wait_idle();
    random_timeline = 1'b0;
    gap_percent = 0;
    ready_percent = 100;

    // Check the state in force so far, then reset in mid-traffic
    phase_name = "in force";
    repeat (4 * PERIOD * 20) @(posedge clk);
    check_in_force(reset_state, 64'h7FFF_FFFF_FFFF_FFFF);
    check_test_data();

    phase_name = "reset";
    for (int port = 0; port < 3; port++) send(random_request(port));
    repeat ($urandom_range(20, 120)) @(posedge clk);
    #1 rst = 1'b1;
    repeat (3) @(posedge clk);
    port_queue_0.delete();
    port_queue_1.delete();
    port_queue_2.delete();
    arrival_order.delete();
    for (int port = 0; port < 3; port++) begin
      port_busy[port] = 1'b0;
      arrived[port] = 1'b0;
    end
    reply_words_0.delete();
    reply_words_1.delete();
    reply_words_2.delete();
    snapshots.delete();
    in_force.delete();
    boundaries.delete();
    expected_link_reset.delete();
    link_reset_seen.delete();
    expected_domain_reset.delete();
    domain_reset_seen.delete();
    pattern_seen.delete();
    pattern_expected.delete();
    packet_seen.delete();
    packet_expected.delete();
    model_reset();
    engine_reset();

    // A request in the first cycle after the reset ends
    words = {32'h9999_0000};
    for (int address = 'h10; address <= 'h30; address += 4) begin
      words.push_back(command_word(1, address));
      words.push_back(32'd0);
    end
    words.push_back(command_word(1, 'h1000 + 4 * 77));
    words.push_back(32'd0);
    words.push_back(command_word(1, 'h1C00 + 4 * 77));
    words.push_back(32'd0);
    words.push_back(command_word(1, 'h2000 + 4 * 5));
    words.push_back(32'd0);
    words.push_back(command_word(2, 'h0028));
    words.push_back(32'd12);
    request = make_request(0, words);
    current[0] = request;
    port_busy[0] = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    req_valid[0] = 1'b1;
    req_data[0]  = request.words[0];
    req_last[0]  = 1'b0;
    for (int i = 0; i < request.words.size(); i++) begin
      req_data[0] = request.words[i];
      req_last[0] = i == request.words.size() - 1;
      do @(posedge clk); while (!req_ready[0]);
      #1;
    end
    req_valid[0] = 1'b0;
    req_last[0]  = 1'b0;
    wait_idle();
    send(make_request(1, {32'h9999_0001, command_word(1, 'h0028), 32'd0}));
    wait_idle();
    repeat (4 * PERIOD * 20) @(posedge clk);
    phase_name = "in force after reset";
    check_in_force(reset_state, 64'h7FFF_FFFF_FFFF_FFFF);
    for (int port = 0; port < 3; port++)
      expect_equal(rx_delay[port], model_global[32 + port], $sformatf("RX_DELAY[%0d] output after reset", port));

    check_test_data();

    phase_name = "end";
    expect_equal(link_reset_seen.size(), expected_link_reset.size(), "LINK_RESET pulses");
    foreach (link_reset_seen[i])
      if (i < expected_link_reset.size())
        expect_equal(link_reset_seen[i], expected_link_reset[i], $sformatf("LINK_RESET pulse %0d", i));
    expect_equal(domain_reset_seen.size(), expected_domain_reset.size(), "DOMAIN_RESET pulses");
    foreach (domain_reset_seen[i])
      if (i < expected_domain_reset.size())
        expect_equal(domain_reset_seen[i], expected_domain_reset[i], $sformatf("DOMAIN_RESET pulse %0d", i));

    $display("replies %0d, commands %0d, table writes %0d, cut frames %0d, stretched samples %0d, checks %0d",
             replies, commands_checked, table_writes, cuts, stretches, checks);
    if (errors == 0 && replies >= RANDOM_REQUESTS) begin
      $display("PASS tb_register_block");
      $finish;
    end else begin
      $display("FAIL tb_register_block: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #10ms;
    $display("FAIL tb_register_block: time-out in phase %s", phase_name);
    $fatal(1);
  end
endmodule
