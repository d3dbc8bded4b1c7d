Full image, commit 892d97a
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``892d97a`` with an empty
``build/``. The commit registers the frame builder's sample compare of late
overflow markers in the prefetch, puts the line buffer write behind a
register stage, takes the store's RAM enables from registered flags and
removes the reset of the reference toggle. The image packs into 80,310 of
83,640 logic cells (96%), 55,995 flip-flops, 197 EBR and 40 multipliers.
Router1 finished on every seed in 5,156 to 6,614 s.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      79.09   87.22   81.55   74.09
``tx_clk``        125     121.65  116.50  118.98  112.26
word clock        100     117.19  111.50  115.74  107.72
``rgmii_rxc[0]``  125     130.82  129.70  130.33  129.03
``rgmii_rxc[1]``  125     156.20  150.58  160.62  165.32
``rgmii_rxc[2]``  125     161.66  174.52  127.76  156.86
``osc_clk_in``    40      170.27  158.78  153.21  156.03
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

The hold miss of commit ``88eb599`` is gone with the reset of the reference
toggle. The frame builder's pass decision, the worst ``core_clk`` path of
every seed of ``88eb599``, is no longer among the worst paths. ``tx_clk``
missed on every seed, so the release rule is not met and no bitstream was
packed.

Worst paths, traced through the routed netlist to the RTL::

  seed 1 core_clk 12.64 ns, routing 10.63: counter bank access index -> drained_1 (counter_bank.sv)
  seed 4 core_clk 13.50 ns, routing 11.48: the same path
  seed 1 tx_clk    8.22 ns, routing 6.20, 10 LUTs: transmitter state -> header byte -> stage_byte (eth_tx.sv)
  seed 2 tx_clk    8.58 ns, routing 6.08: descriptor FIFO pointer sync -> store push -> fill carry -> store flags
  seed 4 tx_clk    8.91 ns, routing 7.79: dispatcher held packet enable, one net from (24,89) to (72,21)

::

  ERROR: Max frequency for clock 'tx_clk': 121.65 MHz (FAIL at 125.00 MHz)
  ERROR: Max frequency for clock 'core_clk': 79.09 MHz (FAIL at 80.00 MHz)
  Info: Router1 time 5156.11s

Causes and fixes:

* ``core_clk``, seeds 1, 3 and 4. The counter bank chose the pending count of
  the drained counter with one 74-way choice. The pending counts lie beside
  their event sources all over the device, so the choice crossed it twice.
  Commit ``4b5f087`` splits the choice over the two cycles before the add.
* ``tx_clk``, seeds 1 and 3. The transmitter chose each header byte with a
  42-way choice in front of its output stage. Commit ``8bbe65e`` loads a
  header word a cycle ahead and takes the byte from it.
* ``tx_clk``, seed 2. The store's new flags were formed from the fill level's
  carry chain, which the late push from the descriptor FIFO reached. Commit
  ``4b5f087`` forms them from compares of the registered fill.
* ``tx_clk``, seed 4. The dispatcher's held packet is read at places far
  apart, and the placer spread its bits. Not fixed.

``make cdc-check`` on the four routed seeds::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.97 ns

``placement.png`` is seed 1 (engines, suppressors, link receivers, frame
builder and Ethernet ports in their own colours).
