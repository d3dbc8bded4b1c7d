Ethernet port and link receiver area
====================================

The whole design on ``78146fe`` needed 81,779 of 83,640 TRELLIS_COMB after
packing. We took logic off the three Ethernet ports and the eight link
receivers without a change of function. Every step kept the cycle
behaviour at the ports of ``link_rx``. The training reports of
``make link-test`` are the same line for line as on ``78146fe``, so every
lane takes the same delay, slip and number of cycles.

Causes and fixes
----------------

* Link writer pad select (``link_rx``). The writer chose one of eight
  40-bit halves with an AND-OR of eight terms, about 200 LUTs per link. Each
  half is now taken into a register of its own in the cycle that it is
  picked and cleared otherwise, so the select is an OR of eight registers
  and the clear is the flip-flop reset. This costs 320 flip-flops per link.
  A testbench check compares every held half with the lane's pads.
* Short counters (``lane_rx``, ``link_rx``). The tap, word index, hunt count,
  expected tag and eye setting were ``+ 1`` on carry chains of three or four
  CCU2C, and the packer adds a feed-in and a feed-out cell to each. They
  count through ``ripple_up`` in ``tpc_pkg``, which maps to LUTs. The eye
  setting, its read address and the setting ahead share one increment.
* Constant compares. Yosys turns ``>=`` and ``<`` against a constant into a
  subtraction on a carry chain. ``at_least`` in ``tpc_pkg`` forms the same
  compare as a ripple of ANDs and ORs. It is used for the sweep delay of
  ``link_rx``, the length and offset checks of ``eth_rx``, the slot and
  body limits of ``eth_tx`` and the reply fill of ``eth_request``.
* Lane word mux (``lane_rx``). The fifth field served only the word after a
  later shift from slip 3, which is a bubble and is never read.
* IPv4 header checksum (``eth_tx``, ``eth_rx``). The transmitter had six
  20-bit adders, one per preamble byte. One adder now sums the constant
  words, the identification and both addresses, which are read through the
  header word register in the preamble, and then folds the carries. The
  receiver sums and folds with one adder as well.
* Transmitter word choices (``eth_tx``). The header words pick the frame
  kind word by word, so the words that both headers share need no second
  mux, and the payload source is a registered two-bit select.
* Delay control (``rx_delay_control``). The setting steps up or down with
  one adder instead of two.

Timing
------

The first eth-pnr run after the checksum and compare steps gave 160.93 MHz
on ``tx_clk``, against 187.55 MHz before. The worst path was a slot RAM
output to its fabric copy register::

  Info:   clk-to-q  4.26  4.26 Source transmitter.g_slot[0].slot_ram.mem.0.0.DOB13
  Info:    routing  1.95  6.21 Net transmitter.slot_word[31] (35,22) -> (35,2)

Nothing but routing follows the block RAM output on that path, so its
length is left to the placer. The slot RAMs and the reply RAM are now read
through the block's own output register (``sdp_ram_outreg``), which takes
the place of the copy register with the same latency. This costs one more
DP16KD per RAM, three per port, and brings ``tx_clk`` to 191.28 MHz.

Result
------

``link_rx`` figures are from ``make link-stat``, ``eth_port`` figures from
the stat of ``make eth-synth``. LUT equivalents are LUT4 + 2 CCU2C +
4 DPR16X4 for the link and LUT4 + 2 CCU2C + 6 DPR16X4 for the port.
TRELLIS_COMB is from the out-of-context nextpnr runs (``make link-pnr``,
``make eth-pnr``), which pack one link with its fit wrapper and one port.

=================================  ==========  ==========
Link receiver, per link            78146fe     This run
=================================  ==========  ==========
LUT4                               1412        1402
CCU2C                              85          16
TRELLIS_FF                         1385        1705
LUT equivalents                    1582        1434
TRELLIS_COMB (nextpnr)             1976        1751
word_clk, seed 1                   151.10 MHz  155.59 MHz
word_clk, seed 2                   152.77 MHz  149.72 MHz
=================================  ==========  ==========

=================================  ==========  ==========
Ethernet port, per port            78146fe     This run
=================================  ==========  ==========
LUT4                               1569        1522
CCU2C                              246         139
TRELLIS_DPR16X4                    18          18
TRELLIS_FF                         1615        1521
DP16KD                             4           7
LUT equivalents                    2169        1908
TRELLIS_COMB (nextpnr)             2343        2018
tx_clk, seed 1                     187.55 MHz  191.28 MHz
tx_clk, seed 2                     191.06 MHz  185.05 MHz
rgmii_rxc, seed 1                  166.67 MHz  187.65 MHz
rgmii_rxc, seed 2                  165.29 MHz  186.46 MHz
core_clk, seed 1                   241.08 MHz  240.85 MHz
core_clk, seed 2                   262.33 MHz  245.88 MHz
=================================  ==========  ==========

Over eight links and three ports this is 1,184 + 783 LUT equivalents
and 1,800 + 975 TRELLIS_COMB out of context. The whole design, synthesized
and packed (``make flow-synth flow-pack``), needs 78,228 TRELLIS_COMB
against 81,779 on ``78146fe``::

  Info: 	              DP16KD:     207/    208    99%
  Info: 	          TRELLIS_FF:   62204/  83640    74%
  Info: 	        TRELLIS_COMB:   78228/  83640    93%

The nine extra DP16KD leave one block free. We also tried both slots in
one RAM of 1,024 words, which needs only one extra DP16KD per port and 13
LUT equivalents fewer. Its ``tx_clk`` on seed 1 was 176.37 MHz, below the
187.55 MHz of ``78146fe``, with the reply RAM's write enable from the reply
FIFO as the worst path, so it was not kept.

Checks
------

``make link-test`` (seeds 1 and 2 with the planted pad fault) and
``make link-xcheck`` passed after every link step, and ``make eth-test``
(seeds 1 and 2, the reset run and both planted faults) after every port
step, with the same pass counts as on ``78146fe`` (35,122, 35,320 and
3,017). ``link-xcheck`` could not build on ``78146fe``, because Icarus
refuses the variable index into a packed array of ``zs_shown_word``, which
has since moved out of the package into the suppressor testbenches.

The held-half check of ``link_rx`` and the header word and checksum operand
checks of ``eth_tx`` were each seen to fail on a copy of the design with a
planted fault (one pad bit flipped in a held half, the identification word
fetched from the wrong header word).

Not run here: the whole-chip place and route, the top-level cases and the
netlist smoke test. The out-of-context figures move by 10 to 25 MHz
between small changes of the netlist, because the worst paths are mostly
routes, so a gain or loss of that size is a placement result more than a
property of the RTL.

Block RAM output register withdrawn
-----------------------------------

With 207 of 208 DP16KD the whole image no longer places. On ``3314789``
the static placer's strict legaliser ran 25 minutes on each of four seeds
without finishing (``Strict legalising 87074 cells...``, where
``a462b98`` at 198 blocks took under eight minutes), and the HeAP placer
stops at once::

  ERROR: Failed to expand region (0, 0) |_> (126, 95) of 207 DP16KDs

Commit ``f96b14a`` therefore reads the slot and reply RAMs through the
fabric copy register again. The image is back at 198 DP16KD, with 75,260
TRELLIS_COMB (90%) and 62,396 flip-flops after packing, and ``make
eth-test`` passes. The port's out-of-context ``tx_clk`` returns to the
161 to 168 MHz of the step before the output register, above the aim of
166.7 MHz on one seed only.
