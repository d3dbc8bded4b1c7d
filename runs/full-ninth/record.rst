Full image, commit 8bbe65e
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``8bbe65e`` with an empty
``build/``, beside the run of ``892d97a``. It adds the transmitter's header
word register to that commit. The image packs into 80,512 of 83,640 logic
cells (96%) and 56,091 flip-flops. Router1 finished on every seed in 5,374 to
7,308 s.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      83.58   88.43   91.09   92.60
``tx_clk``        125     103.99  105.82  113.91  122.41
word clock        100     113.40  117.63  109.70  117.40
``rgmii_rxc[0]``  125     128.90  132.28  120.93  128.00
``rgmii_rxc[1]``  125     133.00  128.30  161.30  129.70
``rgmii_rxc[2]``  125     166.40  147.02  140.70  158.80
``osc_clk_in``    40      152.30  164.45  167.60  152.00
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

``core_clk`` is met on every seed for the first time since commit ``1d0aa5f``,
with 4% to 16% to spare. ``tx_clk`` misses on every seed, and
``rgmii_rxc[0]`` on seed 3, so the release rule is not met and no bitstream
was packed.

Worst paths, traced through the routed netlist to the RTL::

  seed 1 tx_clk   9.62 ns, routing 8.14: dispatcher held_drop -> stream end -> token bucket take
  seed 2 tx_clk   9.45 ns, routing 7.80: the same path, one net from (66,39) to (25,90)
  seed 3 tx_clk   8.78 ns, routing 6.44: builder TX reset -> store flags
  seed 4 tx_clk   8.17 ns, routing 6.01: port 1 header word index -> header word
  seed 2 core_clk 11.31 ns, routing 8.50: merge queue cluster length -> packet room -> write step
  seed 1 core_clk 11.96 ns: network settings update

::

  ERROR: Max frequency for clock 'tx_clk': 103.99 MHz (FAIL at 125.00 MHz)
  Info: Max frequency for clock 'core_clk': 83.58 MHz (PASS at 80.00 MHz)
  Info: Router1 time 6497.84s

The ``tx_clk`` paths have five to nine LUTs and 6 to 8 ns of routing. The
dispatcher's held packet is read by the token buckets, the stream and the
frame records, and at 96% fill the placer spreads its bits across the device.
Paths of two to four LUTs with one net across half the device are now the
limit, on both the TX side of the frame builder and the transmitters, so
further logic cuts gain little until the fill falls. The late-resend check
on the held packet (``frame_late``), added after ``88eb599``, lies on the
worst path of seeds 1 and 2.

``make cdc-check`` on the four routed seeds::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.17 ns

``placement.png`` is seed 1.
