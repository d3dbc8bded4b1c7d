module tb_status_snapshot;
  localparam int WORDS = 16;
  localparam int WIDTH = 18;

  int errors = 0;
  int writes = 0;
  int changes = 0;
  bit bad_index;

  // CLOCKS AND RESETS
  logic word_clk = 1'b0, core_clk = 1'b0;
  logic word_rst = 1'b1, core_rst = 1'b1;

  always #5.0 word_clk = !word_clk;
  always #6.25 core_clk = !core_clk;

  // SOURCE WORDS
  // Each word is a 9-bit value twice over, so a word taken half old and half
  // new mostly shows. Every value a word has held is kept with its time.
  logic [WORDS-1:0][WIDTH-1:0] words = '0;
  realtime                     held_from[WORDS][$];
  logic [WIDTH-1:0]            held_value[WORDS][$];

  initial
    for (int i = 0; i < WORDS; i++) begin
      held_from[i].push_back(0.0);
      held_value[i].push_back('0);
    end

  always @(posedge word_clk)
    if ($urandom_range(0, 3) == 0) begin
      int          index;
      logic [8:0]  value;
      index = $urandom_range(0, WORDS - 1);
      value = 9'($urandom);
      words[index] <= {value, value};
      held_from[index].push_back($realtime);
      held_value[index].push_back({value, value});
      changes++;
    end

  // DEVICE UNDER TEST
  logic                     write;
  logic [$clog2(WORDS)-1:0] write_index;
  logic [WIDTH-1:0]         write_data;

  status_snapshot #(.WIDTH(WIDTH), .WORDS(WORDS)) dut (
    .word_clk, .word_rst, .words, .core_clk, .core_rst, .write, .write_index, .write_data);

  // CHECKS
  // A written word must be a value that its source held within the last 2 us,
  // and every word must be written again within 5 us.
  realtime last_write[WORDS];

  always @(posedge core_clk)
    if (!core_rst && write) begin
      int  index;
      bit  found;
      index = int'(write_index) ^ (bad_index ? 1 : 0);
      found = 1'b0;
      for (int k = held_value[index].size() - 1; k >= 0; k--) begin
        if (held_value[index][k] == write_data) found = 1'b1;
        if (held_from[index][k] < $realtime - 2000.0) break;
      end
      if (!found) begin
        errors++;
        if (errors <= 10) $display("ERROR %t word %0d written as %h, never held", $realtime, index, write_data);
      end
      last_write[index] = $realtime;
      writes++;
    end

  always @(posedge core_clk)
    if (!core_rst && $realtime > 20000.0)
      for (int i = 0; i < WORDS; i++)
        if ($realtime - last_write[i] > 5000.0) begin
          errors++;
          if (errors <= 10) $display("ERROR %t word %0d not written for 5 us", $realtime, i);
          last_write[i] = $realtime;
        end

  // SCENARIO
  // Resets of either side at random times, also in mid-handshake.
  initial begin
    bad_index = $test$plusargs("bad_index");
    #100 word_rst = 1'b0;
    #37  core_rst = 1'b0;
    for (int i = 0; i < WORDS; i++) last_write[i] = $realtime + 15000.0;
    for (int round = 0; round < 40; round++) begin
      #($urandom_range(2000, 9000));
      if (round % 2 == 0) begin
        #($urandom_range(0, 99) / 10.0) word_rst = 1'b1;
        #($urandom_range(160, 400)) word_rst = 1'b0;
      end else begin
        #($urandom_range(0, 99) / 10.0) core_rst = 1'b1;
        #($urandom_range(160, 400)) core_rst = 1'b0;
      end
      for (int i = 0; i < WORDS; i++) last_write[i] = $realtime + 5000.0;
    end
    #10000;
    $display("snapshot writes %0d, source changes %0d", writes, changes);
    if (errors == 0 && writes > 1000) $display("PASS tb_status_snapshot");
    else begin
      $display("FAIL tb_status_snapshot: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end
endmodule
