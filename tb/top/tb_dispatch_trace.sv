// Trace of every frame's close on the core side and release check on the TX side, on request.
`ifndef TB_NETLIST
module tb_dispatch_trace;

  int          file;
  logic [31:0] stop_count;
  bit          stop_set;

  initial begin
    string path;
    file = 0;
    if ($value$plusargs("dispatch_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "tb_dispatch_trace: cannot open %s", path);
    end
    stop_set = $value$plusargs("trace_stop=%h", stop_count);
  end

  // The states are compared with the enum constants of fb_write and packet_dispatch, reached by
  // name, so a reordered state type keeps the trace right and a renamed state stops the build.

  // CORE SIDE
  // One line per frame in S_BUDGET, where the discard causes are still held.
  always @(posedge tb_top.board.builder.write_side.clk)
    if (file != 0 && tb_top.board.builder.write_side.state == tb_top.board.builder.write_side.S_BUDGET)
      $fwrite(file, "close %0t count %08x zs_overflow %0d full %0d lbuf_lost %0d flushed %0d empty %0d hold %0d packets %0d words %0d rows %0d used_rows %0d deadline %0d elapsed %0d\n",
              $time,
              tb_top.board.builder.write_side.cur.info.heartbeat,
              tb_top.board.builder.write_side.ovf_cur,
              tb_top.board.builder.write_side.full_seen,
              tb_top.board.builder.write_side.lbuf_lost,
              tb_top.board.builder.write_side.flushed,
              tb_top.board.builder.write_side.cur.info.force_empty,
              tb_top.board.builder.write_side.cur.info.hold,
              tb_top.board.builder.write_side.frame_pkts,
              tb_top.board.builder.write_side.frame_words,
              tb_top.board.builder.write_side.frame_rows,
              tb_top.board.builder.write_side.used_rows,
              tb_top.board.builder.write_side.deadline_q,
              tb_top.board.builder.write_side.elapsed_q);

  // TX SIDE
  // One line per release check and per recheck of the newest frame, in the cycle of its result.
  // A release check runs when its frame is complete, and a recheck after a port loss or when the
  // intake takes a frame whose check counted a port lost since.
  always @(posedge tb_top.board.builder.dispatch.clk)
    if (file != 0 && tb_top.board.builder.dispatch.check_state == tb_top.board.builder.dispatch.C_DONE &&
        (tb_top.board.builder.dispatch.check_early ||
         tb_top.board.builder.dispatch.state == tb_top.board.builder.dispatch.D_CHECK_DOWN)) begin
      $fwrite(file, "%s %0t now %0d count %08x time %0d wire %0d backlog %0d bytes %0d tokens %0d %0d %0d held %0d %0d %0d up %b capacity %0d %0d %0d sum %0d ok %0d\n",
              tb_top.board.builder.dispatch.check_early ? "release" : "recheck",
              $time,
              tb_top.board.builder.dispatch.now,
              tb_top.board.builder.dispatch.check_early ? tb_top.board.builder.dispatch.check_heartbeat
                                                         : tb_top.board.builder.dispatch.in_heartbeat,
              tb_top.board.builder.dispatch.check_time_q,
              tb_top.board.builder.dispatch.track_wire,
              tb_top.board.builder.dispatch.backlog,
              tb_top.board.builder.dispatch.check_bytes_q,
              tb_top.board.builder.dispatch.tokens[0],
              tb_top.board.builder.dispatch.tokens[1],
              tb_top.board.builder.dispatch.tokens[2],
              tb_top.board.builder.dispatch.held_bytes[0],
              tb_top.board.builder.dispatch.held_bytes[1],
              tb_top.board.builder.dispatch.held_bytes[2],
              tb_top.board.builder.dispatch.up_in,
              tb_top.board.builder.dispatch.port_capacity_q[0],
              tb_top.board.builder.dispatch.port_capacity_q[1],
              tb_top.board.builder.dispatch.port_capacity_q[2],
              tb_top.board.builder.dispatch.capacity_sum,
              tb_top.board.builder.dispatch.check_ok);
      $fflush(file);
      if (stop_set && tb_top.board.builder.dispatch.check_early &&
          tb_top.board.builder.dispatch.check_heartbeat == stop_count) begin
        $display("tb_dispatch_trace: stopped after the release check of %08x", stop_count);
        $finish;
      end
    end
endmodule
`endif
