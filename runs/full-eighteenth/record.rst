Placement and routing of f5ea738
================================

The first whole image since ``a462b98`` that places and routes. After the pair
reductions of the engine, the suppressor and the link receiver, packing gives
23,243 flip-flops paired with LUTs (26,675 before), 75,528 of 83,640 logic
cells (90%) and 198 of 208 block RAMs. ``make flow-full FLOW_JOBS=4`` ran in a
clean clone of ``f5ea738`` with nextpnr-ecp5 0.11.1 (static placer, router1).
Every seed legalised within about ten minutes and routed in roughly one to
two hours.

=============  ======  ======  ======  ======  ======
Clock (MHz)    Target  Seed 1  Seed 2  Seed 3  Seed 4
=============  ======  ======  ======  ======  ======
core_clk       80      74.4    90.3    94.4    91.8
tx_clk         125     124.2   121.5   127.1   122.7
word clock     100     115.1   118.9   113.4   121.9
rgmii_rxc[0]   125     134.6   142.2   136.5   141.5
rgmii_rxc[1]   125     168.1   168.4   157.2   140.1
rgmii_rxc[2]   125     156.5   136.8   137.0   149.0
=============  ======  ======  ======  ======  ======

Hold is met on every seed. Seed 3 meets every clock and packed a bitstream.
The other three miss ``tx_clk``, and seed 1 also misses ``core_clk``, so the
release rule is not met, and no seed has the margin of 5% on every clock. The
flow's report step fails on these misses, as it must. ``cdc-check`` was not
run on these results.

Worst paths
-----------

Seed 1, ``core_clk``, 13.44 ns, 1.08 ns of it logic::

  start network.update_..._TRELLIS_FF_Q [49, 13]
  route 4.97 [49, 13]->[83, 84]
  route 5.16 [88, 87]->[49, 13] net network.update
  end   network.update_..._TRELLIS_FF_Q [49, 13]

The network settings unit compares 132 wanted bits with its hold register and
uses the result as the enable of the hold register, and the placer spreads
these flip-flops between the register block and the three ports. Seed 3,
``core_clk``, 10.59 ns: the builder's owed-run table read into the line buffer
write enable. Seeds 1 and 3, ``tx_clk``, 7.87 to 8.05 ns: the descriptor FIFO
pointer synchronizer into the dispatcher store's ``fill_next``, with 1.0 to
1.25 ns hops across 20 columns.

Changes made from these paths
-----------------------------

Commit ``eac7c1a`` registers the network settings compare, the status
snapshot's request and compare on the word clock, the port receiver's take of
the sender address, and the builder's loss strobes. These were chosen from a
distance-based estimate of the seed 1 placement, made before the routed report
existed, and the worst routed path of seed 1 is the first of them. A register
on the reply words into the reply RAM was tried and withdrawn, because it put
a LUT RAM output into a flip-flop on the other clock, which
``tools/check_slice_pairs.py`` refuses (99 clashes). None of these changes has
been placed or routed, and the owed-table and descriptor FIFO paths are not
changed.

``placement.png`` shows seed 1 after placement.
