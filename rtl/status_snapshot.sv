// Copies status words of one word-clock side to the core clock, one word per handshake.
module status_snapshot #(
  parameter int WIDTH = 18,
  parameter int WORDS = 16,
  localparam int IBITS = $clog2(WORDS)
) (
  input  logic                        word_clk,
  input  logic                        word_rst,
  input  logic [WORDS-1:0][WIDTH-1:0] words,

  input  logic                        core_clk,
  input  logic                        core_rst,
  output logic                        write,          // one cycle
  output logic [IBITS-1:0]            write_index,
  output logic [WIDTH-1:0]            write_data
);
  localparam int START_CYCLES = 16;

  // WORD SIDE
  // A word is taken twice on consecutive cycles and handed over only when both
  // agree, because a link reset asserts asynchronously and a single capture
  // could then mix reset bits with old ones.
  logic                   request, request_seen, request_live, answer, agree;
  logic [1:0]             phase;
  logic [IBITS-1:0]       index;
  logic [WIDTH-1:0]       first_take, second_take;
  logic [IBITS+WIDTH-1:0] hold;                    // stable while answer is high

  sync_bit request_sync (.clk(word_clk), .rst(word_rst), .d(request), .q(request_seen));

  // The synchronized request and the compare of the two takes are registered
  // once more, because the sync flip-flop is placed near the core side.
  always_ff @(posedge word_clk) begin
    first_take   <= words[index];
    second_take  <= first_take;
    agree        <= first_take == second_take;
    request_live <= request_seen;
  end

  always_ff @(posedge word_clk or posedge word_rst)
    if (word_rst) begin
      answer <= 1'b0;
      phase  <= '0;
      index  <= '0;
    end else if (!request_live) begin
      answer <= 1'b0;
      phase  <= '0;
    end else if (!answer) begin
      if (phase != 2'd3) phase <= phase + 1'b1;
      else if (agree) begin
        hold   <= {index, second_take};
        answer <= 1'b1;
        index  <= index == IBITS'(WORDS - 1) ? '0 : index + 1'b1;
      end else begin
        phase <= 2'd1;
      end
    end

  // CORE SIDE
  // Four-phase handshake. After a core reset the request stays low until the
  // answer has been seen low, so an answer left over from before the reset
  // is never taken for a new word.
  logic       answer_seen;
  logic [4:0] start_count;

  sync_bit answer_sync (.clk(core_clk), .rst(core_rst), .d(answer), .q(answer_seen));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      request     <= 1'b0;
      start_count <= '0;
      write       <= 1'b0;
    end else begin
      write <= 1'b0;
      if (start_count != 5'(START_CYCLES)) start_count <= start_count + 1'b1;
      else if (!request && !answer_seen) request <= 1'b1;
      else if (request && answer_seen) begin
        request <= 1'b0;
        write   <= 1'b1;
      end
    end

  always_ff @(posedge core_clk)
    if (request && answer_seen) {write_index, write_data} <= hold;
endmodule
