// Ethernet transmitter of one port: data packets, ARP and register replies.
module eth_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_up,
  input  logic        port_lost,                // down for a link loss, not for a reset

  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  input  logic        pkt_last,
  output logic        pkt_ready,
  output logic        pkt_sent,

  input  logic [47:0] source_mac,               // latched at the start of each frame
  input  logic [31:0] source_ip,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,                  // stable while pending
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  input  logic        reply_pending,
  input  logic [8:0]  reply_words,
  input  logic [47:0] reply_mac,                // stable while pending
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  output logic        reply_rd_en,
  output logic [8:0]  reply_rd_addr,
  input  logic [31:0] reply_rd_data,
  output logic        reply_active,
  output logic        reply_done,

  input  logic        stored_pending,
  input  logic [10:0] stored_bytes,             // stable while pending
  output logic        stored_rd_en,
  output logic [8:0]  stored_rd_addr,
  input  logic [31:0] stored_rd_data,
  output logic        stored_done,

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er
);
  localparam int SLOT_WORDS = 368;              // 1472 bytes
  localparam int MIN_BODY_BYTES = 18;           // 60 bytes ahead of the FCS
  localparam int MIN_FRAME_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, BODY, CHECK, GAP} state_t;
  typedef enum logic [1:0] {KIND_DATA, KIND_REPLY, KIND_ARP, KIND_STORED} kind_t;

  state_t      state;
  kind_t       kind;
  logic [10:0] count;
  logic        in_frame, frame_end;

  assign in_frame  = state == PREAMBLE || state == HEADER || state == BODY || state == CHECK;
  assign frame_end = port_up && state == CHECK && count[1:0] == 2'd3;

  // DATA SLOTS
  logic [1:0]  slot_full;
  logic [8:0]  slot_words [2];
  logic        write_slot, read_slot;
  logic [8:0]  write_count;
  logic        accept;
  logic        word_rd_en;
  logic [8:0]  word_addr;

  // A second packet is taken only while the first one is on the wire.
  assign pkt_ready = port_up && !slot_full[write_slot] &&
                     (!slot_full[read_slot] || (in_frame && kind == KIND_DATA));
  assign accept    = pkt_valid && pkt_ready;

  // A data packet is reported sent once its last byte has left the pins: the stage, the output
  // register, the two RGMII stages and the DDR register. A TX reset before then clears the report
  // with the frame, so no frame cut by the reset is counted as sent.
  localparam int SENT_DELAY = 6;
  logic [SENT_DELAY-1:0] sent_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) sent_pipe <= '0;
    else     sent_pipe <= {sent_pipe[SENT_DELAY-2:0], frame_end && kind == KIND_DATA};

  assign pkt_sent = sent_pipe[SENT_DELAY-1] && port_up;

  // One RAM per slot keeps a multiplexer off the slow block RAM output. A slot is read only for a
  // data frame, because during any other frame the dispatcher may be writing the read slot.
  logic [1:0][31:0] slot_word;
  logic             slot_rd_en;

  assign slot_rd_en = word_rd_en && kind == KIND_DATA;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    sdp_ram #(.WIDTH(32), .DEPTH(512)) slot_ram (
      .wr_clk(clk), .wr_en(accept && write_slot == 1'(i) && !tpc_pkg::at_least(16'(write_count), 16'(SLOT_WORDS))),
      .wr_addr(write_count), .wr_data(pkt_data),
      .rd_clk(clk), .rd_en(slot_rd_en && read_slot == 1'(i)), .rd_addr(word_addr), .rd_data(slot_word[i]));
  end

  // Every held packet is dropped when the link goes down.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_full     <= '0;
      slot_words[0] <= '0;
      slot_words[1] <= '0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      write_count   <= '0;
    end else if (!port_up) begin
      slot_full   <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      write_count <= '0;
    end else begin
      if (accept) begin
        if (pkt_last) begin
          slot_full[write_slot]  <= 1'b1;
          slot_words[write_slot] <= !tpc_pkg::at_least(16'(write_count), 16'(SLOT_WORDS)) ? write_count + 1'b1 : 9'(SLOT_WORDS);
          write_slot             <= !write_slot;
          write_count            <= '0;
        end else if (!tpc_pkg::at_least(16'(write_count), 16'(SLOT_WORDS))) begin
          write_count <= write_count + 1'b1;
        end
      end

      if (frame_end && kind == KIND_DATA) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= !read_slot;
      end
    end

  // REPLY HANDSHAKES
  // A register reply cut on the wire by a reset stays pending and leaves again whole.
  assign arp_done     = (frame_end && kind == KIND_ARP) || (arp_pending && !port_up && port_lost);
  assign reply_done   = (frame_end && kind == KIND_REPLY) || (reply_pending && !port_up && port_lost);
  assign reply_active = in_frame && kind == KIND_REPLY;
  assign stored_done  = (frame_end && kind == KIND_STORED) || (stored_pending && !port_up && port_lost);

  // FRAME START
  // The choice of the next frame is registered, so it is a cycle old when a frame starts. Every
  // pending flag stays up until its frame ends or the port goes down, which the start checks.
  logic        start, start_ready;
  kind_t       start_kind;
  logic [10:0] start_bytes;

  assign start = state == IDLE && port_up && start_ready;

  // The stored packet goes ahead of data packets, so it leaves between two of them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_ready <= 1'b0;
      start_kind  <= KIND_DATA;
      start_bytes <= '0;
    end else begin
      start_ready <= port_up && !start && (arp_pending || reply_pending || stored_pending || slot_full[read_slot]);
      if (arp_pending) begin
        start_kind  <= KIND_ARP;
        start_bytes <= '0;
      end else if (reply_pending) begin
        start_kind  <= KIND_REPLY;
        start_bytes <= {reply_words, 2'b00};
      end else if (stored_pending) begin
        start_kind  <= KIND_STORED;
        start_bytes <= stored_bytes;
      end else begin
        start_kind  <= KIND_DATA;
        start_bytes <= {slot_words[read_slot], 2'b00};
      end
    end

  // HEADER
  logic [47:0] head_dest_mac, head_source_mac;
  logic [31:0] head_source_ip, head_dest_ip;
  logic [15:0] head_source_port, head_dest_port;
  logic [15:0] head_ip_length, head_udp_length, head_id, ident;
  logic [10:0] payload_bytes, payload_last, body_last, body_before;
  logic        in_payload;
  logic        body_end;                        // count equals body_last in the body
  logic [19:0] checksum_sum;
  logic [41:0][7:0] udp_header, arp_header;
  logic [5:0]  header_index;                    // counts down, byte 0 is element 41
  logic [7:0]  header_byte, body_byte;
  logic [1:0][31:0] slot_word_q;
  logic [31:0] payload_word, reply_word, stored_word;

  assign udp_header = {head_dest_mac, head_source_mac, 16'h0800,
                       8'h45, 8'h00, head_ip_length, head_id, 16'h4000, 8'd64, 8'd17,
                       ~checksum_sum[15:0], head_source_ip, head_dest_ip,
                       head_source_port, head_dest_port, head_udp_length, 16'h0000};

  assign arp_header = {head_dest_mac, head_source_mac, 16'h0806,
                       16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                       head_source_mac, head_source_ip, head_dest_mac, head_dest_ip};

  // The header goes out of a word register, loaded a cycle ahead with the word of the next byte,
  // so that no 42-way byte choice lies in front of the output stage. The word's index is a counter
  // of its own, kept beside the byte index, so no subtraction lies in front of the word choice.
  // The kind is chosen word by word ahead of the word choice, so the words
  // that both headers share (the addresses of the Ethernet header) need no
  // second multiplexer.
  logic [15:0][31:0] udp_words, arp_words, header_words;
  logic [3:0]        header_next;                // word of the next byte
  logic [31:0]       header_word;

  assign udp_words = {176'b0, udp_header};
  assign arp_words = {176'b0, arp_header};

  for (genvar w = 0; w < 16; w++) begin : g_header_word
    assign header_words[w] = kind == KIND_ARP ? arp_words[w] : udp_words[w];
  end

  always_ff @(posedge clk) header_word <= header_words[header_next];

  // IPV4 HEADER CHECKSUM
  // One adder sums the constant words and the 28 header bytes of the length,
  // then the identification and both addresses, then folds the carries twice.
  // The three variable words are read through the header word register in
  // the preamble, which saves an operand multiplexer.
  logic [19:0] checksum_base;
  logic [15:0] checksum_word;

  always_comb
    case (count[2:0])
      3'd0: begin
        checksum_base = 20'h0C52D;
        checksum_word = {5'b0, payload_bytes};
      end
      3'd1, 3'd2, 3'd4: begin
        checksum_base = checksum_sum;
        checksum_word = header_word[31:16];
      end
      3'd3, 3'd5: begin
        checksum_base = checksum_sum;
        checksum_word = header_word[15:0];
      end
      default: begin
        checksum_base = {4'b0, checksum_sum[15:0]};
        checksum_word = {12'b0, checksum_sum[19:16]};
      end
    endcase

`ifndef SYNTHESIS
  // Word 5 holds the identification, words 3 and 2 the source and destination address.
  logic [3:0] header_next_expected;

  always_comb
    if (state == HEADER)
      header_next_expected = 4'((header_index - 6'd1) >> 2);
    else if (state == PREAMBLE)
      header_next_expected = count[2:0] == 3'd0 ? 4'd5 : count[2:0] <= 3'd2 ? 4'd3 : count[2:0] <= 3'd4 ? 4'd2 : 4'd10;
    else
      header_next_expected = 4'd10;

  always_ff @(posedge clk)
    if (!rst && header_next != header_next_expected)
      $error("eth_tx: header word %0d for byte index %0d", header_next, header_index);

  logic [15:0] checksum_expected;

  always_comb
    case (count[2:0])
      3'd1:    checksum_expected = head_id;
      3'd2:    checksum_expected = head_source_ip[31:16];
      3'd3:    checksum_expected = head_source_ip[15:0];
      3'd4:    checksum_expected = head_dest_ip[31:16];
      3'd5:    checksum_expected = head_dest_ip[15:0];
      default: checksum_expected = checksum_word;
    endcase

  always_ff @(posedge clk)
    if (!rst && state == PREAMBLE && (kind == KIND_DATA || kind == KIND_REPLY) && checksum_word != checksum_expected)
      $error("eth_tx: checksum operand %h in preamble byte %0d, expected %h", checksum_word, count[2:0], checksum_expected);
`endif

  assign header_byte  = header_word[{header_index[1:0], 3'b000} +: 8];
  // The source is registered, because the kind and the read slot hold from
  // the start of a frame to its end, long before its first payload byte.
  logic [3:0][31:0] payload_sources;
  logic [1:0]       payload_source;

  assign payload_sources = {stored_word, reply_word, slot_word_q[1], slot_word_q[0]};
  assign payload_word    = payload_sources[payload_source];

  always_ff @(posedge clk) payload_source <= kind == KIND_REPLY ? 2'd2 : kind == KIND_STORED ? 2'd3 : {1'b0, read_slot};
  assign body_byte    = in_payload ? payload_word[{~count[1:0], 3'b000} +: 8] : 8'h00;

  // A payload word is read two bytes ahead of its first byte. The block RAM
  // output is slow, so it goes through a register before any logic.
  always_ff @(posedge clk) begin
    slot_word_q <= slot_word;
    reply_word  <= reply_rd_data;
    stored_word <= stored_rd_data;
  end

  // A stored packet has no header, so its first word is read in the preamble.
  assign word_rd_en     = (state == HEADER && count[5:0] == 6'd40) || (state == BODY && count[1:0] == 2'd2) ||
                          (state == PREAMBLE && count[2:0] == 3'd6 && kind == KIND_STORED);
  assign reply_rd_en    = word_rd_en && kind == KIND_REPLY;
  assign reply_rd_addr  = word_addr;
  assign stored_rd_en   = word_rd_en && kind == KIND_STORED;
  assign stored_rd_addr = word_addr;

  // GENERATOR
  logic [7:0] stage_byte;
  logic       stage_en, stage_er, stage_first, stage_crc, stage_fcs;
  logic [1:0] stage_fcs_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      kind             <= KIND_DATA;
      count            <= '0;
      head_dest_mac    <= '0;
      head_source_mac  <= '0;
      head_source_ip   <= '0;
      head_dest_ip     <= '0;
      head_source_port <= '0;
      head_dest_port   <= '0;
      head_ip_length   <= '0;
      head_udp_length  <= '0;
      head_id          <= '0;
      ident            <= '0;
      payload_bytes    <= '0;
      payload_last     <= '0;
      body_last        <= '0;
      in_payload       <= 1'b0;
      word_addr        <= '0;
      header_index     <= '0;
      header_next      <= 4'd10;
      checksum_sum     <= '0;
      stage_byte       <= '0;
      stage_en         <= 1'b0;
      stage_er         <= 1'b0;
      stage_first      <= 1'b0;
      stage_crc        <= 1'b0;
      stage_fcs        <= 1'b0;
      stage_fcs_index  <= '0;
    end else begin
      stage_byte  <= 8'h00;
      stage_en    <= 1'b0;
      stage_er    <= 1'b0;
      stage_first <= 1'b0;
      stage_crc   <= 1'b0;
      stage_fcs   <= 1'b0;
      count       <= count + 1'b1;
      header_next <= 4'd10;

      if (in_frame && !port_up) begin
        // A frame cut by a link loss ends with one TX_ER byte.
        stage_en <= 1'b1;
        stage_er <= 1'b1;
        state    <= GAP;
        count    <= '0;
      end else begin
        case (state)
          IDLE: begin
            count <= '0;
            if (start) begin
              state           <= PREAMBLE;
              kind            <= start_kind;
              head_source_mac <= source_mac;
              head_source_ip  <= source_ip;
              payload_bytes   <= start_bytes;
              case (start_kind)
                KIND_ARP: begin
                  head_dest_mac <= arp_mac;
                  head_dest_ip  <= arp_ip;
                end
                KIND_REPLY: begin
                  head_dest_mac    <= reply_mac;
                  head_dest_ip     <= reply_ip;
                  head_source_port <= tpc_pkg::REGISTER_UDP_PORT;
                  head_dest_port   <= reply_port;
                end
                default: begin
                  head_dest_mac    <= dest_mac;
                  head_dest_ip     <= dest_ip;
                  head_source_port <= tpc_pkg::DATA_UDP_PORT;
                  head_dest_port   <= dest_port;
                end
              endcase
              if (start_kind == KIND_DATA || start_kind == KIND_REPLY) begin
                head_id <= ident;
                ident   <= ident + 1'b1;
              end
              header_next <= 4'd5;
            end
          end

          PREAMBLE: begin
            if (count[2:0] == 3'd0) word_addr <= '0;
            else if (word_rd_en)    word_addr <= word_addr + 1'b1;
            header_index <= 6'd41;
            stage_en     <= 1'b1;
            stage_byte   <= count[2:0] == 3'd7 ? 8'hD5 : 8'h55;
            stage_first  <= count[2:0] == 3'd0;

            if (count[2:0] == 3'd0) begin
              payload_last    <= payload_bytes - 1'b1;
              if (kind == KIND_STORED)
                body_last <= !tpc_pkg::at_least(16'(payload_bytes), 16'(MIN_FRAME_BYTES)) ? 11'(MIN_FRAME_BYTES - 1) : payload_bytes - 1'b1;
              else
                body_last <= !tpc_pkg::at_least(16'(payload_bytes), 16'(MIN_BODY_BYTES)) ? 11'(MIN_BODY_BYTES - 1) : payload_bytes - 1'b1;
              in_payload      <= payload_bytes != '0;
              head_ip_length  <= 16'(payload_bytes) + 16'd28;
              head_udp_length <= 16'(payload_bytes) + 16'd8;
            end

            case (count[2:0])
              3'd0, 3'd1: header_next <= 4'd3;
              3'd2, 3'd3: header_next <= 4'd2;
              default:    header_next <= 4'd10;
            endcase
            checksum_sum <= checksum_base + {4'b0, checksum_word};

            if (count[2:0] == 3'd7) begin
              state <= kind == KIND_STORED ? BODY : HEADER;
              count <= '0;
            end
          end

          HEADER: begin
            stage_en   <= 1'b1;
            stage_crc  <= 1'b1;
            stage_byte   <= header_byte;
            header_index <= header_index - 1'b1;
            header_next  <= header_index[1:0] == 2'd1 ? header_next - 1'b1 : header_next;
            if (word_rd_en) word_addr <= word_addr + 1'b1;
            if (count[5:0] == 6'd41) begin
              header_next <= 4'd10;
              state <= BODY;
              count <= '0;
            end
          end

          BODY: begin
            stage_en   <= 1'b1;
            stage_crc  <= 1'b1;
            stage_byte <= body_byte;
            if (word_rd_en) word_addr <= word_addr + 1'b1;
            if (count == payload_last) in_payload <= 1'b0;
            if (body_end) begin
              state <= CHECK;
              count <= '0;
            end
          end

          CHECK: begin
            stage_en        <= 1'b1;
            stage_fcs       <= 1'b1;
            stage_fcs_index <= count[1:0];
            if (count[1:0] == 2'd3) begin
              state <= GAP;
              count <= '0;
            end
          end

          // The cycle in IDLE is the twelfth idle byte.
          GAP: begin
            if (count == 11'(GAP_BYTES - 2)) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end

  // BODY END
  // The end of the body is compared a byte ahead, so the 11-bit compare is kept off the count
  // and state registers. A body is at least MIN_BODY_BYTES long, so the flag is never needed in
  // its first byte.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      body_before <= '0;
      body_end    <= 1'b0;
    end else begin
      body_before <= body_last - 1'b1;
      body_end    <= state == BODY && count == body_before;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == BODY && body_end != (count == body_last))
      $error("eth_tx: body end flag %0b at byte %0d of %0d", body_end, count, body_last);
`endif

  // CRC AND OUTPUT
  logic [31:0] crc, crc_next;

  eth_crc32 crc_step (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc     <= '1;
      tx_data <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end else begin
      if (stage_first)    crc <= '1;
      else if (stage_crc) crc <= crc_next;

      tx_data <= stage_fcs ? ~crc[8 * stage_fcs_index +: 8] : stage_byte;
      tx_en   <= stage_en;
      tx_er   <= stage_er;
    end
endmodule
