Placement and routing of 04f5d3f
=================================

The whole image with the three mends of review rows A31 to A33: no tag sweep
while a link's ``restart`` is high, the earlier loss slot kept while a loss
is pending, and no pad read of a stale sample. ``make flow-full
FLOW_JOBS=4`` ran in a clean clone of ``04f5d3f`` with Yosys 0.69 and
nextpnr-ecp5 0.11.1 (static placer, router1, one thread a seed), beside
simulation jobs at a lower priority on 15 cores. Later commits change the
testbench, the cases, the documents and one Verilator lint comment in
``rtl/sequencer.sv`` (``7fe0544``); the logic, the constraints and the
floorplan are those of ``04f5d3f``.

Packing gives 76,789 of 83,640 logic cells (91.8%, 76,620 on ``b447e5e``),
55,707 flip-flops, 1,567 LUT RAMs, 198 of 208 block RAMs and 72 multipliers.
Placement took 408 to 612 s a seed and routing 5,394 to 9,677 s.

=============  ======  ======  ======  ======  ======  ================
Clock (MHz)    Target  Seed 1  Seed 2  Seed 3  Seed 4  ``b447e5e``
=============  ======  ======  ======  ======  ======  ================
core_clk       80      91.6    92.5    86.6    89.9    87.7-95.2
tx_clk         125     140.8   120.4   137.4   132.6   129.1-135.2
word clock     100     111.7   115.2   111.0   109.7   111.2-119.7
rgmii_rxc[0]   125     138.8   144.4   142.8   148.5   135.0-150.4
rgmii_rxc[1]   125     158.6   162.8   166.4   160.4   143.9-174.4
rgmii_rxc[2]   125     161.5   142.6   156.5   168.7   148.1-167.6
osc_clk_in     40      161.2   161.1   165.6   159.4
=============  ======  ======  ======  ======  ======  ================

No seed has a hold violation. Seeds 1, 3 and 4 meet every clock and
ecppack packed a bitstream on each; seed 2 misses ``tx_clk`` (120.35 MHz),
so nextpnr exited with status 1 and no bitstream was packed for it. The
report check::

  FAIL seed-2: tx_clk reaches 120.35 MHz, needs 125.00 MHz
  3 passed, 1 failed
  release rule: PASS, every clock met with hold on the committed seed-1 and on seed-3, seed-4

The margin of 5% holds on every clock of seeds 1, 3 and 4 (``tx_clk``
132.6 MHz at the least against 131.25 MHz, ``core_clk`` 86.6 MHz against
84 MHz).

Crossings
---------

``make cdc-check`` on the four routed results::

  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.08 ns

The least margin is ``rgmii_rxc[2]`` to ``tx_clk``, 5.92 ns on seed 1
against 8.00 ns. ``core_clk`` to ``tx_clk`` reaches 3.72 to 5.65 ns and
``tx_clk`` to ``core_clk`` 3.90 to 5.41 ns against 8.00 ns. The five LUT RAM
rows pass, the skew buffer's tag records at 7.26 to 8.85 ns against
12.50 ns. ``make cdc-check-bad`` then rejected each of its 17 bad inputs.

Worst paths
-----------

- ``core_clk``: seed 1, 10.91 ns, 2.95 ns of it logic, a suppressor's queue
  pop into its queue RAM's clock enable (``zero_suppressor.sv``); seed 2,
  10.81 ns, the builder's cluster register into the packet row count through
  a carry chain (``fb_write.sv``); seed 3, 11.54 ns, the line buffer write
  stage into the builder's pass step; seed 4, 11.12 ns, a suppressor's
  queue read pointer into its owed-sample LUT RAM.
- ``tx_clk``: seeds 1 to 3, 7.10, 8.31 and 7.28 ns, port 0's packet-ready
  flag through the dispatcher's stream end and the descriptor FIFO's write
  pointer into the TX store's fill count, a carry chain at the end; on seed
  2 it has 5.78 ns of routing. Seed 4, 7.54 ns, port 2's stage enable into
  its write count. None of these paths changed after ``b447e5e``.

``placement.png`` shows seed 1 after routing.

Cases and other release steps
-----------------------------

These ran on ``7fe0544`` (logic of ``04f5d3f``) unless named otherwise:

- ``make test`` through ``.ci/run`` in a clean clone with an empty HOME and
  15 jobs, partly beside the last place-and-route run: 27 of 27 checks in
  1,118 s, ``top-test`` 1,057 s over 45 short cases. On ``146b425``, with
  the machine otherwise idle, 27 of 27 in 1,086 s.
- ``make top-coverage TOP_COV_JOBS=4``: the 45 short cases pass in the
  coverage build, and line coverage is 95.2% (4,638 of 4,871 lines) against
  the limit of 90%.
- The netlist smoke test on the synthesized netlist of ``04f5d3f`` (the
  flow's ``tpc_top.json``), whole cases: ``zero_pedestals_full`` (12
  packets, 1,085 s) and ``pulses_20_sigma_full`` (91 packets, 1,362 s)
  pass.
- ``make top-fourstate``: ``9 of 9 ports never unknown after reset, 23 of
  23 frames sent, every reply right in 220 us``, and the three bad runs fail
  for their planted reasons.
- The new full-length cases, on ``0a8edd9`` before the testbench's sweep
  check was added: ``sync_loss_sweep_full`` (66 packets, 2,474 s),
  ``switch_after_loss_full`` (174 packets) and ``moved_close_repeat_full``
  (546 packets, 3,047 s) pass bit for bit. ``sync_loss_sweep``, the case of
  ``make sync-sweep``, passes on the same testbench, 295 packets.

``make top-full TOP_FULL_JOBS=14`` then ran the 39 older full-length cases
of ``make release`` but ``sustained_occupancy_full`` (2.5 h) and
``ports_down_dead_link_full`` (52 ms simulated) on ``146b425`` (logic of
``04f5d3f``, the testbench with its sweep check): 39 of 39 pass bit for bit,
the longest in 2,206 s. Those two cases were not rerun on this RTL.

Tests before the mends
----------------------

On the RTL of ``ae85c58`` (before ``04f5d3f``), with trace prints added to
the link receiver and the skew buffer: ``sync_loss_sweep`` had three packets
wrong (frames 0x4a1, 0x4c6 and 0x4eb, where the sweep had cleared the last
or the second last good sample of links 4, 5 and 6), ``moved_close_repeat``
stopped on ``sdp_ram: read and write of address 152 in one cycle`` in
``g_asic[6].skew.u_pads``, and the testbench's sweep check of ``0a8edd9``
stopped ``sync_loss_position`` and ``retraining_link`` at the first sync
loss. With the testbench of ``af86ea2``, ``switch_after_loss`` had frame
0x419 with the mask 0x10 where 0x12 was due. The traces showed that at the
testbench's ASIC latency of 150 ns a link's sweep slot lies 0 or 1 slots
(modulo 8) below that of the fourth bad frame, while the two good records
still unread at the loss lie 4 and 5 below it, which is why the case spreads
the latencies.
In the 16 losses traced at 150 ns the sweep slot met no unread good record;
with the latencies spread over 150 to 220 ns it met three, on the links at
190 to 210 ns. The skew buffer collision appeared only at 210 ns, on one of
eight ASICs, and in none of 21 runs of repeated-count pairs at 150 ns
(eight data seeds, heartbeat periods of 20, 24 and 28).
