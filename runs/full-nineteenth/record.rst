Placement and routing of b447e5e
=================================

The whole image with the port choice in three bits, the enable taken apart
from the port's own state, the data slot read only during a data frame, the
sync loss and clock switch tied to board samples, the lane's count of owed
epoch flips, the ASIC clock cells without reset, ``PORT_SHARE`` 204 and the
stored packet's request a core cycle behind its mask. ``make flow-full
FLOW_JOBS=4`` ran in a clean clone of ``b447e5e`` with Yosys 0.69 and
nextpnr-ecp5 0.11.1 (static placer, router1, one thread a seed), beside 9 to
12 simulation jobs at a lower priority on 15 cores. The RTL, constraints and
floorplan are unchanged after ``b447e5e``; later commits change the
testbench, the model's stimulus and the report check.

Packing gives 76,620 of 83,640 logic cells (91.6%, 75,528 on ``f5ea738``),
55,707 flip-flops, 1,567 LUT RAMs, 198 of 208 block RAMs and 72 multipliers.
Placement took 576 to 711 s a seed and routing 7,510 to 9,972 s.

=============  ======  ======  ======  ======  ======  ================
Clock (MHz)    Target  Seed 1  Seed 2  Seed 3  Seed 4  ``f5ea738``
=============  ======  ======  ======  ======  ======  ================
core_clk       80      95.2    88.4    87.7    95.1    74.4-94.4
tx_clk         125     129.1   129.2   135.0   135.2   121.5-127.1
word clock     100     111.2   119.7   114.2   118.0   113.4-121.9
rgmii_rxc[0]   125     135.0   141.7   141.6   150.4   134.6-142.2
rgmii_rxc[1]   125     172.6   171.7   143.9   174.4   140.1-168.4
rgmii_rxc[2]   125     157.4   158.3   148.1   167.6   136.8-156.5
osc_clk_in     40      164.7   160.5   169.5   155.9
=============  ======  ======  ======  ======  ======  ================

Every seed meets every clock with no hold violation, and ecppack packed a
bitstream on each. The release rule (every clock with hold on the committed
seed 1 and on at least one other, all four reported) is met. The report
check of the run judged every seed; ``flow/report.py --committed seed-1``,
which ``make flow-report`` now passes, was run afterwards on the same four
results::

  4 passed, 0 failed
  release rule: PASS, every clock met with hold on the committed seed-1 and on seed-2, seed-3, seed-4

The same check with runs 1 and 4 still routing failed with ``not reported:
seed-1, seed-4``, and with seed 2 alone with ``no run besides the committed
seed-2 meets every clock``.

The margin of 5% holds on every clock but ``tx_clk`` on seeds 1 and 2
(129.1 and 129.2 MHz against 131.25 MHz).

Crossings
---------

``make cdc-check`` on the four routed results::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 0.85 ns

The least margin is ``rgmii_rxc[1]`` to ``tx_clk``, 7.15 ns on seed 3
against 8.00 ns. ``core_clk`` to ``tx_clk``, which holds the stored packet's
request, mask and length (X72, X74), reaches 4.39 to 4.75 ns against 8.00 ns,
and ``tx_clk`` to ``core_clk`` (X73) 3.64 to 6.55 ns against 8.00 ns. The
five LUT RAM rows pass, the skew buffer's tag records at 6.88 to 8.74 ns
against 12.50 ns. ``make cdc-check-bad`` then rejected each of its bad inputs
(a bound cut below its figure, a missing row, a bound off the document, a
wrong header, a missing run, an unrouted log, an unparsed line, a report
without paths, a log and report that disagree, and the four LUT RAM cases).

Worst paths
-----------

- ``core_clk``: seed 1, 10.51 ns, 2.81 ns of it logic, the builder's cluster
  word into the line buffer write enable through a carry chain
  (``fb_write.sv``); seed 2, 11.31 ns, the result overflow flag into the line
  buffer write address; seed 3, 11.40 ns, the engine's pad table bank into
  its error flag.
- ``tx_clk``: seed 1, 7.75 ns, the resend FIFO write pointer into the
  dispatcher's candidate register; seed 2, 7.74 ns, the dispatcher's result
  read into the resend FIFO; seeds 3 and 4, 7.40 to 7.41 ns, a port's reply
  and ARP flags into the transmitter's header word and write count.

``placement.png`` shows seed 1 after routing.

Full-length cases
-----------------

``make top-full TOP_FULL_JOBS=8`` ran the 41 cases of ``make release`` on
``b447e5e`` beside the routing. 38 passed bit for bit, among them
``sync_loss_position_full``, ``sustained_occupancy_full`` (4,232 packets,
79.8/79.9/79.7% port load over its second half at a share of 204/256, 12
frames sent empty where allowed, no frame later than 285.6 us) and the
moved-boundary cases. ``ports_down_dead_link_full``, which simulates 52 ms,
was stopped unfinished. Two failed:

- ``moved_close_full`` lacked 208 packets of its last three frames: its
  repeated counts leave three frames after the last heartbeat message, and
  the run ended one period after that message. With the run end counted on
  from the last message (``51ad9a6``) it passes, 423 packets.
- ``clock_loss_early_full`` had one packet short by two clusters: the board
  dropped sample 508 of frame 0x3f1, the seventh sample before the first
  board sample after the switch, and the model kept it. The reference
  stopped on a sample start, the board's switch pulse came before the next
  sample started and the model's 275 ns after it. With the reference stopped
  100 ns into the sample (``3c76fc4``) it passes, and so do the five other
  full-length and seven short clock-loss cases.

Other release steps
-------------------

These ran on ``eda30fb``, whose RTL is that of ``b447e5e``:

- ``make top-coverage TOP_COV_JOBS=9``: the 43 short cases pass in the
  coverage build, and line coverage is 95.2% (4,628 of 4,862 lines) against
  the limit of 90%.
- The netlist smoke test on the synthesized netlist of ``b447e5e`` (the
  flow's ``tpc_top.json``), whole cases: ``zero_pedestals_full`` (12 packets,
  1,117 s) and ``pulses_20_sigma_full`` (91 packets, 1,451 s) pass.
- ``make top-fourstate``: ``9 of 9 ports never unknown after reset, 23 of 23
  frames sent, every reply right in 220 us``, and the three bad runs fail for
  their planted reasons.
