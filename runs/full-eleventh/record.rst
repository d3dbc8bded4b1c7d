Full image, commit 27dfe5f
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``27dfe5f`` in a clean clone
with an empty ``build/``, beside the other release checks of that commit
(``runs/release-run-2/record.rst``). Beyond ``4ce8692`` the commit holds the
A7 fix and four changes aimed at the routed paths of ``runs/full-tenth``:

* the dispatcher's late-resend check of the held packet goes through a
  register, and the frame's late flag is set a cycle earlier to make up for
  it;
* the held register loads under an inverted copy of its valid flag, and its
  drop and overflow flags are written without an enable or a set, because
  ``held_drop`` and one ``held`` bit, each a flip-flop with control signals
  of its own, had been placed 50 to 110 tiles from every reader on all
  three earlier commits;
* the transmitter's header word index is a counter of its own, so no
  subtraction lies in front of the word choice;
* the settings copy of each domain loads under a registered enable.

The image packs into 81,338 of 83,640 logic cells (97.2%), 56,325
flip-flops, 197 of 208 block RAMs and 40 multipliers. Router1 finished on
every seed in 7,018 to 7,952 s, with the machine running the release
simulations beside it.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      85.06   88.25   87.92   91.72
``tx_clk``        125     118.71  125.68  116.73  128.07
word clock        100     103.76  107.28  111.45  109.95
``rgmii_rxc[0]``  125     131.75  133.08  117.74  116.58
``rgmii_rxc[1]``  125     157.75  174.70  156.94  159.87
``rgmii_rxc[2]``  125     159.80  158.15  149.95  153.14
``osc_clk_in``    40      158.43  161.55  166.92  165.59
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

Seed 2 meets every clock with hold, for the first time on any commit, and
ecppack packed its bitstream (2,384,371 bytes, not committed). ``tx_clk``
passes on seeds 2 and 4, but seed 4 misses ``rgmii_rxc[0]``. The release
rule needs two seeds, the committed seed 1 among them, so it is still not
met.

::

  Info: Max frequency for clock 'tx_clk': 125.68 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 88.25 MHz (PASS at 80.00 MHz)
  Info: Router1 time 7350.51s

None of the earlier worst paths came back. The worst failing paths, traced
through the routed netlist to the RTL::

  seed 1 tx_clk        8.43 ns, routing 6.08: descriptor FIFO pointer sync -> store fill -> store_crowded carry chain
  seed 3 tx_clk        8.57 ns, routing 7.27: port 1 link_sync -> ARP acknowledge -> request done_toggle
                       enable, one net from (77,86) to (93,26)
  seed 4 tx_clk        7.81 ns: dispatcher tail -> order issue -> quiet -> stream end
  seed 3 rgmii_rxc[0]  8.49 ns, routing 7.20: IDDR data register (5,44) -> receiver at (14,74) -> payload
                       word enable at (3,54)
  seed 4 rgmii_rxc[0]  8.58 ns, routing 7.28: the same path

Port 0's receiver is split between its pins near row 44 and a second group
of cells 30 rows away, so the in-band status and frame checks cross that gap
twice. A register stage behind the DDR input registers, and registered
enables for the request toggle and the store's crowded flag, are the next
changes. ``tx_clk`` now misses by 4 to 7% on two seeds, against 2 to 19% on
``4ce8692``.

``make cdc-check`` on the four routed seeds failed on the crossing list
itself: row X57, added with the A7 fix, spread one field over two lines,
which the check does not parse. Every routed pair was within bound. With the
row on one line (commit ``9068808``) the same routed seeds give::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.67 ns

``placement.png`` is seed 1.
