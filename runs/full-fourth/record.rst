Fourth full build
=================

These runs took the whole design through ``make flow-synth flow-pack
FLOW_VARIANT=full`` and ``make flow-pnr FLOW_VARIANT=full FLOW_JOBS=4``
(Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, router2, real constraints,
no allow-fail option), first on commit ``8b37edd`` and then on ``5213e58``,
which adds the frame builder rework, the test-data injectors, per-instance
sequencers and the RGMII pipeline stages. A last run took ``feded80``, which
adds a copy of each domain reset per unit. Synthesis took 10 to 11 min,
placement 15 to 18 min per seed.

Fit
---

From ``pack.log``:

=================  ===============  ===============  ===============
Cell               ``8b37edd``      ``5213e58``      ``feded80``
=================  ===============  ===============  ===============
LUT4               68,935 (82%)     67,155 (80%)     67,252 (80%)
TRELLIS_COMB       73,604 (88%)     71,792 (85%)     71,885 (85%)
TRELLIS_FF         51,876 (62%)     52,367 (62%)     52,414 (62%)
TRELLIS_RAMW       1,334            1,358            1,358
DP16KD             194 of 208       197 of 208       197 of 208
=================  ===============  ===============  ===============

Routing
-------

router2 converges on no seed. On ``5213e58`` the overused wires fall to a
minimum after 15 to 20 iterations and then grow again::

  seed 2: iter=5 overused=18887, iter=15 overused=4313, iter=20 overused=4124, iter=40 overused=10522
  seed 3: iter=5 overused=16120, iter=15 overused=3692, iter=25 overused=6296, iter=40 overused=12140
  seed 4: iter=4 overused=26535, iter=14 overused=7774, iter=29 overused=18451

The runs on ``8b37edd`` behaved the same (seed 3 reached 4,247 at iteration 18
and 11,385 at iteration 46). All were stopped. router1 on the same kind of
placement had about 340,000 of 346,000 arcs left after 20 minutes
(``runs/full-third/record.rst``).

Placement estimates
-------------------

Estimated clocks after placement (MHz, from ``pnr.log``, commit ``5213e58``):

================  ======  ======  ======  ======  ======
Clock             Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      54.6    65.1    52.9    64.5
``tx_clk``        125     68.2    72.2    73.3    76.2
word clock        100     63.4    63.4    74.5    56.9
``rgmii_rxc[0]``  125     76.1    84.1    71.7    89.7
``rgmii_rxc[1]``  125     146.9   135.8   152.0   138.2
``rgmii_rxc[2]``  125     135.7   131.3   166.5   140.3
================  ======  ======  ======  ======  ======

nextpnr prints no path after placement, so we dumped every placed net with a
``--pre-route`` script and listed the sinks 25 or more tiles from their
driver. On ``8b37edd`` (seed 4) the worst were merged copies of identical
registers of the eight chains, which Yosys had folded into one:

::

  g_asic[0].skew.read_addr[4]       -> skew buffers 0 and 2 to 6      up to 122 tiles
  g_asic[0].engine.table_request[3] -> pad tables of engines 1 to 7   up to 120 tiles
  g_port[0].port_unit.rx_data[1]    -> port 0 receiver                up to 133 tiles

``5213e58`` keeps those registers per instance, and on seed 5 only 17 long
nets still reach another chain's logic, all of them buses shared by design.
Port 0's receiver is still placed up to 136 tiles from its pins, behind the
two added register stages, and the domain resets are single nets of 10,550
(``core_rst``), 2,055 (``tx_rst``) and about 1,500 sinks per word clock
link. nextpnr times an LSR input as an ordinary register input, so these
nets sit on the worst paths of every clock. ``feded80`` gives each unit its
own reset copy.

Commit ``feded80`` placed on all four seeds (SA refinement 701 to 853 s)
with these estimates, no better than before:

================  ======  ======  ======  ======  ======
Clock             Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      56.8    50.1    70.0    64.2
``tx_clk``        125     69.7    66.8    59.6    66.6
word clock        100     60.3    67.7    59.6    88.9
``rgmii_rxc[0]``  125     87.7    82.8    71.7    80.7
================  ======  ======  ======  ======  ======

No run on ``feded80`` routed either. Overused wires reported by router2
(the runs were stopped when the machine was needed for others, so a rising
count is a trend, not a verdict):

===========================================  ===============  ================
Run                                          Lowest           Last seen
===========================================  ===============  ================
seed 1                                       13,573 (it. 11)  17,391 (it. 18)
seed 2                                       13,474 (it. 12)  14,941 (it. 16)
seed 3                                       13,857 (it. 12)  23,353 (it. 21)
seed 4                                       8,790 (it. 14)   19,322 (it. 31)
seed 1, ``--router2-alt-weights``            12,744 (it. 29)  12,744 (it. 29)
seed 1, ``--no-tmdriv``                      6,683 (it. 12)   15,289 (it. 27)
===========================================  ===============  ================

Only the alternate weights kept the count falling, slowly, until the run was
stopped. router1 on seed 2 finished, see below.

Congestion
----------

router2 wrote its congestion per tile (``--router2-heatmap``, seed 1 of
``feded80`` with ``--router2-alt-weights``), drawn with ``flow/heatmap.py``.
Overuse summed over blocks of 16 x 16 tiles, iteration 9::

  rows \ columns       0     16     32     48     64     80     96    112
               0     540    522    764   1114    654    450    406    349
              16     648   1290   1998   3129   3354   2970   1238    669
              32     515    619    851    972    587    986    807    374
              48     422    496    699    698    406    534    560    592
              64     828   1219   1004    492    462    530   1872   1286
              80     554   1087    757    470    254    665   1524   1218

.. image:: congestion.png

The overuse sits in one band along the upper block RAM rows across the middle
of the device (rows 16 to 31), where the frame builder's 40 derandomizer
blocks and the block RAMs of several engines and suppressors share the
routing, and beside the Ethernet pins at the bottom corners. By net, the
frame builder's write side (2,996), engines 2 and 7, suppressors 1 and 7 and
the three ports lead. The derandomizer is 20 blocks of 1K x 18 per bank, ten
deep, so every read goes through 32 ten-way multiplexers and every write
fans its address and data out to twenty blocks.

Tried on the same netlist and stopped unfinished: router2 with
``--router2-alt-weights``, router2 without timing-driven placement and
routing (``--no-tmdriv``), and a floorplan that keeps chains 0
to 3 and port 0 in the left half and the others in the right half
(``--pre-place`` region script). Keeping the suppressor state in flip-flops
(72% FF, 83% logic cells) brought strict legalisation back to a halt, as in
the second full build.

Routed seed
-----------

router1 routed seed 2 of ``feded80`` (same placement as the router2 seed 2)
in 3,825 s, the first full image to route. ``flow/pnr.sh`` routes with
router1 again, so ``make flow-full`` repeats this run. nextpnr then stopped on the
failed clocks, as it must without an allow-fail option, so no bitstream was
packed. From ``pnr.log`` after routing (MHz):

================  ======  ========  ==========================================
Clock             Target  Achieved  Worst path
================  ======  ========  ==========================================
``core_clk``      80      70.7      frame builder reset copy, builder take, suppressor 2 output buffer space count; 4.8 ns and 3.7 ns routes across the device
``tx_clk``        125     83.4      derandomizer block RAM output (4.26 ns, no output register), bank multiplexer, 2.7 ns and 1.4 ns routes to the port slot RAMs
word clock        100     86.7      link 0 scan-result block RAM at (96,22), 4.36 ns route to its eye choice at (10,7)
``rgmii_rxc[0]``  125     117.2     port 0 receive register at (13,80) to its receiver at (102,87), 7.24 ns of routing
``rgmii_rxc[1]``  125     160.9
``rgmii_rxc[2]``  125     147.6
``osc_clk_in``    40      158.4
``ref_clk_in``    40      1059.3
================  ======  ========  ==========================================

nextpnr printed no hold violation. All four PLLs, both DCSC, the bridge,
ECLKSYNCB and CLKDIVF, 86 I/O and 69 I/O logic cells are placed and routed.
``tools/check_crossings.py`` on this run, after the core-to-oscillator
handshake of ``RETURN_STABLE`` was added to the crossing list (X47)::

  check_crossings: PASS, 22 routed pairs within bound over 1 runs, least margin 0.04 ns

The least margin is ``core_clk`` to ``rgmii_rxc[1]``, 7.96 ns against 8 ns,
through the network settings (weakness 1 of the crossing list).

.. image:: placement.png

Black tiles hold clocking cells, grey tiles I/O, blue link receivers, light
blue skew buffers, red engines, orange suppressors, green the frame builder,
purple the ports, brown the timing core and olive the rest.

Placement
---------

In seed 1 of ``feded80`` (placement dump) and in the routed seed 2 alike,
the placer groups the units by kind, not by chain. The link receivers line
the top and the sides next to their pins, the eight engines fill the middle,
the suppressors the left, the frame builder the lower left and the three
ports the lower right, although port 0's pins are on the left. Every chain
therefore crosses the device several times, and single units spread as well.
From ``flow/long_nets.py`` on the same dump::

  sinks 60 or more tiles from their driver, by unit pair
         top -> suppressor    2012 sinks     9 nets  up to 129 tiles  e.g. builder_core_rst
         top -> link          1654 sinks     6 nets  up to 135 tiles  e.g. g_asic[0].word_rst
        port -> port           690 sinks    11 nets  up to 117 tiles
  suppressor -> suppressor     432 sinks   235 nets  up to 107 tiles
      timing -> skew           398 sinks    50 nets  up to 120 tiles
      engine -> engine         370 sinks    92 nets  up to 110 tiles

The per-unit reset copies did not shorten the reset nets, because the units
they serve are themselves spread over more than 100 tiles.

Next
----

* register the block RAM outputs that cross the device (derandomizer, link
  scan results), which takes 4.26 ns off the TX and word clock paths;
* cut the routing demand of the derandomizer: wider and shallower blocks, or
  the write and read buses registered per group of blocks;
* take the frame builder's reset copy off the take path to the suppressors,
  and put a register slice on each suppressor output;
* keep each chain and each port beside its pins with placement regions; a
  first try with two half-device regions stalled in strict legalisation, so
  the regions must leave the legaliser room, for example one region per
  chain sized from its cell count;
* read the worst paths of a routed seed before the next timing change.


Not checked
-----------

* One seed routed. The others were stopped, so the release rule of the
  committed seed and one of three others is not met even where a clock
  would pass.
* The placement picture and net list come from a rerun of seed 1 with
  ``flow/placement_dump.py``, which gives the same placement as seed 1.
