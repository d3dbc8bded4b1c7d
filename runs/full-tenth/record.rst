Full image, commit 4ce8692
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``4ce8692`` with an empty
``build/``. Beside the changes routed in ``8bbe65e`` it holds the counter
bank's two-step choice, the store flags from the registered fill, the fixes
of design review rows A1, A2 and A4, the register reply kept across a
receiver reset, the reset release after each domain's own PLL and one
synchronizer per PLL lock. The image packs into 81,039 of 83,640 logic cells
(96.9%) and 56,230 flip-flops. Router1 finished on every seed in 6,187 to
7,661 s.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      83.56   90.43   88.70   89.17
``tx_clk``        125     109.72  120.34  122.94  101.14
word clock        100     104.30  112.70  115.40  106.20
``rgmii_rxc[0]``  125     141.60  138.00  140.70  131.40
``rgmii_rxc[1]``  125     145.50  160.10  161.10  162.40
``rgmii_rxc[2]``  125     162.20  121.71  161.20  161.50
``osc_clk_in``    40      160.80  162.30  158.50  164.80
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

``core_clk`` is met on every seed again, and the counter bank is gone from
the worst paths. ``tx_clk`` misses on every seed, and ``rgmii_rxc[2]`` on
seed 2, so the release rule is not met and no bitstream was packed.

Worst paths, traced through the routed netlist to the RTL::

  seed 1 tx_clk   9.11 ns, routing 7.71, 4 LUTs: dispatcher held packet enable, one net from (31,81) to (76,28)
  seed 4 tx_clk   9.89 ns, routing 8.23: dispatcher held_drop -> cut_ready
  seed 2 tx_clk   8.31 ns, routing 5.83: port 0 header word index -> header word
  seed 3 tx_clk   8.13 ns, routing 5.65: the same path
  seed 1 core_clk 11.97 ns, routing 10.49: engine 2 table request -> pad table LUT RAM write
  seed 4 core_clk 11.22 ns, routing 9.20: builder frame FIFO read place -> write side control

::

  ERROR: Max frequency for clock 'tx_clk': 109.72 MHz (FAIL at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 83.56 MHz (PASS at 80.00 MHz)
  Info: Router1 time 6186.98s

Three runs in a row now leave ``tx_clk`` with the same two kinds of path.
The dispatcher's held packet has bits read far from the dispatcher, so its
load enable and the late-resend check in front of it cross half the device.
The transmitters' header word index is a carry chain and a 16-way choice,
whose few LUTs spread out at 96.9% fill. Neither path gains from fewer
logic levels alone. The held packet needs a registered copy beside each far
reader, and the whole image needs to shrink, so that the placer can keep each
unit together.

``make cdc-check`` on the four routed seeds::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.64 ns

``placement.png`` is seed 1.
