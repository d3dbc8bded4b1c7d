// Front-end ASIC model: command decoder, sample tags and four lanes at 400 Mb/s.
module tb_asic #(
  parameter int ASIC = 0
) (
  input  logic       asic_clk,
  input  logic       command,
  output logic [3:0] lane
);
  import tpc_pkg::*;
  import tb_top_pkg::*;

  // CASE DATA
  logic [3:0][99:0] frames [$];
  longint           base;                  // sample number of the first line

  initial begin
    string       path;
    string       line;
    int          file;
    logic [99:0] lane_frame [4];

    lane = '0;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "tb_asic: +case=DIR missing");
    file = $fopen($sformatf("%s/asic%0d.hex", path, ASIC), "r");
    if (file == 0) $fatal(1, "tb_asic: cannot open %s/asic%0d.hex", path, ASIC);
    base = 0;
    while ($fgets(line, file)) begin
      if (line.substr(0, 3) == "base") begin
        if ($sscanf(line, "base %d", base) != 1) $fatal(1, "tb_asic: bad line %s", line);
      end else if ($sscanf(line, "%h %h %h %h", lane_frame[0], lane_frame[1], lane_frame[2], lane_frame[3]) == 4) begin
        frames.push_back({lane_frame[3], lane_frame[2], lane_frame[1], lane_frame[0]});
      end else if (line.len() > 1) begin
        $fatal(1, "tb_asic: bad line %s", line);
      end
    end
    $fclose(file);
    if (frames.size() == 0) $fatal(1, "tb_asic: no samples for ASIC %0d", ASIC);
  end

  // COMMAND DECODER AND SAMPLE CLOCK
  logic [15:0] shift;
  int          bits_left;
  int          sync_countdown;
  logic [6:0]  sync_tag;
  logic        training;
  int          phase;
  logic [6:0]  tag;
  logic [6:0]  sent_tag;
  event        sample_start;

  initial begin
    bits_left = 0;
    sync_countdown = 0;
    training = 1'b0;
    phase = 0;
    tag = 7'(ASIC * 13);
  end

  function automatic void decode(input logic [15:0] word);
    if (^word[15:1] != word[0]) begin
      command_errors++;
      return;
    end
    if (word[11:8] != 4'(ASIC) && word[11:8] != CMD_BROADCAST) return;
    case (word[14:12])
      CMD_SYNC: begin
        sync_tag = word[7:1];
        sync_countdown = 10;
        sync_count[ASIC]++;
      end
      CMD_TRAIN: training = word[1];
      default: ;
    endcase
  endfunction

  // A SYNC whose parity bit is sampled on edge k starts the new sample on edge k+10.
  always @(posedge asic_clk) begin
    if (sync_countdown == 1) begin
      phase = 0;
      sent_tag = tag;
      tag = sync_tag;
      -> sample_start;
    end else if (phase == REF_CYCLES_PER_SAMPLE - 1) begin
      phase = 0;
      sent_tag = tag;
      tag = tag + 1'b1;
      -> sample_start;
    end else begin
      phase = phase + 1;
    end
    if (sync_countdown > 0) sync_countdown = sync_countdown - 1;

    if (bits_left == 0) begin
      if (command) begin
        shift = 16'h0001;
        bits_left = 15;
      end
    end else begin
      shift = {shift[14:0], command};
      bits_left = bits_left - 1;
      if (bits_left == 0) decode(shift);
    end
  end

  // LANES
  // The frame of a sample leaves during the next sample, at the ASIC's latency plus
  // each lane's own skew, which includes a fraction of a bit.
  realtime clock_period = 25.0;
  realtime last_edge;

  always @(posedge asic_clk) begin
    if (last_edge > 0) clock_period = $realtime - last_edge;
    last_edge = $realtime;
  end

  function automatic logic [99:0] quiet_frame(input logic [6:0] frame_tag, input int lane_index);
    logic [87:0] body;
    body[87:81] = frame_tag;
    body[80] = 1'b0;
    for (int pad = 0; pad < 8; pad++)
      body[79 - 10 * pad -: 10] = training ? 10'b1010101010 : 10'(300 + lane_index);
    return {LANE_SYNC, body, crc8_lane(body)};
  endfunction

  always @(sample_start) begin
    logic [3:0][99:0] lane_frame;
    longint           number;

    number = unwrap_sample(sent_tag, $realtime - clock_period * REF_CYCLES_PER_SAMPLE) - base;
    for (int k = 0; k < 4; k++)
      lane_frame[k] = (!training && number >= 0 && number < frames.size()) ? frames[number][k]
                                                                             : quiet_frame(sent_tag, k);
    for (int k = 0; k < 4; k++) send_lane(k, lane_frame[k], clock_period / 10.0);
    if (frame_end.exists(number + base)) note_sample_end(number + base, clock_period / 10.0);
  end

  function automatic void note_sample_end(input longint sample, input realtime bit_period);
    realtime at;
    for (int k = 0; k < 4; k++) begin
      at = $realtime + asic_latency_ns[ASIC] + lane_skew_ns(ASIC, k) + 100 * bit_period;
      if (!last_sample_at.exists(sample) || at > last_sample_at[sample]) last_sample_at[sample] = at;
    end
  endfunction

  task automatic send_lane(input int k, input logic [99:0] bits, input realtime bit_period);
    fork
      begin
        #(asic_latency_ns[ASIC] + lane_skew_ns(ASIC, k));
        for (int b = 99; b >= 0; b--) begin
          lane[k] = bits[b];
          #(bit_period);
        end
      end
    join_none
  endtask
endmodule
