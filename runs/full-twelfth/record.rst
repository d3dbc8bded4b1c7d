Full image, commit 5c35363
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``5c35363`` in a clean clone
with an empty ``build/``. Beyond ``27dfe5f`` it holds the smaller frame
builder (frame queue in one block RAM, sample compares a cycle ahead, masks
in the frame records), the done-count fix of design review A8 and the
synchronizers that start at their reset value. The image packs into 79,298
of 83,640 logic cells (94.8%, from 97.2%), 56,671 flip-flops and 198 of 208
block RAMs. Router1 finished in 3,611 to 4,991 s, against 7,018 to 7,952 s
on ``27dfe5f`` with more load beside it.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      91.92   95.05   85.11   90.82
``tx_clk``        125     119.29  132.08  131.25  132.63
word clock        100     114.23  104.26  116.92  114.04
``rgmii_rxc[0]``  125     139.98  126.90  119.10  131.25
``rgmii_rxc[1]``  125     146.84  159.62  163.64  153.92
``rgmii_rxc[2]``  125     170.07  144.01  151.68  155.30
``osc_clk_in``    40      162.10  159.97  163.35  161.73
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

Seeds 2 and 4 meet every clock with hold, and ecppack packed both
bitstreams (2,386,689 bytes each, not committed). The committed seed 1
misses ``tx_clk`` by 4.6% and seed 3 misses ``rgmii_rxc[0]`` by 4.7%, so
the release rule, which needs the committed seed, is still not met.

::

  Info: Max frequency for clock 'tx_clk': 132.63 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 90.82 MHz (PASS at 80.00 MHz)
  ERROR: Max frequency for clock 'tx_clk': 119.29 MHz (FAIL at 125.00 MHz)

The two failing paths, traced through the routed netlist to the RTL::

  seed 1 tx_clk        8.38 ns, routing 6.55: port 2 pkt_sent -> slot shift -> dispatcher
                       decision chain (quiet, load, discard) -> state
  seed 3 rgmii_rxc[0]  8.40 ns, routing 7.10: IDDR data register (4,56) -> receiver decode at
                       (11,78) and (10,87) -> payload word enable at (4,59)

The receiver path is the one of ``27dfe5f``: the decode of ``rx_data``
that feeds the link status and the frame checks lies 25 to 30 rows from the
pins, and the payload word enable comes back to them. Registering that
decode from the stage before ``rx_data``, and splitting the dispatcher's
one-cycle choice among assign, load, discard and intake, are the next
changes. Neither is built. The tip's registered request acknowledge
(``2b6593e``) is not in this run.

``make cdc-check`` on the four routed seeds::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.39 ns

``placement.png`` is seed 1.
