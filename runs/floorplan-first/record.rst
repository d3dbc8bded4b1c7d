First floorplan
===============

These runs placed the whole design of commit ``c1537a8`` with a
``--pre-place`` script and compared it with the same seed without one
(Yosys 0.69, nextpnr-ecp5 0.11.1, ``--placer static --router router1
--threads 1``, real constraints, no allow-fail option). The netlist was
synthesized again for these runs and has the cell counts of ``feded80``
(52,414 flip-flops, 197 block RAMs), and seed 2 without the script gave the
same estimates as seed 2 of ``runs/full-fourth/record.rst``. Placement took
25 to 30 min per run, because up to six nextpnr runs shared the machine.

Each run wrote a placement dump (``flow/placement_dump.py`` as
``--pre-route`` hook), and the runs marked as not routed stopped there.

Runs
----

The script changed between runs. Every run used the sizing rules of the
final ``flow/floorplan.py``, but runs B to D left the carry cells that the
packer renames out of the regions. The final script gives exactly the region
plan and anchor sites of run F.

======  ======  =========================================  ===============================================
Run     Placer  Script                                     Outcome
======  ======  =========================================  ===============================================
A       static  none (seed 2)                              placed, 1,791 s
B       static  cells held to chain and whole-port         strict legalisation unfinished after 17 min,
                regions                                    stopped
C       static  as B, hard blocks of chains and ports      RAM overlap stayed at 16.3%, never reached
                anchored                                   legalisation, stopped after 1,132 s
D       heap    as B                                       error after 120 s, see below
E       static  as B, chain hard blocks anchored, port     strict legalisation unfinished after 41 min,
                regions on the receive domain only         stopped
G       static  as E, chain regions on the link receiver   strict legalisation unfinished after 14 min,
                only                                       stopped
H       static  as E, port receive regions only            strict legalisation unfinished after 14 min,
                                                           stopped
J       heap    as E without anchors, carry chains left    error after 124 s, see below
                free
F       static  chain hard blocks anchored, no cell held   placed, routed in 2,580 s
                to a region
K       static  as F, plus each port's stage RAM anchored  placed, routed in 2,606 s
                beside its RX pins
F1, F3  static  as F, seeds 1 and 3                        placed, not routed
K1, K3  static  as K, seeds 1 and 3                        placed, not routed
======  ======  =========================================  ===============================================

The HeAP placer stopped in its first iteration::

  D: ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_160$CCU2_COMB0' of type
     'TRELLIS_COMB' after 10001 attempts
  J: ERROR: Unable to find legal placement for cell 'g_asic[7].engine.learn_length_LUT4_Z_8' of type
     'TRELLIS_COMB' after 10001 attempts

The first cell starts a carry chain of port 0's receiver (36 cells). D also
failed with the carry chains assigned to their unit, with
``--placer-heap-cell-placement-timeout 200000`` (the log still reported
10,000 attempts) and with ``--placer-heap-no-ctrl-set``. Both placers solve
the positions without regions and apply them only when legalising, and every
run in which cells were held to regions failed there, while the logic of
runs without held cells legalised in 14 s (F on seed 3) and 21 s (K). The
final script therefore creates the regions, uses them to choose the sites of
each chain's block RAMs and multipliers, and holds cells to them only with
``FLOORPLAN_REGIONS=1`` (``doc/floorplan.rst``).

Region plan
-----------

From ``floorplan.log`` of run F (the same for every seed)::

  floorplan: 11 regions, fill 0.60, anchors True, port scope receive, 3680 carry cells assigned by their nets
  floorplan: region     x0 y0 x1 y1          comb     ff  ramw   ebr  mult  fill of comb/ff
  floorplan: g_asic[0]    2   4  59  28      6288   5112   147    17     5  0.59/0.48
  floorplan: g_asic[1]    2  13  59  46      6151   5098   147    17     5  0.43/0.35
  floorplan: g_asic[2]    2  22  63  62      6278   5093   147    17     5  0.34/0.28
  floorplan: g_asic[3]    2  35  59  70      6315   5106   147    17     5  0.41/0.33
  floorplan: g_asic[4]   67   2 124  26      6341   5116   147    17     5  0.59/0.48
  floorplan: g_asic[5]   63   2 124  46      6303   5090   147    17     5  0.31/0.25
  floorplan: g_asic[6]   63   2 124  70      6290   5106   147    17     5  0.20/0.16
  floorplan: g_asic[7]   63  15 124  70      6305   5088   147    17     5  0.25/0.20
  floorplan: g_port[0]    2  48  25  53       352    631     0     0     0  0.31/0.55
  floorplan: g_port[1]  101  47 124  53       351    805     0     0     0  0.26/0.60
  floorplan: g_port[2]  101  51 124  56       348    630     0     0     0  0.30/0.55
  floorplan: 176 block RAMs and multipliers anchored

Placement estimates
-------------------

Estimated clocks after placement (MHz, from ``pnr.log``). Seeds 1 and 3
without the script are taken from ``runs/full-fourth/record.rst``, which gives
no RX figures for them.

================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Seed                      1      1      1      2      2      2      3      3      3
Clock             Target  none   F      K      A      F      K      none   F      K
================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
``core_clk``      80      56.8   71.1   58.7   50.1   70.8   58.2   70.0   71.7   60.7
``tx_clk``        125     69.7   69.4   59.4   66.8   67.7   64.1   59.6   60.1   70.9
word clock        100     60.3   91.1   93.8   67.7   91.4   96.0   59.6   83.2   96.0
``rgmii_rxc[0]``  125     87.7   117.8  101.9  82.8   124.2  98.2   71.7   121.5  111.9
``rgmii_rxc[1]``  125            120.5  117.7  159.6  100.8  118.6         121.4  124.8
``rgmii_rxc[2]``  125            112.7  109.1  142.9  97.9   109.1         113.5  115.1
================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

The anchors keep each chain together and in order from its pins inwards. The
sum of the distances between the medians of link, skew buffer, engine and
suppressor fell from 96 tiles per chain (A) to 53 (F), and the placement now
shows the links at both edges, the engines beside them, the suppressors
further in and the frame builder in a central strip. From
``flow/long_nets.py``::

  A: sinks 25 or more tiles from their driver 34,593, 60 or more 7,691
  F: sinks 25 or more tiles from their driver 32,231, 60 or more 5,684

  A:        top -> link      1378 sinks   5 nets  up to 115 tiles  e.g. g_asic[0].word_rst
            top -> suppressor 1321 sinks  9 nets  up to 120 tiles  e.g. builder_core_rst
           port -> port       708 sinks  11 nets  up to 125 tiles
         engine -> engine     551 sinks  67 nets  up to  93 tiles
     suppressor -> suppressor 267 sinks 146 nets  up to 116 tiles
  F:        top -> link      1949 sinks   6 nets  up to 140 tiles  e.g. g_asic[0].word_rst
        builder -> builder    749 sinks 165 nets  up to 120 tiles
            top -> engine     638 sinks   8 nets  up to 121 tiles  e.g. core_rst
           port -> port       244 sinks  22 nets  up to  86 tiles

The engine and suppressor rows are gone. The per-chain word reset copies
(``g_asic[i].word_rst``) are not anchored and still drive their links from
up to 140 tiles away, and the frame builder is now stretched over rows 3 to
77. Without regions the receivers of ports 1 and 2 follow the rest of the
port towards the frame builder, up to 72 tiles from their RX input registers,
which costs their RX clocks 45 to 60 MHz of estimate. Run K anchors each port's
stage RAM beside its RX pins. On all three seeds it raised the word clock but
cost ``core_clk`` 10 to 13 MHz against F, so the final script leaves it out.

.. image:: placement.png

Colours as in ``runs/full-fourth/record.rst``.

Routed seed
-----------

Runs F and K routed seed 2 in 2,580 s and 2,606 s (router1), against
3,825 s without the script. nextpnr stopped on the failed clocks, so nothing
was packed. From ``pnr.log`` after routing (MHz):

================  ======  =================  =======  =======
Clock             Target  Without (feded80)  Run F    Run K
================  ======  =================  =======  =======
``core_clk``      80      70.7               93.9     80.2
``tx_clk``        125     83.4               82.5     79.5
word clock        100     86.7               100.4    109.8
``rgmii_rxc[0]``  125     117.2              143.8    131.9
``rgmii_rxc[1]``  125     160.9              137.7    154.2
``rgmii_rxc[2]``  125     147.6              123.9    144.6
``osc_clk_in``    40      158.4              156.4    165.4
================  ======  =================  =======  =======

Run F misses two clocks instead of four and run K only ``tx_clk``, but K
meets ``core_clk`` by 0.02 ns, through the frame builder's reset copy at
(44,75) into suppressor 5's output buffer at (76,8) (4.51 ns of routing),
and its core estimates were 10 to 13 MHz below F on every seed. We kept F
and list the stage RAM anchors under next steps. nextpnr printed no hold
violation in either run. The worst paths of run F:

* ``tx_clk``: derandomizer block RAM output (4.26 ns clock to output) at
  (69,22), 2.55 ns of routing to its bank multiplexer at (58,57), then to the
  slot RAM of port 1 at (71,82), 12.12 ns in all. The floorplan does not
  touch this path.
* ``rgmii_rxc[2]``: port 2's receiver from its IPv4 checks to the request
  word count, 8.07 ns with 5.91 ns of routing, placed at (92..117, 86..92)
  instead of beside its RX pins.
* ``core_clk`` (now met): skew buffer 0 output to engine 0, 10.65 ns with
  8.13 ns of routing, through engine logic that sits at (74,37).
* word clock (now met): eye choice of link 6, 9.96 ns.

``tools/check_crossings.py`` fails on both runs (K: 8.35 to 8.80 ns on the
same three pairs). On run F::

  FAIL posedge core_clk -> posedge rgmii_rxc[0]: 8.410 ns in F exceeds the bound of 8.00 ns (X32 X39)
  FAIL posedge core_clk -> posedge rgmii_rxc[1]: 8.463 ns in F exceeds the bound of 8.00 ns (X32 X39)
  FAIL posedge core_clk -> posedge rgmii_rxc[2]: 8.504 ns in F exceeds the bound of 8.00 ns (X32 X39)
  check_crossings: FAIL, 19 of 22 routed pairs within bound, 3 problems

All three run from the network settings in the timing core
(``timing.sequence_unit.settings``) to the receivers' own-address compare.
One of them had the least margin before (``core_clk`` to ``rgmii_rxc[1]``,
7.96 ns), and with the chains now filling both sides the three exceed the
one RX period that the crossing list allows. This is weakness 1 of ``doc/clock_crossings.rst``,
and a register copy of the settings in each port would remove it.

Next
----

* register the derandomizer's block RAM outputs, which the floorplan cannot
  help;
* place each port's receive domain beside its pins: the stage RAM anchors of
  run K met all three RX clocks on seed 2 but cost the core clock, and
  regions need a placer that honours them while spreading;
* a registered copy of the network settings per port, so that the
  settings-to-receiver crossings keep their bound;
* anchor or duplicate the word reset copies next to their links.

Not checked
-----------

* Only seed 2 was routed with the script. A run of seed 2 through
  ``flow/pnr.sh`` with the final script gave the same placement estimates as
  run F, and its route was still running when this record was written.
* Seeds 1 and 3 with the script were placed but not routed, and seed 4 was
  not run, so the release rule of two routed seeds is not met.
* The crossing check ran on runs F and K directly, not through
  ``make cdc-check``.
