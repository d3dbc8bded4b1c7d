package tb_eth_pkg;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0] words_t[$];

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ERROR: %s", $time, message);
    end
  endfunction

  // FRAME ARITHMETIC
  // Bit-serial CRC-32, least significant bit first as on the wire.
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] value = '1;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback = value[0] ^ data[i][b];
        value = value >> 1;
        if (feedback) value = value ^ 32'hEDB88320;
      end
    end
    return ~value;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int start, input int count);
    logic [31:0] sum = 0;
    for (int i = start; i < start + count; i += 2)
      sum += {16'b0, data[i], data[i+1]};
    while (sum[31:16] != 0) sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at+1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at+1], data[at+2], data[at+3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t data, input int at);
    return {data[at], data[at+1], data[at+2], data[at+3], data[at+4], data[at+5]};
  endfunction

  // FRAME BUILDER
  class Frame;
    bytes_t data;

    function void add8(input logic [7:0] value);
      data.push_back(value);
    endfunction

    function void add16(input logic [15:0] value);
      add8(value[15:8]);
      add8(value[7:0]);
    endfunction

    function void add32(input logic [31:0] value);
      add16(value[31:16]);
      add16(value[15:0]);
    endfunction

    function void add48(input logic [47:0] value);
      add16(value[47:32]);
      add32(value[31:0]);
    endfunction

    function void ethernet(input logic [47:0] dest, input logic [47:0] source, input logic [15:0] kind);
      add48(dest);
      add48(source);
      add16(kind);
    endfunction

    function void udp(input logic [31:0] source_ip, input logic [31:0] dest_ip,
                      input logic [15:0] source_port, input logic [15:0] dest_port,
                      input logic [15:0] ident, input bytes_t payload);
      int start = data.size();
      logic [15:0] checksum;
      add8(8'h45);
      add8(8'h00);
      add16(16'(28 + payload.size()));
      add16(ident);
      add16(16'h4000);
      add8(8'd64);
      add8(8'd17);
      add16(16'h0000);
      add32(source_ip);
      add32(dest_ip);
      checksum = ~ones_sum(data, start, 20);
      data[start + 10] = checksum[15:8];
      data[start + 11] = checksum[7:0];
      add16(source_port);
      add16(dest_port);
      add16(16'(8 + payload.size()));
      add16(16'h0000);
      foreach (payload[i]) add8(payload[i]);
    endfunction

    function void arp_request(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                              input logic [31:0] target_ip);
      add16(16'h0001);
      add16(16'h0800);
      add8(8'd6);
      add8(8'd4);
      add16(16'h0001);
      add48(sender_mac);
      add32(sender_ip);
      add48(48'h0);
      add32(target_ip);
    endfunction

    // Padding to 60 bytes and the FCS, least significant byte first.
    function void close(input bit bad_fcs);
      logic [31:0] fcs;
      while (data.size() < 60) add8(8'h00);
      fcs = crc32(data);
      if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
      for (int i = 0; i < 4; i++) add8(fcs[8*i +: 8]);
    endfunction
  endclass

  function automatic bytes_t words_to_bytes(input words_t words);
    bytes_t result;
    foreach (words[i])
      for (int b = 3; b >= 0; b--) result.push_back(words[i][8*b +: 8]);
    return result;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_words(input words_t a, input words_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // SCOREBOARD ENTRIES
  class Packet;
    words_t words;
  endclass

  class Reply;
    words_t      words;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  endclass

  class Capture;
    bytes_t  data;                              // preamble to FCS
    bit      error;                             // TX_ER seen
    int      gap;                               // idle bytes before the frame
    realtime start;                             // TXC edge of the first preamble byte
  endclass

  // One set of network settings and the boundary tick from which it is in force.
  class Network;
    realtime     boundary;
    logic [47:0] dest_mac, own_mac;
    logic [31:0] dest_ip, own_ip;
    logic [15:0] dest_port;
  endclass

endpackage
