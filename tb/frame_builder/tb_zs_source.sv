module tb_zs_source
  import tpc_pkg::*;
#(
  parameter int ASIC = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          restart,            // core reset of the unit, pass numbers start again
  input  int unsigned   drop_below,         // passes of the file below this are never sent
  input  int unsigned   latency,            // core cycles from a pass's tick to its first word
  input  logic          tick,
  input  string         path,
  output logic [2:0]    avail,
  output zs_word_t [1:0][1:0] word,       // shown words by bank, as zs_output_buffer
  input  logic [1:0]    take,               // words taken a cycle earlier
  output logic [15:0]   done_passes,
  output logic          loss_valid,
  output logic [6:0]    loss_frame,
  input  logic          loss_take,
  output int            peak_depth,
  output int            dropped             // passes sent as an overflow marker only
);
  localparam int HEAD = 6;
  localparam int WRITE_DELAY = 3;             // issue to the first cycle a RAM read can see the word
  localparam int DONE_DELAY = 4;
  localparam int CAPACITY = 512;              // output buffer words

  typedef struct {
    zs_word_t    word;
    int unsigned readable;
  } written_t;

  int unsigned  file_pass [$];
  zs_word_t     file_word [$];
  bit           file_strobe [$];              // kind 4, a loss strobe naming frame number data

  initial begin
    int          file, status, kind;
    int unsigned pass;
    logic [31:0] data;
    wait (path != "");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    forever begin
      status = $fscanf(file, "%h %d %h", pass, kind, data);
      if (status != 3) $fatal(1, "unreadable line in %s", path);
      if (pass == 32'hFFFF_FFFF) break;
      file_pass.push_back(pass);
      file_word.push_back('{kind: zs_kind_t'(kind == 4 ? 0 : kind), data: data});
      file_strobe.push_back(kind == 4);
    end
    $fclose(file);
  end

  // PIPELINE STATE
  int unsigned  cycle;
  int unsigned  ticks;
  int unsigned  base;                         // file pass of local pass 0
  int unsigned  pass_tick [$];                // tick cycle of every local pass
  int unsigned  next_line;
  int unsigned  issued_passes;                // local passes whose words are all issued
  written_t     in_flight [$];                // issued, RAM write not yet visible
  zs_word_t     ram [$];
  logic         arrive;
  zs_word_t     arrive_word;
  zs_word_t     head [$];
  logic         oldest_bank;                  // bank of head[0], words counted from the reset
  logic [15:0]  done_pipe [$];

  // The copy engine issues one word a cycle, from the pass's tick plus the latency on. Words are
  // written to RAM and refill a six-word head one a cycle, and the port shows four of the head.
  // The pass count moves DONE_DELAY cycles after a pass's last word is issued, whatever the reader
  // takes, so under back-pressure a counted pass can still have words in RAM.
  always_ff @(posedge clk)
    if (rst || restart) begin
      cycle         <= rst ? 0 : cycle + 1;
      ticks         <= rst ? 0 : ticks + (tick ? 1 : 0);
      base          <= rst ? 0 : ticks + (tick ? 1 : 0);
      next_line     <= rst ? 0 : next_line;
      issued_passes <= 0;
      arrive        <= 1'b0;
      done_passes   <= '0;
      in_flight.delete();
      ram.delete();
      head.delete();
      oldest_bank   <= 1'b0;
      pass_tick.delete();
      done_pipe.delete();
      for (int i = 1; i < DONE_DELAY; i++) done_pipe.push_back(16'd0);
      loss_valid    <= 1'b0;
      loss_frame    <= '0;
      if (rst) begin
        peak_depth <= 0;
        dropped    <= 0;
      end
    end else begin
      int unsigned line, passes, pass;
      int          kept, depth, backlog;
      logic        issue, loss_pending;

      // loss strobe, held until taken, and no word is issued meanwhile
      loss_pending = loss_valid && !loss_take;
      if (loss_take) loss_valid <= 1'b0;

      // port: words taken in the cycle before leave the head
      for (int i = 0; i < int'(take); i++) void'(head.pop_front());
      oldest_bank <= oldest_bank ^ take[0];
      kept = head.size();

      // head refill from RAM
      issue = ram.size() != 0 && kept + int'(arrive) < HEAD;
      if (arrive) head.push_back(arrive_word);
      if (issue) arrive_word <= ram.pop_front();
      arrive <= issue;

      // RAM writes
      while (in_flight.size() != 0 && in_flight[0].readable <= cycle + 1)
        ram.push_back(in_flight.pop_front().word);

      // copy engine
      if (tick) pass_tick.push_back(cycle);
      if (tick) ticks <= ticks + 1;
      line    = next_line;
      passes  = issued_passes;
      backlog = in_flight.size() + ram.size() + head.size() + int'(arrive);
      while (line < file_pass.size() && (file_pass[line] < base + passes || file_pass[line] < drop_below)) line++;
      while (passes < pass_tick.size() && cycle >= pass_tick[passes] + latency) begin
        pass = base + passes;
        if (loss_pending) break;
        if (line < file_pass.size() && file_pass[line] == pass && file_strobe[line]) begin
          loss_valid <= 1'b1;
          loss_frame <= 7'(file_word[line].data);
          line++;
          if (line >= file_pass.size() || file_pass[line] != pass) passes++;
          break;
        end
        if (line < file_pass.size() && file_pass[line] == pass && file_word[line].kind != ZS_DATA &&
            backlog >= CAPACITY) begin
          // no room, so the pass's clusters are dropped and only the overflow marker is sent
          in_flight.push_back('{word: '{kind: ZS_OVERFLOW, data: file_word[line].data}, readable: cycle + WRITE_DELAY});
          while (line < file_pass.size() && file_pass[line] == pass) line++;
          dropped <= dropped + 1;
          passes++;
          break;
        end
        if (line < file_pass.size() && file_pass[line] == pass) begin
          in_flight.push_back('{word: file_word[line], readable: cycle + WRITE_DELAY});
          line++;
          while (line < file_pass.size() && file_pass[line] < drop_below) line++;
          if (line >= file_pass.size() || file_pass[line] != pass) passes++;
          break;
        end
        passes++;
      end
      next_line     <= line;
      issued_passes <= passes;

      // pass count
      done_pipe.push_back(16'(issued_passes));
      done_passes <= done_pipe.pop_front();

      cycle <= cycle + 1;
      depth = in_flight.size() + ram.size() + head.size() + int'(arrive);
      if (depth > peak_depth) peak_depth <= depth;
    end

  always_comb begin
    avail = head.size() >= 4 ? 3'd4 : 3'(head.size());
    word  = '0;
    for (int i = 0; i < 4; i++)
      if (head.size() > i) word[oldest_bank ^ 1'(i % 2)][i / 2] = head[i];
  end
endmodule
