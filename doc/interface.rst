Interface of the image
======================

The image is seen from outside through its pins, the data packets it sends on
three gigabit ports, and a register protocol over UDP on the same ports. This
note gives what a verification engineer or a receiving computer can observe
at each of them. The design and the derivations of the rules stay in the
specification, and sections named below are sections of the specification.
Where a rule here comes from reading the RTL and the specification says
something else, the difference is listed under Disagreements.

The image described is the RTL of this revision.

Ports
-----

Every port has its ball, pair and site in the pin plan (Pin and bank plan).
The clock domain column names the clock that launches or captures the signal
in the image. ``eclk`` is the 200 MHz edge clock and the word clock is the
100 MHz clock of the link receivers (Rates and clocks).

======================  =====  =====  =================  ====  =============  ========================================================
Port                    Dir.   Width  I/O type           Bank  Clock domain   Meaning
======================  =====  =====  =================  ====  =============  ========================================================
``ref_clk_in``          in     1      LVDS, 100 Ω        7     clock input    40 MHz timing reference, into the upper-left PLL
``timing_data_in``      in     1      LVDS, 100 Ω        7     ``core_clk``   timing messages, one bit per reference cycle
``osc_clk_in``          in     1      LVCMOS25           6     clock input    40 MHz local oscillator, into the lower-left PLL
``lane_in[11:0]``       in     12     LVDS, 100 Ω        7     ``eclk``       lanes of ASICs 0 to 2, lane ``4a+k`` is lane k of ASIC a
``lane_in[15:12]``      in     4      LVDS, 100 Ω        6     ``eclk``       lanes of ASIC 3
``lane_in[31:16]``      in     16     LVDS, 100 Ω        2     ``eclk``       lanes of ASICs 4 to 7
``asic_clk_out[0]``     out    1      LVDS               6     ``core_clk``   40 MHz clock of ASICs 0 to 3
``asic_cmd_out[0]``     out    1      LVDS               6     ``core_clk``   command line of ASICs 0 to 3, idles low
``asic_clk_out[1]``     out    1      LVDS               3     ``core_clk``   40 MHz clock of ASICs 4 to 7
``asic_cmd_out[1]``     out    1      LVDS               3     ``core_clk``   command line of ASICs 4 to 7, idles low
``rgmii_rxc[0]``        in     1      LVCMOS25           6     clock input    receive clock of PHY 0 (``rx_clk[0]``), on a PCLK pin
``rgmii_rx_ctl[0]``     in     1      LVCMOS25           6     ``rx_clk[0]``  RX_CTL of PHY 0, both edges
``rgmii_rxd[3:0]``      in     4      LVCMOS25           6     ``rx_clk[0]``  RXD of PHY 0, both edges
``rgmii_txc[0]``        out    1      LVCMOS25, fast     6     ``tx_clk``     125 MHz transmit clock of port 0, edge aligned
``rgmii_tx_ctl[0]``     out    1      LVCMOS25, fast     6     ``tx_clk``     TX_CTL of port 0, both edges
``rgmii_txd[3:0]``      out    4      LVCMOS25, fast     6     ``tx_clk``     TXD of port 0, both edges
``rgmii_rxc[2:1]``      in     2      LVCMOS25           3     clock input    receive clocks of PHYs 1 and 2, on PCLK pins
``rgmii_rx_ctl[2:1]``   in     2      LVCMOS25           3     ``rx_clk[n]``  RX_CTL of PHYs 1 and 2
``rgmii_rxd[11:4]``     in     8      LVCMOS25           3     ``rx_clk[n]``  RXD of PHY 1 (7:4) and PHY 2 (11:8)
``rgmii_txc[2:1]``      out    2      LVCMOS25, fast     3     ``tx_clk``     transmit clocks of ports 1 and 2
``rgmii_tx_ctl[2:1]``   out    2      LVCMOS25, fast     3     ``tx_clk``     TX_CTL of ports 1 and 2
``rgmii_txd[11:4]``     out    8      LVCMOS25, fast     3     ``tx_clk``     TXD of port 1 (7:4) and port 2 (11:8)
``mdc``                 out    1      LVCMOS25           3     none           held low
``mdio``                inout  1      LVCMOS25, pull-up  3     none           never driven
``phy_reset_n``         out    1      LVCMOS25           3     ``osc_clk``    PHY reset, low for 13.1 ms after the reset ends
``board_address[3:0]``  in     4      LVCMOS33, pull-up  0     ``core_clk``   board address straps
``leds[3:0]``           out    4      LVCMOS33, 8 mA     1     ``core_clk``   status, below
======================  =====  =====  =================  ====  =============  ========================================================

The RGMII outputs have fast slew, and the LVDS inputs have the 100 Ω
differential termination on. In the RTL the RGMII buses are two-level
arrays, so ``rgmii_rxd[4*n+3:4*n]`` above is ``rgmii_rxd[n]`` of the
``tpc_top`` port list.

Pin behaviour
~~~~~~~~~~~~~

* ``asic_clk_out`` rises at the start of every even core cycle of a sample,
  so it has exactly 10 cycles per sample. A phase change stretches a cycle
  and never shortens it. Both outputs leave an ODDRX1F, and each pin changes
  at most once per core cycle, the clock on a rising core edge.
* During a core reset both ASIC clocks stop low. A high phase under way when
  the reset is asserted ends whole on the next core edge, and from then on
  the pins stay low. The first rising edge comes on the third core edge after
  the edge that releases the core reset, with the restarted sample timeline,
  so the cycle that spans the reset is stretched and none is shortened. The
  command lines go low on the same core edge as the clocks.
* ``asic_cmd_out`` changes on the falling core edge 6.25 ns after the ASIC
  clock rises, and is sampled by the ASIC on the next rising edge. The image
  sends only SYNC and HEARTBEAT, always broadcast, so both command lines carry
  the same bits.
  The command word and the schedule are in ASIC commands.
* ``rgmii_txc`` runs whenever ``tx_clk`` runs, also during a ``tx_clk``
  reset, and rises with the first nibble of every byte. The PHY must add the
  TX clock delay. TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER
  on the falling edge, and TXD carries bits 3:0 on the rising edge.
* ``rgmii_rxc`` must come from a PHY that adds the RX clock delay. RX_CTL and
  RXD are taken on both edges, low nibble on the rising edge, after the
  data delay set by ``RX_DELAY``.
* ``phy_reset_n`` is low after power-up until both oscillator PLLs have
  locked and for 2\ :sup:`19` oscillator cycles (13.1 ms) after that.

====  ===============================================================
LED   Lit when
====  ===============================================================
0     the core runs from the timing reference
1     every link enabled in ``LINK_ENABLE`` is in service
2     at least one port is up
3     the processing timeline has started
====  ===============================================================

The LEDs are updated at each processing tick and are all dark during a core
reset.

Data packets
------------

Each port sends Ethernet II frames with an IPv4 and UDP header. The port adds
seven bytes of 0x55 and the start byte 0xD5, pads a frame shorter than 60
bytes with zero bytes, and appends the FCS. At least 12 idle byte times
separate two frames. Offsets below count from the first byte of the
destination address.

=======  =====  ===========================================================
Offset   Bytes  Content
=======  =====  ===========================================================
0        6      ``DEST_MAC``
6        6      02:00:00:00:0\ ``b``:0\ ``n``, ``b`` the board address, ``n`` the port
12       2      0x0800
14       2      0x4500
16       2      IPv4 total length, payload bytes plus 28
18       2      identification, one count per port from 0 after a ``tx_clk`` reset, shared with register replies
20       2      0x4000, DF set, no fragment
22       2      TTL 64, protocol 17
24       2      IPv4 header checksum
26       4      own IP address, ``SOURCE_IP`` plus the board address (32-bit sum)
30       4      ``DEST_IP``
34       2      UDP source port 0x5450
36       2      ``DEST_PORT``
38       2      UDP length, payload bytes plus 8
40       2      UDP checksum, always 0
42       n      payload
=======  =====  ===========================================================

The payload is a 16-byte header followed by whole clusters, all words most
significant byte first, with at most ``PAYLOAD_LIMIT`` bytes in all.

======  =====  ============================================================
Offset  Bytes  Field
======  =====  ============================================================
0       2      0x5450
2       1      format version, 1
3       1      board address in bits 3:0, bits 7:4 zero
4       4      heartbeat count of the frame
8       2      packet index within the frame, from 0
10      1      flags, bit 0 last, 1 overflow, 2 local clock, 3 gap, 4 count restart, 5 cancel
11      1      invalid-link mask, bit ``a`` for ASIC ``a``
12      2      number of 32-bit cluster words in the packet
14      2      number of clusters in the packet
======  =====  ============================================================

A cluster is a header word and its 16-bit samples, two to a word with the
earlier sample in bits 31:16 and zero in bits 15:0 after an odd last sample.

=====  ========================================================
Bits   Cluster header
=====  ========================================================
31:24  pad, ``32 * asic + pad``
23:12  first sample, counted from 0 at the frame's first sample
11:4   length in samples, 1 to 64
3      zero
2      a sample of the cluster used the fallback estimate
1      a sample of the cluster is saturated
0      continued
=====  ========================================================

====  =================================
Bits  Sample word
====  =================================
15    saturated
14    hit, clear on extension samples
13    fallback estimate used
12    zero
11:0  corrected value, two's complement
====  =================================

The order of clusters, the split into packets, the meaning of each flag, the
mask rules and the deadline are in Frame order and packets and in Ports,
tokens and the deadline. Every frame gives at least one packet. A receiver
must accept a packet twice and packets of one frame in any order across
ports, and must void every earlier packet of a count when a packet of that
count carries the cancel flag.

Other frames on the wire
~~~~~~~~~~~~~~~~~~~~~~~~

* An ARP request sent to the broadcast or the port's own MAC address and
  asking for the port's own IP address is answered. One reply is held at a
  time, until its last byte has left. A request that ends while a reply
  waits or is on the wire is ignored, and one that ends less than 100 ns
  before or after that byte may be answered or ignored.
* An ARP reply goes to the requester's MAC address, with EtherType 0x0806,
  hardware type 1, protocol type 0x0800, sizes 6 and 4, operation 2, the
  port's own MAC and IP address as sender and the requester as target. It is
  padded to 60 bytes.
* A register reply has the header of a data packet with UDP source port
  0x5451, and goes to the source MAC, IP address and UDP port of its request.
* The stored test packet is sent as written, from its destination address
  on, and gets only the preamble, the padding to 60 bytes and the FCS.
* A frame that is cut because the port goes down, or by a ``tx_clk`` reset,
  ends with one byte of TX_ER and gets no valid FCS.

Between frames a port starts the waiting frame of highest priority: an ARP
reply, then a register reply, then the stored packet, then a data packet. A
frame on the wire is never interrupted by another.

Register protocol
-----------------

A request is a UDP datagram to port 0x5451 of a port's own MAC and IP
address. Its payload is a 32-bit sequence number and up to 64 commands of
two 32-bit words. The first word of a command holds the opcode in bits 31:24
and the byte address in bits 15:0, and the second word holds the data.

======  ======  ==================================================================
Opcode  Name    Reply data
======  ======  ==================================================================
1       read    the register's value
2       write   the value taken, after clamping and masking
3       clear   the counter's value before the clear
======  ======  ==================================================================

The reply payload is the sequence number, the heartbeat count of the frame
from which the writes apply, and then each command's first word with its
reply data. Bit 23 of the returned first word is set when the command was
refused, and its data is then 0. The other bits of the first word are
returned as received. A command is refused when:

* the opcode is not 1, 2 or 3
* the address does not exist, or is not a multiple of 4
* it writes a read-only register, a status register or the counters, or
  reads a write-only window
* it clears anything that is not a counter, a status register included
* it writes the ``PATTERN`` window while injection is on, or the ``PACKET``
  window, ``PACKET_LENGTH`` or ``PACKET_SEND`` while a send is under way
  (Test-data injection).

A refused command changes nothing. Commands run in the order of the request,
one per core cycle (12.5 ns), with no wait between a write and the commands
after it. A status read that follows a write in the same request can
therefore return the state from before the write, within the age given in
Status updates and coherence.

Which frames are taken
~~~~~~~~~~~~~~~~~~~~~~

A port takes a request only from a frame of at least 64 bytes with a good
FCS and no RX_ER, sent to the port's own MAC address, with an IPv4 header of
20 bytes, a good header checksum, no fragment offset and MF clear, protocol
17, the own IP address as destination, UDP destination port 0x5451, and an
IPv4 total length equal to the UDP length plus 20. The UDP checksum is not
checked. Any other frame is ignored, and counted as received or as an FCS
error by the port counters.

Of the frames taken:

* a payload of 4 + 8n bytes with n from 0 to 64 is executed
* a payload whose length is a multiple of 4 but not of the form 4 + 8n, up
  to 516 bytes, is not executed, and its reply holds the sequence number, the
  heartbeat count and one pair, 0x00800000 and the payload length in bytes.
  It is answered like a read-only request.
* a payload that is not a multiple of 4 bytes, shorter than 4 bytes or
  longer than 516 bytes is dropped without a reply and counted as a dropped
  request
* a request whose frame starts (its start byte) while an earlier request of
  the same port is still open is dropped without a reply and counted.

A request is open from the end of its frame until its reply has left the
port, or has been dropped because the port went down. Each port holds one
open request, so a client must wait for the reply before it sends the next
request to the same port.

Timing of requests and replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The processing timeline runs ``SKEW_WINDOW`` samples behind board time, and
its frames start at the processing boundaries (Service rules, Skew buffer).

* The port passes the payload on at 24 ns a word, so a request with none
  ahead of it is loaded whole, and can execute, within 0.2 µs plus 25 ns for
  each 32-bit word of its payload after the end of its frame at the pins
  (under 3.5 µs at 64 commands). Requests are queued in arrival order at the
  core side.
* Requests are executed one at a time in that order. A request without a
  write executes at once unless an earlier request with a write is still
  waiting, and then it executes right after that request, in the same write
  window. A request with a write waits for samples 1 to 10
  of a processing frame, at most 18 core cycles after a processing tick and
  not within 34 processing ticks of a realignment, so all its writes land in
  one processing frame. A request counts as one with a write when any of its
  commands has opcode 2, even if every such command is refused. Clears do not
  make a request wait.
* The writes apply at the processing boundary that follows the frame in
  which the request executed. The reply carries that boundary's heartbeat
  count.
* Every reply, also of a read-only request, leaves after the boundary that
  follows its execution. Replies are handed to the ports in execution
  order, each to the port of its request.
* Nothing is answered before the sample numbering starts.
* After a core reset the register block clears its tables for 1024 core
  cycles (12.8 µs) and executes no request before that. Requests that arrive
  meanwhile wait.

A request that arrives when the window of the current frame has passed
waits for sample 1 of the next processing frame and applies one boundary
later. A request that waits for no other request is therefore answered
within two heartbeat frames (256 µs at the default period of 512 samples)
if it writes, and within one frame if it only reads.

Registers
---------

Values are 32 bits. A read of a setting returns the value taken by the last
write, which may not be in force yet. Reset is the state after power-up and
after every core reset, because the register block restarts with the core.
"Boundary" in the last column is the processing boundary after the frame in
which the write executed, as above.

=========  ========================  ==========  ============  ===========================  ==================================
Address    Name                      Reset       Range         Read                         A write takes effect
=========  ========================  ==========  ============  ===========================  ==================================
0x0000     ``ID``                    0x54504342  read only     constant                     refused
0x0004     ``VERSION``               1           read only     constant                     refused
0x0008     ``BUILD_COMMIT``          build       read only     constant                     refused
0x000C     ``BUILD_FLAGS``           build       read only     constant                     refused
0x0010     ``HB_PERIOD``             512         16 to 4096    last value taken             boundary
0x0014     ``TRAIN_HEARTBEATS``      8           0 to 255      last value taken             boundary
0x0018     ``REJOIN_HEARTBEATS``     2           0 to 255      last value taken             boundary
0x001C     ``SKEW_WINDOW``           8           4 to 32       last value taken             never, see Disagreements
0x0020     ``LINK_ENABLE``           0xFF        bits 7:0      last value taken             boundary
0x0024     ``PRE_SAMPLES``           2           0 to 7        last value taken             boundary
0x0028     ``POST_SAMPLES``          3           0 to 15       last value taken             boundary
0x002C     ``MAX_CLUSTER``           64          1 to 64       last value taken             boundary
0x0030     ``PAYLOAD_LIMIT``         1472        1024 to 1472  last value taken             boundary
0x0034     ``PORT_SHARE``            204         0 to 255      last value taken             boundary
0x0038     ``DEADLINE``              500         0 to 1023     last value taken             boundary
0x003C     ``MIN_PADS``              8           0 to 32       last value taken             boundary
0x0040     ``PED_SHIFT``             12          0 to 15       last value taken             boundary
0x0044     ``LEARN_SHIFT``           4           0 to 15       last value taken             boundary
0x0048     ``LEARN_SAMPLES``         256         0 to 65535    last value taken             boundary
0x004C     ``STUCK_LIMIT``           1024        0 to 65535    last value taken             boundary
0x0050     ``GAP_LIMIT``             64          0 to 255      last value taken             boundary
0x0054     ``RETURN_STABLE``         40000       32 bits       last value taken             boundary, oscillator side a few cycles later
0x0058     ``DEST_IP``               0x0A000001  32 bits       last value taken             boundary, ports within 0.2 µs
0x005C     ``DEST_MAC_HIGH``         0x0200      bits 15:0     last value taken             boundary, ports within 0.2 µs
0x0060     ``DEST_MAC_LOW``          0x00000001  32 bits       last value taken             boundary, ports within 0.2 µs
0x0064     ``DEST_PORT``             0x5450      bits 15:0     last value taken             boundary, ports within 0.2 µs
0x0068     ``SOURCE_IP``             0x0A000010  32 bits       last value taken             boundary, ports within 0.2 µs
0x006C     ``PORT_ENABLE``           0x7         bits 2:0      last value taken             boundary, dispatcher 3 TX cycles later
0x0070     ``LINK_RESET``            0           bits 7:0      0                            when the command executes
0x0074     ``DOMAIN_RESET``          0           bits 6:0      0                            when the command executes
0x0078     ``NEIGHBOUR_EXCLUSION``   1           bit 0         last value taken             boundary
0x0080+4n  ``RX_DELAY[n]``           90          0 to 127      last value taken             when the command executes, n 0 to 2
0x0800+4l  ``LANE_STATUS[l]``        0           read only     lane ``l``, below            refused, l from 0 to 31
0x0880     ``LINK_STATUS``           below       read only     below                        refused
0x0884     ``CLOCK_STATUS``          below       read only     below                        refused
0x0888     ``TIMING_COUNT``          0           read only     below                        refused
0x088C+4n  ``PORT_STATUS[n]``        below       read only     below                        refused, n 0 to 2
0x1000+4p  ``THRESHOLD[p]``          20          0 to 1023     last value taken             boundary
0x1400+4p  ``WEIGHT[p]``             256         0 to 1023     last value taken             boundary
0x1800+4p  ``MASK[p]``               0           bit 0         last value taken             boundary
0x1C00+4p  ``PEDESTAL[p]``           0           0 to 1023     tracked pedestal of pad p    boundary, loads the tracked value
0x2000+4i  counter ``i``             0           32 bits       counter value                clear only (opcode 3)
0x3000     ``INJECT_ENABLE``         0           bits 7:0      last value taken             boundary
0x3004     ``INJECT_LENGTH``         64          1 to 64       last value taken             boundary
0x3008     ``PACKET_LENGTH``         60          1 to 1518     last value taken             the next send
0x300C     ``PACKET_SEND``           0           bits 2:0      mask of the send under way   when the command executes
0x4000+4w  ``PATTERN[w]``            none        bits 25:16    refused                      at once, w from 0 to 1023
                                                 and 9:0
0x5000+4w  ``PACKET[w]``             none        32 bits       refused                      at once, w from 0 to 379
=========  ========================  ==========  ============  ===========================  ==================================

``p`` is the pad, ``32 * asic + pad``. Values outside a range are clamped to
its nearer end, and the reply gives the clamped value. Data words are
unsigned, so a value with bit 31 set clamps to the upper end (``RX_DELAY``
written as 0x80000000 takes 127). ``DEADLINE`` is in
microseconds and ``RETURN_STABLE`` in oscillator cycles, where 0 acts as 1.
Addresses not in the table, among them 0x007C, 0x008C to 0x07FC, 0x0898 to
0x0FFC and 0x3010 to 0x3FFC, do not exist. The meaning of each setting is in the specification
section that uses it, and ``DEST_MAC`` is ``DEST_MAC_HIGH`` in its bits
47:32 and ``DEST_MAC_LOW`` in bits 31:0.

Notes on single registers:

* ``LINK_RESET``. Writing 1 to bit ``a`` resets link ``a`` alone when the
  command executes. Its four lanes retrain from the first delay setting and
  the link leaves service at the processing sample of the reset. It rejoins
  by the service rules once it is ready. A write of 0 does nothing, and the
  reply shows the value written, masked to bits 7:0.
* ``DOMAIN_RESET``. Writing 1 to a bit resets that clock domain alone when
  the command executes, not at a boundary. The reply shows the value
  written, masked to bits 6:0. The bits are given in Domain resets below.
* ``PEDESTAL``. A write loads the integer part of the pad's pedestal, with a
  zero fraction, at the boundary. A read returns the tracked pedestal of the
  pad, with the format and timing given in Register protocol. After reset it
  reads 0.
* ``PACKET_SEND``. Writing a nonzero mask sends the stored packet once on
  each port of the mask whose link is up when the TX side takes the request,
  a few TX cycles after the command. Writing 0 sends nothing.
  ``PORT_ENABLE`` does not apply to the stored packet.
* ``PATTERN``. Word ``16s + i`` holds pad ``2i`` of pattern sample ``s`` in
  bits 9:0 and pad ``2i + 1`` in bits 25:16, and the other bits are taken as
  zero.
* ``PACKET``. Word ``w`` holds bytes ``4w`` to ``4w + 3`` of the stored
  frame, the first in bits 31:24. No reset clears either memory.
* ``RX_DELAY``. The setting of the receive data delay of port ``n``, in
  steps of the input delay cell, for RXD and RX_CTL alike. The range and
  its use are in the interface timing budgets (RGMII receive).

Status registers
~~~~~~~~~~~~~~~~

The status registers show the state of the board as it runs. They are read
only. A write or a clear of one is refused, and the clear of a status
register returns data 0 like any refused command. Bits not listed read 0.

``BUILD_COMMIT`` holds the first eight hexadecimal digits of the commit from
which the image was synthesized, as a 32-bit number (commit ``3f9a07c2...``
reads 0x3F9A07C2). ``BUILD_FLAGS`` qualifies it:

===  ==============================================================
Bit  Set when
===  ==============================================================
0    the checkout held uncommitted changes of tracked files at synthesis
1    no commit was given, as in every simulation build
===  ==============================================================

A simulation build reads 0x00000000 in ``BUILD_COMMIT`` and 0x2 in
``BUILD_FLAGS``.

``LANE_STATUS[l]`` describes lane ``l = 4a + k``, lane ``k`` of link ``a``:

======  ===========  ============================================================
Bits    Field        Meaning
======  ===========  ============================================================
0       aligned      the lane has trained and passes frames (its data state)
5:4     slip         bit-slip position of the word boundary, 0 to 3
14:8    delay        delay setting chosen by the last eye choice, 0 to 127
23:16   eye          width of the chosen clean run in settings, 0 to 128
======  ===========  ============================================================

``slip`` is the number of bits by which the word boundary lies after the
earliest bit (Q0) of the gearbox word. Of two lanes of one link that are
sampled at the same instant, the one whose data arrive one bit later shows a
slip one higher, modulo 4. ``slip`` follows the lane through the hunt and the
scan, and holds still while the lane is aligned. ``delay`` and ``eye`` are
those of the lane's last eye choice since its link's reset, and 0 before the
first.

A reset of the link (``LINK_RESET``, a word-clock domain reset or a clock
switch) sets all four fields to 0. ``slip`` can be nonzero again as soon as
the hunt starts, so after a reset only ``aligned``, ``delay`` and ``eye`` are
sure to read 0 until the next eye choice. A lane shows ``aligned`` clear with
a nonzero ``delay`` and ``eye`` while it retrains after a loss of sync, and
keeps them while its ASIC sends nothing that locks (a dead link trained at
power-up reads so for good).

``eye`` counts only the settings that were scanned, from 15 below the lock
setting up to 127. A lane that locks late in its hunt, for example because
its ASIC was silent while the early settings were tried, can report an eye
as narrow as 15 settings, centred in the scanned part.

``LINK_STATUS`` holds one byte per flag, bit ``a`` of each byte for link
``a``:

======  ===========  ============================================================
Bits    Field        Bit ``a`` set when
======  ===========  ============================================================
7:0     enabled      bit ``a`` of ``LINK_ENABLE`` is in force
15:8    training     the link receiver is not ready, because its lanes train or
                     it is held in reset
23:16   in service   the link is in service for the latest processing sample
31:24   invalid      the link was out of service for a sample of the last
                     processing frame that ended, so that frame carries its bit
                     of the invalid-link mask
======  ===========  ============================================================

An injected link (``INJECT_ENABLE``) counts as in service but still shows its
own receiver in ``training``. ``invalid`` is 0 until the first processing
frame has ended. It is loaded on the processing tick that starts a frame, so
a read that executes up to 0.1 µs after a processing boundary can still
show the frame before the one that just ended. After reset ``LINK_STATUS`` reads 0x0000FFFF until the
links train, and ``enabled`` follows ``LINK_ENABLE``.

``CLOCK_STATUS``:

====  =========================================================================
Bit   Set when
====  =========================================================================
0     the core runs from the local oscillator, clear while it runs from the
      timing reference
1     the PLL of the timing reference is locked
2     the PLL of the local oscillator is locked
3     the TX PLL cascaded from the reference PLL is locked
4     the TX PLL cascaded from the oscillator PLL is locked
8     the sample numbering has started
9     a good heartbeat message arrived within the last 2\ :sup:`18` core
      cycles (3.28 ms)
====  =========================================================================

Bits 1 to 4 are the LOCK outputs of the PLLs. While the timing reference is
lost, bits 1 and 3 both read 0, because the cascaded TX PLL takes its input
from the reference PLL, whose output drifts without its reference. After the
reference returns, bit 1 sets first and bit 3 once the TX PLL has locked in
turn. Bits 2 and 4 do not depend on the reference.

``TIMING_COUNT`` is the heartbeat count of the last good timing message, 0
until one arrives. It keeps its value while the core runs on the
oscillator, during which messages are ignored by the board timeline but
still decoded and shown here.

``PORT_STATUS[n]`` describes Ethernet port ``n``:

======  ===========  ============================================================
Bits    Field        Meaning
======  ===========  ============================================================
0       enabled      bit ``n`` of ``PORT_ENABLE`` is in force
1       RX clock     the RX clock of the port runs, an edge seen within the last
                     64 TX cycles
2       link up      the PHY's in-band status reports a full-duplex gigabit link
3       port up      the port is up for the dispatcher (link up, RX clock present
                     and neither port reset active)
14:8    delay        receive data delay setting in force at the delay cells
15      moving       the delay cells are stepping towards ``RX_DELAY[n]``
======  ===========  ============================================================

``port up`` does not depend on ``PORT_ENABLE``, so a disabled port whose link
is up reads ``enabled`` clear and ``port up`` set. After a core reset
``PORT_STATUS[n]`` reads 90 in ``delay`` and bit ``n`` of ``PORT_ENABLE`` in
``enabled``.

Status updates and coherence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each field is taken from registers that the logic already holds, crosses to
the core clock whole, and is read through the register pipeline. A read
returns the state of a field at most this long before the command executes:

==================================================  ====================
Field                                               Age
==================================================  ====================
``enabled`` of ``LINK_STATUS`` and ``PORT_STATUS``  0.1 µs
``in service`` and ``TIMING_COUNT``                 0.1 µs
``CLOCK_STATUS`` bits 8 and 9                       0.1 µs
``delay`` and ``moving`` of ``PORT_STATUS``         0.1 µs
``training`` and ``CLOCK_STATUS`` bits 0 to 4       0.2 µs
``RX clock``, ``link up`` and ``port up``           1.5 µs
``invalid``                                         one processing frame
every field of ``LANE_STATUS``                      5 µs
==================================================  ====================

``invalid`` changes at the processing boundary. ``CLOCK_STATUS`` bit 9
clears 2\ :sup:`18` core cycles after the last good message.

A field of more than one bit that is read while it changes returns either
its old or its new value, never a mix of the two. This holds for every field
above, the ``LANE_STATUS`` word as a whole included, because each lane's
word is copied to the core clock in one piece under a handshake. Separate
fields and separate registers are not taken at one instant, so two reads
(or two fields of different rows of the table above) can show states that
never held together. A lane's word keeps its last copied value while its
word-clock domain is in reset, and shows the reset values within the age
above once the reset ends.

Receive delay
~~~~~~~~~~~~~

A write to ``RX_DELAY[n]`` sets the target of port ``n`` when the command
executes. The five delay cells of the port (RXD and RX_CTL) then move
together, one step every eight core cycles (100 ns), until they reach the
target, so a change of the whole range takes 12.7 µs. ``PORT_STATUS[n]``
shows the setting in force. A frame received while the delay moves can be
damaged and is then counted as an FCS error. A core reset sets the target
and the cells back to 90 steps at once. A write that comes while the cells
move replaces the target, and the cells turn towards the new one.

``moving`` sets three core cycles after the write executes. A read of
``PORT_STATUS[n]`` in the same request fewer than eight commands after the
write of ``RX_DELAY[n]`` can show the old setting with ``moving`` clear, and
every later read shows the new move.

Counters
~~~~~~~~

Counters are 32 bits and stop at 0xFFFFFFFF. Every core reset zeroes them.

========  ============================================  =============
Index     Event                                         Counted in
========  ============================================  =============
0 to 31   CRC error, lane ``4a + k``                    word clock
32 to 39  sync loss, link ``a``                         word clock
40 to 47  heartbeat-mark error, link ``a``              core
48 to 55  suppressor overflow, ASIC ``a``               core
56        timing message with a CRC error               core
57        timing message of another type                core
58        realignment                                   core
59        gap event                                     core
60        count restart                                 core
61        clock switch                                  core
62        frame sent                                    ``tx_clk``
63        frame sent empty with overflow, or cancelled  ``tx_clk``
64        packet resent after a port went down          ``tx_clk``
65 to 67  frame received, port ``n``                    ``rx_clk[n]``
68 to 70  FCS error, port ``n``                         ``rx_clk[n]``
71 to 73  dropped register request, port ``n``          ``rx_clk[n]``
74 to 76  reply or stored packet dropped at a port      ``tx_clk``
          loss, port ``n``
77        frame refused by the owed run table           core
========  ============================================  =============

Events from other clocks reach the counters through toggle synchronizers, a
few core cycles late. Each counter gathers up to 15 events between two
visits of a scan that passes every counter in 78 core cycles, plus one core
cycle for each counter command in between. The longest gap between two
visits is therefore 142 cycles, with a request of 64 counter commands in
between, and no counter can see 15 events in that time. The heartbeat-mark
error counter of a link does not count in the first four samples of a frame
that starts at a moved boundary (specification, Moved boundaries). A frame
received counts every frame of at least 64 bytes with a good FCS and no RX_ER,
and an FCS error counts every other frame, including runts and broken
preambles.

Every frame that the TX side retires counts once, in counter 62 or 63.
Counter 62 counts a frame whose packets left as built, data or empty, gap
frames included. Counter 63 counts a frame that left as one header-only packet
with the overflow flag, whatever set the flag (the frame itself, its release
check, a recheck, or a send within ``LATE_MARGIN`` of its deadline), and a
frame that was cancelled. A frame dropped from a crowded queue and sent later
as an owed count is retired as such a packet and counts in counter 63. A
frame that the TX side held at a ``tx_clk`` reset counts in counter 63 once
the packet that the take-over owes for it is retired, and in neither counter
when the owed run table had no place for it.

Counter 77 counts each dropped frame that would open an owed run while the
table of 16 runs is full. Such a frame sends nothing at all, so over a run
with no ``tx_clk`` reset the counter equals the number of counts that never
appear on the wire. A ``tx_clk`` reset whose take-over finds no place for
some of the frames committed before it counts once, however many frames it
leaves out (specification, Ports, tokens and the deadline). Dropped frames
are at least one frame's passes apart, so the counter sees far fewer than 15
events between two visits of the scan.

Domain resets
-------------

Each clock domain has its own reset, asserted at once and released in step
with its clock. The effect of each is in Resets. ``DOMAIN_RESET`` gives a
register source for each of them.

===  ===================  ==============================================================
Bit  Domain               Seen at the interface
===  ===================  ==============================================================
0    word clock, left     links 0 to 3 retrain and leave service
1    word clock, right    links 4 to 7 retrain and leave service
2    core                 as a core reset, this request is dropped without a reply,
                          and the ASIC clocks stop low (Pin behaviour)
3    ``tx_clk``           frames on the wire are cut, the frame being collected is sent empty
4    ``rx_clk[0]``        port 0 drops the frame it is receiving
5    ``rx_clk[1]``        port 1 drops the frame it is receiving
6    ``rx_clk[2]``        port 2 drops the frame it is receiving
===  ===================  ==============================================================

The reset of the chosen domain is asserted asynchronously and held for at
least 16 cycles of that domain's clock. A reset of an RX domain whose clock
is stopped is held until 16 cycles after the clock returns. Several bits in
one write reset their domains together.

The other sources of domain resets are:

* power-up
* loss of lock of a PLL, which resets every domain that the PLL feeds until
  it is locked again and the clock choice is stable
* ``LINK_RESET``, which resets one link
* a clock switch, which resets every link receiver (Clock loss and return).

A reset of ``tx_clk`` or of an RX clock leaves a port's open register
request in place, because the request path follows the core reset alone, so
its reply still leaves once the port is up. No interface accepts a transfer
while the logic behind it is in reset, and a reset port reports itself down
to the dispatcher.

A port is down for its own reset while its TX or RX domain is in reset, and
lost while the PHY reports the link down or its RX clock has stopped. An RX
reset leaves the port down until the PHY's first in-band status after it,
which is taken from the eighth RX cycle after the release. The RX clock is
judged stopped when 64 TX cycles pass without a change of a beat at 1/16 of
the RX clock, and the beat runs through every reset of the port, so an RX
reset of any length with a running clock never makes the port lost.

A port that is down for its own reset keeps its register reply, its ARP
reply and a stored packet send that it has taken. Each waits until the port
is up and then leaves whole, and a frame of theirs that the reset cuts on the
wire is sent again whole. A lost port drops all three. The request closes,
the ARP reply is forgotten, the port is done with the send, and each of them
counts once in counter ``74 + n`` of the port. A send that the TX side takes
while a port of its mask is lost is dropped and counted in the same way.

A stopped RX clock also resets the port's RX domain (the specification's
Resets section, RX clock watchdog), so the receiver starts from idle when the
clock returns.

The resets that the board starts itself (``DOMAIN_RESET``, ``LINK_RESET``
and the RX clock watchdog) block the far ends of every crossing of the domain
before the reset is asserted and unblock them after the release, with the
cycle counts of the specification's Resets section. The far end takes no
transfer in between. A reset after a loss of lock is asserted at once, and a
far end can then take a transfer at up to three of its own edges after the
assertion (at most 37.5 ns), which is discarded.

Where requests meet
-------------------

The table gives the outcome wherever two requests or events can meet on one
register, memory, port or link, and the test that shows it. The tests are
the unit testbenches and the top-level cases of the README.

=====================  =====================================================
Short name             Test
=====================  =====================================================
register block         ``make reg-test``, ``tb/register_block``, by phase
Ethernet port          ``make eth-test``, ``tb/eth``, by scenario
link                   ``make link-test``, ``tb/link``, by scenario
timing core            ``make timing-test``, ``tb/timing``, by phase
engine                 ``make cm-test``, ``tb/cm_engine``, by scenario
frame builder          ``make fb-test``, ``tb/frame_builder``, by run and frame
top level              ``make top-test``, by case
=====================  =====================================================

Register requests
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - Requests from two or three ports reach the core in one cycle
     - Served in port order, 0 first. Each executes whole before the next
       starts, so a later request reads and overwrites what an earlier one
       wrote. Replies leave in the same order.
     - register block, three at once
   * - Requests reach the core in different cycles
     - Served in the order in which their first words reach the core. Frames
       that end within about 25 ns of each other at the pins can reach the
       core in either order, so their order is free.
     - register block, arrival order
   * - Two requests write one register in the same processing frame
     - The later one wins. Both replies give the value each wrote and the
       same heartbeat count.
     - register block, three at once
   * - A read after a write of the same register, in one request or a later
       one
     - Returns the value taken by the write, before it is in force.
     - register block, settings
   * - Two commands in a row write and read one pad table entry
     - The read returns the new value.
     - register block, three at once
   * - A write request arrives in the cycle of a boundary's shadow load
     - It cannot execute then, because writes run only in samples 1 to 10 of
       a processing frame. It executes in the window of sample 1 and applies
       at the following boundary, one frame later.
     - register block, random, and top level, ``register_writes``
   * - A realignment comes while a write request waits or executes
     - A waiting request waits 34 processing ticks. One already executing
       ends before the cut boundary reaches the processing timeline, so its
       writes still land in one frame.
     - register block, cut frames
   * - A second request arrives on a port with an open request
     - Dropped without a reply, counted as a dropped request of that port.
       The open request is answered normally.
     - Ethernet port, requests dropped or ignored, and top level,
       ``register_ports`` with a second request (``make top-test``)
   * - A request frame ends while the port's request path is blocked for a
       core reset
     - Dropped without a reply and not counted, since the counters restart
       with the core.
     - top level, cases ``reset_*`` with the reset checks
   * - The reply is ready while its port is down for a link loss
     - The reply is dropped, the request closes and counter ``74 + n``
       counts it. A client sees a time-out.
     - Ethernet port, link drop in mid-frame, and a link lost with a reply,
       an ARP reply and a stored send waiting (three counts)
   * - An RX reset longer than 64 TX cycles with a reply ready, the RX
       clock running
     - The port is down for its reset and not lost. The reply leaves whole
       once the port is up, and nothing is counted.
     - Ethernet port, ``+resets_new``, long RX reset with a reply ready
   * - A core reset with requests queued or open
     - Every queued and open request is dropped with its reply. The first
       request after the reset waits for the 1024-cycle table clear and is
       then served normally, also one whose first word arrives in the first
       cycle after the reset.
     - register block, reset, and Ethernet port, core reset alone
   * - A ``tx_clk`` reset with a request open
     - The request stays open and its reply leaves after the reset.
     - Ethernet port, TX reset alone
   * - An RX reset with a request open, its reply on the wire or ready
       while the port is down for the reset
     - The request stays open. Its reply leaves whole once the port is up,
       and a reply frame cut by the reset is sent again.
     - Ethernet port, RX reset alone
   * - An RX reset while a request frame is arriving
     - The frame is dropped without a reply. If the PHY is still sending it
       when the reset ends, the rest counts as an FCS error. A request
       that starts in the first RX cycle after the reset is served normally
       when no request is open on the port, and dropped as a second request
       otherwise.
     - top level, ``reset_rx_clk_0`` to ``reset_rx_clk_2``

Settings, tables and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - A setting is written in the frame in which a boundary is cut short by
       a realignment
     - The settings of a request all apply at one boundary, the first
       processing boundary after the frame in which it executed.
     - register block, cut frames
   * - ``HB_PERIOD`` is written before the sample numbering starts
     - The write executes in the first write window after the table clear
       that follows the core reset, normally that of the first processing
       frame. The first frame runs with the reset period, and after a write
       in that frame the new one applies from the second boundary. A shorter
       period has the message of the second frame cut the first one, and the
       second frame is numbered from the reset period (sample 64 after a reset
       value of 64). The training time counts that cut frame like any other.
     - model, first frame, and top level, ``short_frames_link_loss`` and
       ``reset_tx_owed``
   * - A pad table entry is written twice before one boundary
     - The last write applies. No sample is processed with a mix of the two.
     - engine, same pad written twice
   * - A table write meets the engine's frame start
     - A write that reaches the engine one cycle or more before group 0 of a
       frame start applies from that sample, otherwise from the next frame
       start. The register window keeps writes far from the frame start.
     - engine, table writes at frame starts
   * - A ``PEDESTAL`` write while tracking updates the same pad
     - At the boundary the loaded value replaces the tracked one. Updates
       between the write and the boundary are lost. The first sample of the
       frame is corrected with the loaded value, and its own update is made
       on top of it.
     - engine, table writes at frame starts, and top level, ``register_writes``
   * - A ``PEDESTAL`` read while tracking updates the pad
     - Returns the tracked value of the time given in Register protocol.
     - none
   * - A counter is read while it counts
     - The value includes every event drained before the read, and events
       after it count towards the next read. No event is lost or counted
       twice.
     - register block, counter traffic
   * - A counter is cleared in the cycle of an increment
     - The clear returns the value before the clear, and the increment is
       kept, so the counter reads 1 after it.
     - register block, counters
   * - Two commands in a row clear or read one counter
     - Each sees the result of the one before.
     - register block, counters
   * - A counter passes 0xFFFFFFFF
     - It stays at 0xFFFFFFFF until cleared.
     - register block, counters
   * - ``PATTERN`` is written while ``INJECT_ENABLE`` is nonzero, written or
       in force
     - Refused. Injection must be stopped and the pattern written in a later
       request.
     - register block, test data
   * - ``PACKET``, ``PACKET_LENGTH`` or ``PACKET_SEND`` is written while a
       send is under way
     - Refused. Every accepted send goes out with the memory as it was.
     - register block, test data
   * - ``INJECT_ENABLE`` is written while a frame is injected
     - The frame keeps the old setting. The new one applies from the next
       boundary.
     - top level, ``test_injection``

Links and resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - ``LINK_RESET`` of a trained link in mid-traffic
     - The link leaves service, retrains within ``T_TRAIN_MAX`` and rejoins
       by the service rules. Its samples from before the training are never
       valid. The other links carry on.
     - link, reset of link 1 alone, and timing core, link reset
   * - ``LINK_RESET`` while the link is training
     - Training restarts from the lock step at setting 0. The link was not
       in service, so the processing timeline sees no change.
     - none
   * - ``LINK_RESET`` together with a clock switch
     - Both reset the receiver through one request flop, and it trains once,
       after the later of the two resets ends.
     - none
   * - A word-clock domain reset while lanes count CRC errors
     - Each lane's counter may gain one false event, because the toggle
       synchronizer of its events is reset on the source side alone.
     - none
   * - ``LINK_ENABLE`` bit cleared and set again
     - The link leaves service at the boundary and rejoins at the next
       boundary at which it is ready, without the rejoin wait.
     - timing core, settings
   * - ``DOMAIN_RESET`` of any bit, and an access in the first cycle after
       it ends
     - As Domain resets. The interface behind the reset accepts nothing
       until it ends, and the far end of every crossing of the domain
       refuses from before the assertion until after the release.
     - top level, cases ``reset_*`` with the far-end checks, and ``make
       top-reset-bad``

Timing input
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - A valid message defines a boundary away from the generator's own
     - The frame in progress is cut at that boundary and sent normally, the
       sample in progress is stretched, and SYNC follows. No write request
       executes for 34 processing ticks. When the sample number jumps, the
       pads of every link are invalid in the first four samples of the new
       frame, and no heartbeat-mark error is counted there.
     - timing core, realign, and register block, cut frames, and top level,
       ``moved_ahead``, ``moved_behind`` and ``moved_retrain``
   * - A message arrives while the core runs on the oscillator, or during
       the ``RETURN_STABLE`` wait
     - Ignored. The first valid message after the switch back applies the
       count rules.
     - timing core, ahead after return and behind after return, and top level,
       ``clock_loss_ahead``, ``clock_loss_behind``
   * - ``RETURN_STABLE`` is written while a clean run of the reference is
       counted
     - The new value applies to the run in progress. A value at or below the
       cycles already counted ends the wait at the next oscillator cycle.
     - none

Ethernet ports and the stored packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - ARP request, register reply, stored packet and data packets wait on
       one port
     - Sent one at a time between frames, ARP reply first, then the register
       reply, the stored packet and the data packets.
     - Ethernet port, data with ARP and register traffic, and top level,
       ``test_injection``
   * - A second ARP request that ends while a reply waits or is on the wire
     - Ignored.
     - Ethernet port, requests dropped or ignored
   * - An ARP reply waits while the port goes down for its own RX reset
     - The reply leaves once the port is up.
     - Ethernet port, ``+resets_new``, RX reset with an ARP reply waiting,
       and a ``tx_clk`` reset with a second ARP request waiting
   * - An ARP reply waits while the port is lost
     - The reply is dropped and counted in counter ``74 + n``.
     - Ethernet port, ``+resets_new``, link lost with three waiting
   * - A port goes down with data packets held or on the wire
     - The frame on the wire ends with TX_ER, the held packets are not
       reported sent, and the dispatcher gives them to another port. A
       packet can therefore arrive twice.
     - Ethernet port, link drop in mid-frame, frame builder, frames 5002,
       5003 and 5006, and top level, ``port_down``
   * - Every port stays down while more frames close than the frame queue
       and the descriptor buffer hold
     - No count is missing. A frame that the queue cannot keep is dropped
       and leaves later as an empty frame with the overflow flag, in count
       order, ahead of the next frame that is taken up (Ports, tokens and the
       deadline).
     - frame builder, run ``ports-down``
   * - A ``tx_clk`` reset lasts longer than 60 frames
     - As above, the frames beyond what the queue keeps leave as empty frames
       with the overflow flag once the reset has ended.
     - frame builder, run ``tx-hold-long``
   * - A ``tx_clk`` reset while the write side holds descriptor entries that
       it has not forwarded, and while lost counts are owed
     - Each count of those frames and of the owed runs leaves once a port is
       up, in the order taken up, as one empty packet with the overflow and
       last flags. Frames that the TX side held are lost with it.
     - top level, ``reset_tx_owed``
   * - A count restart while dropped frames are owed
     - The older run leaves first, then the run of the restarted counts, each
       count as one empty packet with the overflow and last flags, the first
       count after the restart also with the count-restart flag.
     - frame builder, run ``owed-restarts``
   * - More count restarts while every port is down than the newest run and
       the 16 places of the owed run table hold
     - A dropped frame that would open another run is not owed, sends
       nothing and counts once in counter 77. Every other frame leaves as
       above.
     - frame builder, run ``owed-full``
   * - A ``tx_clk`` reset while every port is down and the owed run table
       is full
     - The committed frames that the take-over cannot place send nothing.
       Counter 77 counts the reset once, beside the dropped frames that the
       table refused.
     - frame builder, run ``owed-takeover``
   * - A frame's release check finds its backlog within ``RELEASE_MARGIN``
       of what the ports can send by its deadline, for example a data frame
       behind a long run of header-only packets
     - The frame is sent empty with the overflow flag. One just outside the
       margin leaves whole before its deadline.
     - frame builder, run ``tight-after-outage``
   * - An empty frame passes its check behind a long run of header-only
       packets, and its packet reaches a port with less than ``LATE_MARGIN``
       left to its deadline
     - The packet leaves with the overflow flag, and the frame counts in
       counter 63.
     - frame builder, run ``tight-after-outage``, and top level,
       ``reset_tx_owed``
   * - An ASIC loses clusters in more frames than its four owed markers
       hold, with quiet frames between them
     - Only the frames in which it lost clusters carry the overflow flag, and
       the quiet frames leave whole.
     - frame builder, run ``span-marker``, and the suppressor cases of
       ``make zs-test``, which check that every frame named by a loss
       strobe lost a pass
   * - A frame completes while packets of earlier frames wait for tokens
     - Its deadline check runs at once, with the packets that the ports hold
       counted in the backlog and given back to their buckets.
     - model test of the estimate with held packets. No testbench times the
       check on the RTL.
   * - The stored packet is sent while its port is lost
     - The frame on the wire ends with TX_ER. The port drops this send and
       counts it in counter 74 + n. The other ports of the mask go on.
     - none
   * - The stored packet is sent while its port goes down for its own
       reset
     - The frame on the wire ends with TX_ER, and the packet is sent again
       whole once the port is up. The other ports of the mask go on.
     - none
   * - The stored packet waits while its port goes down for its own RX
       reset
     - The packet leaves once the port is up.
     - Ethernet port, ``+resets_new``, RX reset with the stored packet
       waiting, and a ``tx_clk`` reset with a send taken by ``test_packet``
   * - The stored packet waits or is on the wire while its port is lost
     - A frame on the wire ends with TX_ER. The port is done with this send,
       does not send it later and counts it in counter ``74 + n``. The other
       ports of the mask go on.
     - Ethernet port, ``+resets_new``, link lost with three waiting (the
       frame on the wire is a reply, the stored send waits)
   * - A port of the mask is lost when the TX side takes a send
     - That port is skipped for this send and counts it in counter
       ``74 + n``.
     - Ethernet port, ``+resets_new``, stored send taken while the port is
       lost
   * - A send on three ports
     - The ports take turns on the memory, the lowest first, and every copy
       leaves within 100 µs of the write (Test-data injection).
     - top level, ``test_injection``
   * - ``PORT_ENABLE`` bit cleared while the port holds packets
     - The dispatcher treats the port as down and gives its packets to
       another port. The port itself stays up and still sends the packets it
       holds, so they can arrive twice. A packet that is being handed to the
       port is still taken whole. The port sends only whole packets, and
       it still answers ARP and register requests. Once the bit is set
       again, the port is given new packets only after every packet it held
       has left.
     - top level, ``port_enable_stream``
   * - Network settings change while frames start
     - A frame starting at the pins 0.2 µs or more after the boundary tick
       carries the new values, an earlier one the old or the new, never a
       mix. A port leaving a reset, or whose RX clock returns, takes the
       values in force.
     - Ethernet port, network settings changed in mid-traffic, change
       during a TX reset, RX clock stopped across two changes

Status and the receive delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - A status field of more than one bit is read while it changes
     - The read returns the old or the new value, never a mix.
     - register block, status snapshot
   * - Two status registers, or two fields of different sources, are read in
       one request
     - Each is taken on its own, so together they can show states that never
       held at one time.
     - none
   * - A lane retrains while its ``LANE_STATUS`` is read
     - The word is one copy of the lane's registers, old or new.
     - register block, status snapshot with resets of either side
   * - ``RX_DELAY`` is written while the delay cells move
     - The cells turn towards the new target. ``PORT_STATUS`` shows every
       setting that the cells pass.
     - Ethernet port, receive delay
   * - ``PORT_STATUS[n]`` is read in the request that writes ``RX_DELAY[n]``
     - A read fewer than eight commands after the write can show the old
       setting with ``moving`` clear. Every later read shows the move.
     - top level, ``status_ports``
   * - A read-only request arrives while a request with a write waits
     - The read waits too and executes after it in the same write window.
     - none
   * - ``RX_DELAY`` is written while a frame arrives
     - The frame can be damaged and counted as an FCS error. Later frames
       are taken at the new setting.
     - Ethernet port, receive delay
   * - A core reset while the delay cells move
     - Target and cells return to 90 steps. The first read after the reset
       shows 90 in ``PORT_STATUS``.
     - none

Disagreements
-------------

Reading the RTL of this revision against the specification gives the
following differences. The tables above state the outcome of the RTL unless
they say otherwise.

* ``SKEW_WINDOW`` is latched when the sample numbering starts, which happens
  only after a core reset, and a core reset also returns the register to 8.
  A written value therefore never takes effect, while the specification
  says it applies after the next core reset.
* ``HB_PERIOD`` and ``SKEW_WINDOW`` are clamped on their own, so a period
  that is not larger than ``SKEW_WINDOW + 1`` can be written, against the
  rule in Skew buffer.
* The own IP address is the 32-bit sum of ``SOURCE_IP`` and the board
  address, which carries into the upper bytes when the last byte of
  ``SOURCE_IP`` is above 240.
* ``LINK_RESET`` holds the link's reset for one core cycle plus two to
  three word cycles, where Resets asks for 16 cycles of the domain's clock
  for every domain reset.
* ``LINK_RESET`` and the link reset of a clock switch are not sequenced.
  DOMAIN_RESET bits 0 and 1 are, but no crossing of the word clock sides
  reads their block flags, so the core ends of the link crossings learn of
  those resets through their synchronizers as before.
* The sequenced resets block the four crossing FIFOs, the RX side of each
  port's request path, the TX end of the ARP handshake and the port status.
  The settings copies, toggles and status synchronizers into a domain are
  not blocked, because they carry levels and not transfers.

Outcomes without a test
-----------------------

``DOMAIN_RESET`` is tested bit by bit with an access after each reset
(``doc/reset_tests.rst``, cases ``reset_*``), and the tracked ``PEDESTAL``
read by case ``pedestal_read``. These have no test:

===========================================================  =====================================================
Outcome                                                      Reason
===========================================================  =====================================================
``LINK_RESET`` while the link is training                    no scenario
``LINK_RESET`` together with a clock switch                  no scenario
False CRC or sync-loss count at a word-clock reset           no scenario
Stored packet cut on the wire by a port's own reset           no scenario
Counter ``74 + n`` read at the top level                      the Ethernet testbench counts the core pulses only
Unblocking after a watchdog reset of the RX domain           no scenario stops the clock at the top level
Far-end transfer in the loss-of-lock window                  no case loses lock with transfers in flight
``RETURN_STABLE`` written during a clean run                 the timing testbench keeps the reset value
Two ``PEDESTAL`` writes of one pad before one boundary       the engine scenario writes threshold and weight twice
Order of requests ending within 25 ns at different pins      the testbenches drive the core side
``SKEW_WINDOW`` write never taking effect                    no check reads the window in force
Payloads of 65 commands or of an odd byte count              the Ethernet testbench checks the drop only
Count restart while dropped frames are owed                  the cases restart the count only after a clock loss, whose forced frames carry another mask
Release check time under token-limited load                  no directed run yet
A core reset while the delay cells move                      no scenario
Status words read at the top level                           no top-level case yet
===========================================================  =====================================================
