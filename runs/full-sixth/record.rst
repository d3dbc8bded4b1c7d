Sixth full build
================

These runs took the whole design through ``make flow-full``'s steps with the
floorplan of ``doc/floorplan.rst`` (Yosys 0.69, nextpnr-ecp5 0.11.1, static
placer, router1, real constraints, no allow-fail option), on two netlists:

* commit ``a918ec5`` (the fifth build's handshakes plus the dispatcher's
  registered port flags), placed with the floorplan of commit ``7e55563``,
  seeds 1 to 3;
* commit ``1d0aa5f``, which adds the packet-by-packet row release, the
  suppressor's owed overflow markers for four frames and the network settings
  handshake (X38, X39), seeds 1 to 4.

The machine ran up to eleven place-and-route jobs and several simulations at
once, so the run times below are long.

Fit
---

From ``pack.log``:

=================  ===============  ===============  ===============
Cell               ``f2c8e05``      ``a918ec5``      ``1d0aa5f``
=================  ===============  ===============  ===============
TRELLIS_COMB       74,974 (89%)     75,120 (89%)     75,642 (90%)
TRELLIS_FF         54,284 (64%)     54,296 (64%)     54,946 (65%)
TRELLIS_RAMW       1,358            1,358            1,425
DP16KD             197 of 208       197 of 208       197 of 208
MULT18X18D         40 of 156        40 of 156        40 of 156
=================  ===============  ===============  ===============

Routed clocks, commit ``a918ec5``
---------------------------------

Placement took 15 to 19 minutes (SA refinement 898 to 1,114 s) and router1
3,173 to 3,781 s. nextpnr stopped on the failed clocks, so no bitstream was
packed. No hold violation was reported. From ``pnr.log`` (MHz):

================  ======  ======  ======  ======
Clock             Target  Seed 1  Seed 2  Seed 3
================  ======  ======  ======  ======
``core_clk``      80      81.3    81.2    84.7
``tx_clk``        125     111.0   98.5    115.5
word clock        100     105.3   105.1   99.1
``rgmii_rxc[0]``  125     132.4   91.4    147.4
``rgmii_rxc[1]``  125     156.6   152.5   127.1
``rgmii_rxc[2]``  125     163.3   149.4   144.2
``osc_clk_in``    40      159.6   162.3   158.8
================  ======  ======  ======  ======

Seed 1 meets every clock but ``tx_clk``. The worst paths:

* ``tx_clk``, seed 1 (9.01 ns). The retirement of the oldest frame reads
  its rows from the dispatcher's frame ring (distributed RAM) and decides
  the free FIFO's write through its full flag, nine levels. Commit
  ``1d0aa5f`` replaces this release logic.
* ``tx_clk``, seed 2 (10.15 ns). A derandomizer block at (96,82) drives its
  gated output register at (16,26), 5.89 ns of routing after the block
  RAM's 4.26 ns clock to output. The placer put the register beside the OR
  tree and not beside its block.
* ``tx_clk``, seed 3 (8.66 ns). Inside port 2's transmitter, from
  ``pkt_ready`` to ``pkt_sent``, nine levels within 8 tiles.
* ``core_clk``, seeds 1 and 3 (12.3 and 11.8 ns). Inside suppressor 7, the pass count
  ``done_now`` through ``queue_pop`` and the queue read pointer to the event
  queue's block RAM, which the floorplan anchored 45 rows from the logic
  (2.1 to 2.5 ns route).
* Word clock, seed 3 (10.09 ns). The eye choice of link 5, through the carry
  chain of ``next_shift_total`` into the enable of ``best_centre``.
* ``rgmii_rxc[0]``, seed 2 (10.94 ns). Port 0's receiver to its stage RAM's
  write data register, which sits beside the stage RAM at (99,3), 6.40 ns
  away.

The crossing check fails on every seed, on the network settings into the RX
clocks (8.17 to 8.81 ns against 8 ns) and on seed 3 also into ``tx_clk``
(9.00 ns), as in the fifth build. Commit ``1d0aa5f`` adds the handshake.

Routed clocks, commit ``1d0aa5f``
---------------------------------

Placement took 14 to 16 minutes (SA refinement 864 to 968 s) and router1
3,523 to 3,711 s. nextpnr stopped on the failed clocks, so no bitstream was
packed. No hold violation was reported. From ``make flow-report``'s summary
(MHz):

================  ======  ======  ======  ======  ======
Clock             Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      86.6    80.5    84.0    87.7
``tx_clk``        125     109.3   99.4    106.6   100.7
word clock        100     106.6   103.5   110.5   106.3
``rgmii_rxc[0]``  125     157.5   156.2   150.9   137.1
``rgmii_rxc[1]``  125     147.5   144.7   125.0   130.0
``rgmii_rxc[2]``  125     152.5   163.9   149.5   160.1
``osc_clk_in``    40      160.9   157.8   166.7   167.1
================  ======  ======  ======  ======  ======

Every clock but ``tx_clk`` is met on seeds 1, 2 and 4. Seed 3 also misses
``rgmii_rxc[1]`` by 0.05 MHz (8.00 ns), through port 1's receiver from its
IPv4 decode to the request word count, spread over 15 columns.

On all four seeds the worst ``tx_clk`` path is the new row release of the
dispatcher, 9.15 ns on seed 1: the oldest place's done flag (a 32-way
choice), the read of its row count from distributed RAM and the sum into
``rows_owed``, with routes of 0.9 to 2.1 ns between them. The sum can take
the count a cycle later. The other worst paths:

* ``core_clk`` (seed 1, 11.55 ns): suppressor 7's pass count to its event
  queue's read enable, with the block RAM still anchored 46 rows from the
  logic (2.30 ns route), as in commit ``a918ec5``.
* Word clock (seed 1, 9.38 ns): link 3's eye choice, the carry chain of
  ``next_shift_total`` into the enable of ``best_centre``.

The crossing check passes on all four seeds::

  check_crossings: PASS, 22 routed pairs within bound over 4 runs, least margin 1.81 ns

With the handshake the network settings reach the RX clocks in 2.0 to
4.8 ns, and ``core_clk`` to ``tx_clk`` takes 2.4 to 4.6 ns.

.. image:: placement.png

The picture is seed 1 of commit ``1d0aa5f``, drawn from ``routed.json`` with
the colours of ``runs/full-fourth/record.rst``. Each engine now lies beside
its link receivers on its own side and the suppressors further in, where the
fifth build had the engines in the middle and the suppressors on the left.

Next
----

* register the row count of a released place before it is summed into
  ``rows_owed``. Commit ``826968c`` does this, and out of context
  (``make fb-timing``, seeds 1 and 2) the frame builder's TX side rises from
  106.5 and 107.6 MHz to 123.1 and 123.4 MHz. It is not yet routed in the
  full image;
* use the block RAM output register of the derandomizer blocks
  (``REGMODE`` set to ``OUTREG`` on an instantiated ``DP16KD``), because
  the placer can put a fabric register far from its block, and
  pipeline the transmitter's ``pkt_ready`` to ``pkt_sent`` logic, the next
  ``tx_clk`` paths of commit ``a918ec5``;
* anchor each suppressor's event queue RAM next to its logic and each
  port's stage RAM beside its receive pins (variant K of
  ``runs/floorplan-first/record.rst``);
* split the eye choice's carry chain from the enable of the best run.

Not checked
-----------

* No seed meets every clock, so no bitstream was packed, and the release
  rule of the committed seed and one of three others is not met.
* Commit ``a918ec5`` was not run on seed 4.
* The placement of commit ``1d0aa5f`` was not dumped, so no long-net list
  was made for it.
