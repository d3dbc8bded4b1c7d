Third full build
================

This run took the whole design of commit ``ea7c87b``, in which the eye-scan
results of each lane and the suppressor's group state had moved from
flip-flops into distributed RAM, through ``make flow-synth flow-pack
FLOW_VARIANT=full`` and ``make flow-pnr FLOW_VARIANT=full FLOW_JOBS=4``
(Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, router1, seeds 1 to 4, real
constraints, no allow-fail option). Synthesis took 11 min 32 s.

Placement
---------

Every seed now finishes placement. The flip-flops fell from 66,937 (80%) to
51,460 (61%), and strict legalisation, which ran for more than an hour in the
second full build, took seconds. From ``pack.log``::

  Info:     Total LUT4s:     70867/83640    84%
  Info:           RAM LUTs:   6360/10455    60%
  Info: 	              DP16KD:     186/    208    89%
  Info: 	          TRELLIS_FF:   51460/  83640    61%
  Info: 	        TRELLIS_COMB:   75628/  83640    90%

The logic cells rose from 82% to 90%, because every DPR16X4 takes its RAM
and write-port cells (1,590 DPR16X4 against 1,033).

Estimated clocks after placement (MHz, from ``pnr.log``, before routing):

================  ======  ======  ======  ======  ======
Clock             Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      59.6    65.9    61.5    67.0
``tx_clk``        125     62.5    77.4    69.8    71.6
word clock        100     60.1    66.8    69.7    73.2
``rgmii_rxc[0]``  125     76.5    80.3    84.9    83.2
``rgmii_rxc[1]``  125     128.3   112.2   135.8   131.2
``rgmii_rxc[2]``  125     133.4   124.2   145.7   139.3
SA placement      s       1096    899     1064    1021
================  ======  ======  ======  ======  ======

Routing
-------

No seed finished routing. router1 was given about 346,000 arcs. After 15 to
20 minutes seeds 1, 2 and 4 still had 336,000 to 342,000 arcs left, with
about half of every batch ripped up, and seed 3 had 176,000 left after
232,000 iterations at 40 to 75 s per thousand. All four were stopped::

  Info:     IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
  Info:      28000 |    10016      17983 |  433   567 |    340299|      85.57     786.11|

Next
----

* route with router2, which negotiates congestion instead of ripping up arc
  by arc (``flow/pnr.sh`` now passes ``--router router2``);
* take the logic cells back below 90%: the eye-scan results of each link now
  go to one block RAM (commit ``8b37edd``, 73,604 cells, 88%);
* every clock misses its target by 15 to 50% before routing, so the worst
  paths of each clock must be read from a routed or placed report before the
  next change.
