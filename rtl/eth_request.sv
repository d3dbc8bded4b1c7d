// Register request and reply path of one port across the RX, core and TX clocks.
module eth_request (
  input  logic        rx_clk,
  input  logic        rx_rst,                   // core reset, RX side
  input  logic        stage_wr_en,
  input  logic [7:0]  stage_wr_addr,
  input  logic [31:0] stage_wr_data,
  input  logic        request_accept,
  input  logic [7:0]  request_words,
  input  logic [47:0] sender_mac,
  input  logic [31:0] sender_ip,
  input  logic [15:0] sender_port,
  output logic        stage_free,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_block,               // asynchronous, ahead of a core reset
  output logic        req_valid,
  output logic [31:0] req_data,
  output logic        req_last,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,
  output logic        rsp_ready,

  input  logic        tx_clk,
  input  logic        tx_rst,                   // core reset, TX side
  input  logic        reply_active,
  input  logic        reply_done,
  input  logic        reply_rd_en,
  input  logic [8:0]  reply_rd_addr,
  output logic [31:0] reply_rd_data,
  output logic        reply_pending,
  output logic [8:0]  reply_words,
  output logic [47:0] reply_mac,                // RX clock, stable while a request is open
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port
);
  localparam int REPLY_MAX_WORDS = 368;         // 1472 bytes

  // RX SIDE
  // Each word takes three cycles: read, register, push. The block RAM output
  // is too slow to feed the FIFO directly.
  typedef enum logic [1:0] {COPY_IDLE, COPY_READ, COPY_LOAD, COPY_PUSH} copy_t;

  logic        request_toggle, done_toggle, done_seen, fifo_full, push;
  copy_t       copy;
  logic [7:0]  copy_addr, copy_words;
  logic [31:0] stage_word, fifo_word;

  logic core_blocked;

  sync_bit done_sync (.clk(rx_clk), .rst(rx_rst), .d(done_toggle), .q(done_seen));
  sync_bit #(.RESET_VALUE(1'b1)) block_sync (.clk(rx_clk), .rst(rx_rst), .d(core_block), .q(core_blocked));

  // A request stays open from its acceptance until its reply has left. No
  // request is taken while a core reset is on its way.
  assign stage_free = !rx_rst && !core_blocked && request_toggle == done_seen && copy == COPY_IDLE;

  sdp_ram #(.WIDTH(32), .DEPTH(256)) stage_ram (
    .wr_clk(rx_clk), .wr_en(stage_wr_en), .wr_addr(stage_wr_addr), .wr_data(stage_wr_data),
    .rd_clk(rx_clk), .rd_en(copy == COPY_READ), .rd_addr(copy_addr), .rd_data(stage_word));

  assign push = copy == COPY_PUSH && !fifo_full;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      request_toggle <= 1'b0;
      copy           <= COPY_IDLE;
      copy_addr      <= '0;
      copy_words     <= '0;
      fifo_word      <= '0;
      reply_mac      <= '0;
      reply_ip       <= '0;
      reply_port     <= '0;
    end else begin
      case (copy)
        COPY_IDLE:
          if (request_accept) begin
            request_toggle <= !request_toggle;
            copy           <= COPY_READ;
            copy_addr      <= '0;
            copy_words     <= request_words;
            reply_mac      <= sender_mac;
            reply_ip       <= sender_ip;
            reply_port     <= sender_port;
          end
        COPY_READ: copy <= COPY_LOAD;
        COPY_LOAD: begin
          copy      <= COPY_PUSH;
          fifo_word <= stage_word;
          copy_addr <= copy_addr + 1'b1;
        end
        COPY_PUSH:
          if (!fifo_full) begin
            if (copy_addr == copy_words) copy <= COPY_IDLE;
            else                         copy <= COPY_READ;
          end
        default: copy <= COPY_IDLE;
      endcase
    end

  // CLOCK CROSSINGS
  logic        req_empty, rsp_full, rsp_empty, reply_take;
  logic [32:0] rsp_word;

  assign req_valid = !req_empty;
  assign rsp_ready = !rsp_full;

  async_fifo #(.WIDTH(33), .DEPTH(16)) request_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(push),
    .wr_data({copy_addr == copy_words, fifo_word}), .wr_full(fifo_full), .wr_block(core_block),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(req_ready),
    .rd_data({req_last, req_data}), .rd_empty(req_empty), .rd_block(1'b0));

  async_fifo #(.WIDTH(33), .DEPTH(16)) reply_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(rsp_valid),
    .wr_data({rsp_last, rsp_data}), .wr_full(rsp_full), .wr_block(1'b0),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(reply_take),
    .rd_data(rsp_word), .rd_empty(rsp_empty), .rd_block(core_block));

  // TX SIDE
  logic       request_seen, reply_ready;
  logic [8:0] fill;

  sync_bit request_sync (.clk(tx_clk), .rst(tx_rst), .d(request_toggle), .q(request_seen));

  // The buffer is not refilled while a reply frame reads it.
  assign reply_take    = !rsp_empty && !reply_ready && !reply_active;
  assign reply_pending = reply_ready;

  sdp_ram #(.WIDTH(32), .DEPTH(512)) reply_ram (
    .wr_clk(tx_clk), .wr_en(reply_take && fill < 9'(REPLY_MAX_WORDS)), .wr_addr(fill), .wr_data(rsp_word[31:0]),
    .rd_clk(tx_clk), .rd_en(reply_rd_en), .rd_addr(reply_rd_addr), .rd_data(reply_rd_data));

  // The acknowledge toggle flips a cycle after the reply ends, from a register, because it lies
  // beside the receiver's synchronizer, away from the transmitter that ends the reply. The request
  // side waits for the flip, so request_seen cannot move in that cycle.
  logic reply_finished;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      done_toggle    <= 1'b0;
      reply_finished <= 1'b0;
      reply_ready    <= 1'b0;
      reply_words <= '0;
      fill        <= '0;
    end else begin
      if (reply_take) begin
        if (rsp_word[32]) begin
          reply_ready <= 1'b1;
          reply_words <= !tpc_pkg::at_least(16'(fill), 16'(REPLY_MAX_WORDS)) ? fill + 1'b1 : 9'(REPLY_MAX_WORDS);
          fill        <= '0;
        end else if (!tpc_pkg::at_least(16'(fill), 16'(REPLY_MAX_WORDS))) begin
          fill <= fill + 1'b1;
        end
      end

      reply_finished <= reply_ready && reply_done;
      if (reply_ready && reply_done) reply_ready <= 1'b0;
      if (reply_finished) done_toggle <= request_seen;
    end
endmodule
