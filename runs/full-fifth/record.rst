Fifth full build
================

This run took the whole design of commit ``f2c8e05`` through ``make
flow-synth flow-pack`` and ``make flow-pnr FLOW_SEEDS="1 2 3" FLOW_JOBS=3``
(Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, router1, real constraints,
no allow-fail option). The commit registers every handshake that the routed
worst paths of ``runs/full-fourth/record.rst`` had shown crossing the device
twice in one cycle:

* the frame builder registers its take of each suppressor's words, and the
  suppressor head grows from four to six words and shows four, so two words
  a cycle still pass;
* the derandomizer reads in blocks of 1K rows whose outputs are gated and
  registered beside each block and then ORed into a registered word, and
  the dispatcher registers its port outputs (read latency 3 instead of 1);
* each chain takes a registered copy of the settings;
* the link's eye choice registers the scan-result RAM output.

Fit
---

From ``pack.log``, against commit ``feded80`` of the fourth build:

============  ============  ============
Cell          ``feded80``   ``f2c8e05``
============  ============  ============
TRELLIS_COMB  71,885 (85%)  74,974 (89%)
TRELLIS_FF    52,414 (62%)  54,284 (64%)
TRELLIS_RAMW  1,358         1,358
DP16KD        197 of 208    197 of 208
MULT18X18D    40 of 156     40 of 156
============  ============  ============

Most of the 3,100 added logic cells are the derandomizer's 640 gated output
registers and the longer suppressor heads.

Routed clocks
-------------

Seeds 1 and 2 routed with router1 in 3,186 s and 3,174 s, after 13 to 14
minutes of placement. nextpnr stopped on the failed clocks, so no bitstream
was packed. No hold violation was reported. From ``pnr.log`` (MHz):

================  ======  ===========  ======  ======
Clock             Target  ``feded80``  Seed 1  Seed 2
================  ======  ===========  ======  ======
``core_clk``      80      70.7         91.7    62.7
``tx_clk``        125     83.4         105.2   91.3
word clock        100     86.7         105.7   97.2
``rgmii_rxc[0]``  125     117.2        118.2   132.0
``rgmii_rxc[1]``  125     160.9        130.7   142.5
``rgmii_rxc[2]``  125     147.6        153.1   172.5
``osc_clk_in``    40      158.4        160.0   171.1
================  ======  ===========  ======  ======

Seed 1 meets the core and word clocks for the first time, with 15% and 6%
to spare. Seed 3 had 14,144 arcs left after 4,635 s of routing, falling
slowly, and was stopped to free the machine.

Worst paths
-----------

* ``tx_clk``, both seeds. A port's ``port_up`` (seed 2, from
  ``g_port[1].port_unit.link_sync``) or the register block's port enable
  (seed 1) goes through the ``PORT_ENABLE`` gate into the dispatcher's
  round-robin choice, the resend queue and the descriptor store's ``move``,
  about 10 levels and 9 ns with three routes of 1 to 2 ns. The ports lie
  across the device from the dispatcher.
* ``core_clk``, seed 2. Inside suppressor 2: the pass count ``done_now``
  decides ``queue_pop``, the queue read pointer's carry chain and the event
  queue's read enable, which then runs 4.90 ns to the queue's block RAM at
  (69,82), 50 columns from the rest of the suppressor. Seed 1 has the same
  path inside suppressor 0 with the RAM nearby and meets the clock.
* Word clock, seed 2. The eye choice of link 0 reaches ``best_centre``
  through a carry chain, and the last route runs 35 rows down. Seed 1's
  worst is the word alignment of link 0, lane 0 (``slip_next`` to
  ``word_a``), spread over 20 rows.
* ``rgmii_rxc[0]``, seed 1. Port 0's receive registers at (9,78) to its
  receiver at (96,86), 4.08 ns of routing before eight levels of logic. The
  placer again put port 0's receiver on the right, far from its pins.

Clock crossings
---------------

``tools/check_crossings.py`` fails on both routed seeds::

  FAIL posedge core_clk -> posedge rgmii_rxc[0]: 8.220 ns in seed-1 exceeds the bound of 8.00 ns (X32 X39), path timing.sequence_unit.settings_TRELLIS_FF_Q_93 to g_port[0].port_unit.receiver.target_own_TRELLIS_FF_Q.DI
  FAIL posedge core_clk -> posedge rgmii_rxc[1]: 8.065 ns in seed-1 exceeds the bound of 8.00 ns (X32 X39), path timing.sequence_unit.settings_TRELLIS_FF_Q_93 to g_port[1].port_unit.receiver.target_own_TRELLIS_FF_Q.DI
  check_crossings: FAIL, 20 of 22 routed pairs within bound, 2 problems

Seed 2 fails the same way on all three ports (8.11 to 8.28 ns). These are
the network settings of crossing X39, which reach the receivers' address
compare through the address adder without a handshake (weakness 1 of the
crossing list). The fourth build passed with 0.04 ns to spare.

.. image:: placement.png

The picture is seed 1, drawn from ``routed.json`` with the colours of
``runs/full-fourth/record.rst``. The placer still groups the units by kind.

Next
----

* register the ports' ``pkt_ready``, ``pkt_sent`` and ``port_up`` at the
  dispatcher's input, and hold a port ineligible one cycle longer after its
  last word, so the ready flag it reads has passed the register;
* give the network settings the handshake that the crossing list proposes,
  with a copy in each port's clock;
* keep each chain's block RAMs and each port's receiver near their logic and
  pins with placement regions.

Not checked
-----------

* Seed 3 did not finish routing and seed 4 was not run, so the release rule
  of the committed seed and one of three others is not judged.
* No bitstream was packed.
