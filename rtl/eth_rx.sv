// Ethernet receiver of one port: frame check, ARP and register request filter.
module eth_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        rx_preamble,              // rx_data is 0x55
  input  logic        rx_sfd,                   // rx_data is 0xD5
  input  logic        rx_status_good,           // status byte of a full-duplex gigabit link
  input  logic [47:0] own_mac,                  // RX clock copy
  input  logic [31:0] own_ip,
  output logic        link_up,                  // PHY in-band status, 1000 Mb/s full duplex
  output logic        link_down,                // PHY in-band status seen and not as above

  // register request staging
  input  logic        stage_free,
  output logic        stage_wr_en,
  output logic [7:0]  stage_wr_addr,
  output logic [31:0] stage_wr_data,
  output logic        request_accept,
  output logic        request_drop,
  output logic [7:0]  request_words,

  // ARP request
  input  logic        arp_free,
  output logic        arp_accept,

  // sender of the frame that just ended
  output logic [47:0] sender_mac,
  output logic [31:0] sender_ip,
  output logic [15:0] sender_port,

  output logic        frame_good,
  output logic        frame_bad
);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int REQUEST_MAX_BYTES = 4 + 64 * 8;
  localparam int PAYLOAD_START = 42;

  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DISCARD} state_t;

  state_t      state;
  logic [10:0] offset;                          // bytes after the SFD, saturating
  logic [31:0] crc, crc_next;
  logic [39:0] shift;                           // last five bytes
  logic [47:0] shift_next;
  logic        error_seen, stage_open;
  logic [2:0]  settle;                          // cycles since the reset, saturating
  logic [7:0]  payload_words;
  logic        payload_full;                  // payload_words at its limit

  // header fields
  logic [47:0] dest_mac;
  logic [15:0] ether_type;
  logic [31:0] word17, word21;                  // bytes 14 to 17 and 18 to 21
  logic [7:0]  ip_protocol;
  logic [31:0] target_ip;
  logic [15:0] dest_port, udp_length;
  logic [19:0] checksum_sum;
  logic        checksum_ok;

  assign shift_next = {shift, rx_data};

  // One adder sums the header words and folds the carries.
  logic        checksum_fold;
  logic [19:0] checksum_base;
  logic [15:0] checksum_word;

  assign checksum_fold = offset[5:1] == 5'd17;
  assign checksum_base = checksum_fold ? {4'b0, checksum_sum[15:0]} : checksum_sum;
  assign checksum_word = checksum_fold ? {12'b0, checksum_sum[19:16]} : shift_next[15:0];

  eth_crc32 crc_step (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

  // FIELD CHECKS
  // Every check is registered as soon as its fields are in. Frames shorter
  // than 64 bytes are refused, so no check can see fields of an earlier frame.
  logic        sender_take;
  logic        is_arp, is_ipv4, dest_own, dest_broadcast, target_own, arp_fixed, ipv4_fixed;
  logic        to_register_port, lengths_agree, request_size_ok;
  logic        ip_fields_match, ip_length_seen, frame_long, payload_reached;
  logic [16:0] ip_frame_last;                   // bytes to the end of the IPv4 frame, less one
  logic [7:0]  udp_words;
  logic        frame_ok, arp_match, ip_match;

  always_ff @(posedge clk) begin
    is_arp           <= ether_type == 16'h0806;
    is_ipv4          <= ether_type == 16'h0800;
    dest_own         <= dest_mac == own_mac;
    dest_broadcast   <= dest_mac == '1;
    target_own       <= target_ip == own_ip;
    arp_fixed        <= word17 == 32'h0001_0800 && word21 == 32'h0604_0001;
    ipv4_fixed       <= word17[31:24] == 8'h45 && word21[13:0] == '0 && ip_protocol == 8'd17;
    to_register_port <= dest_port == tpc_pkg::REGISTER_UDP_PORT;
    lengths_agree    <= word17[15:0] == udp_length + 16'd20;
    ip_frame_last    <= {1'b0, word17[15:0]} + 17'd17;
    udp_words        <= 8'((udp_length - 16'd8) >> 2);
    request_size_ok  <= tpc_pkg::at_least(udp_length, 16'd12) && !tpc_pkg::at_least(udp_length, 16'(REQUEST_MAX_BYTES + 9)) &&
                        udp_length[1:0] == 2'b00;
  end

  // The IPv4 decode is registered once more and the offset compares a byte
  // early, because with their carry chains they fed the request word count
  // and the stage RAM write in one cycle. A saturated offset no longer counts
  // up, so the one length it would pass a byte early is left out.
  always_ff @(posedge clk) begin
    ip_fields_match <= is_ipv4 && dest_own && ipv4_fixed && checksum_ok && target_own &&
                       to_register_port && lengths_agree;
    ip_length_seen  <= state == BODY && {6'b0, offset} >= ip_frame_last &&
                       !(offset == '1 && ip_frame_last == 17'd2047);
    frame_long      <= state == BODY && tpc_pkg::at_least(16'(offset), 16'd63);
    payload_reached <= state == BODY && tpc_pkg::at_least(16'(offset), 16'(PAYLOAD_START + 2));
  end

  assign frame_ok  = crc == CRC_RESIDUE && !error_seen && frame_long;
  assign arp_match = is_arp && (dest_own || dest_broadcast) && arp_fixed && target_own;
  assign ip_match  = ip_fields_match && ip_length_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      offset         <= '0;
      crc            <= '1;
      shift          <= '0;
      error_seen     <= 1'b0;
      stage_open     <= 1'b0;
      payload_words  <= '0;
      payload_full   <= 1'b0;
      link_up        <= 1'b0;
      link_down      <= 1'b0;
      settle         <= '0;
      dest_mac       <= '0;
      ether_type     <= '0;
      word17         <= '0;
      word21         <= '0;
      ip_protocol    <= '0;
      target_ip      <= '0;
      dest_port      <= '0;
      udp_length     <= '0;
      checksum_sum   <= '0;
      checksum_ok    <= 1'b0;
      sender_mac     <= '0;
      sender_ip      <= '0;
      sender_take    <= 1'b0;
      sender_port    <= '0;
      stage_wr_en    <= 1'b0;
      stage_wr_addr  <= '0;
      stage_wr_data  <= '0;
      request_accept <= 1'b0;
      request_drop   <= 1'b0;
      request_words  <= '0;
      arp_accept     <= 1'b0;
      frame_good     <= 1'b0;
      frame_bad      <= 1'b0;
    end else begin
      stage_wr_en    <= 1'b0;
      request_accept <= 1'b0;
      request_drop   <= 1'b0;
      arp_accept     <= 1'b0;
      frame_good     <= 1'b0;
      frame_bad      <= 1'b0;
      sender_take    <= 1'b0;
      if (settle != 3'd7) settle <= settle + 1'b1;

      // The sender address is taken from shift a cycle after its last byte,
      // because its flip-flops are placed near the reply logic, far from the pins.
      if (sender_take) sender_ip <= shift[31:0];

      case (state)
        IDLE: begin
          // In-band status is sent while RX_CTL is low on both edges. Until the
          // first status after a reset the link is neither up nor down. The pin
          // pipeline holds its reset zeros for five cycles, which would read as a
          // link down, so no status is taken before the eighth cycle.
          if (!rx_dv && !rx_er && settle == 3'd7) begin
            link_up   <= rx_status_good;
            link_down <= !rx_status_good;
          end

          if (rx_dv) begin
            if (rx_preamble) state <= PREAMBLE;
            else                  state <= DISCARD;
          end
        end

        PREAMBLE: begin
          if (!rx_dv) begin
            state     <= IDLE;
            frame_bad <= 1'b1;
          end else if (rx_sfd) begin
            state         <= BODY;
            offset        <= '0;
            crc           <= '1;
            error_seen    <= rx_er;
            stage_open    <= stage_free;
            payload_words <= '0;
            payload_full  <= 1'b0;
            ether_type    <= '0;
            checksum_sum  <= '0;
            checksum_ok   <= 1'b0;
          end else if (!rx_preamble) begin
            state <= DISCARD;
          end
        end

        BODY: begin
          if (rx_dv) begin
            shift <= shift_next[39:0];
            crc   <= crc_next;
            if (rx_er) error_seen <= 1'b1;
            if (offset != '1) offset <= offset + 1'b1;

            // HEADER FIELDS
            case (offset)
              11'd5:   dest_mac    <= shift_next;
              11'd11:  sender_mac  <= shift_next;
              11'd13:  ether_type  <= shift_next[15:0];
              11'd17:  word17      <= shift_next[31:0];
              11'd21:  word21      <= shift_next[31:0];
              11'd23:  ip_protocol <= shift_next[7:0];
              11'd27:  if (is_arp)  sender_mac <= shift_next;
              11'd29:  sender_take <= is_ipv4;
              11'd31:  sender_take <= is_arp;
              11'd33:  if (is_ipv4) target_ip  <= shift_next[31:0];
              11'd35:  sender_port <= shift_next[15:0];
              11'd37:  dest_port   <= shift_next[15:0];
              11'd39:  udp_length  <= shift_next[15:0];
              11'd41:  if (is_arp)  target_ip  <= shift_next[31:0];
              default: ;
            endcase

            // IPv4 header checksum over bytes 14 to 33, then two folds
            if ((tpc_pkg::at_least(16'(offset), 16'd15) && !tpc_pkg::at_least(16'(offset), 16'd34) && offset[0]) ||
                offset == 11'd34 || offset == 11'd35)
              checksum_sum <= checksum_base + {4'b0, checksum_word};
            if (offset == 11'd36)
              checksum_ok <= checksum_sum[15:0] == 16'hFFFF;

            // UDP payload words into the staging buffer
            if (stage_open && payload_reached && offset[1:0] == 2'd1 && !payload_full) begin
              stage_wr_en   <= 1'b1;
              stage_wr_addr <= payload_words;
              stage_wr_data <= shift_next[31:0];
              payload_words <= payload_words + 1'b1;
              payload_full  <= payload_words == 8'hFE;
            end
          end else begin
            state      <= IDLE;
            frame_good <= frame_ok;
            frame_bad  <= !frame_ok;

            if (frame_ok && arp_match && arp_free)
              arp_accept <= 1'b1;

            // The word count is taken on every frame and is read only with
            // request_accept, so its enable stays off the decode path.
            request_words <= udp_words;
            if (frame_ok && ip_match) begin
              if (stage_open && request_size_ok) begin
                request_accept <= 1'b1;
              end else begin
                request_drop <= 1'b1;
              end
            end
          end
        end

        DISCARD: begin
          if (!rx_dv) begin
            state     <= IDLE;
            frame_bad <= 1'b1;
          end
        end
      endcase
    end
endmodule
