Smaller lane receiver
=====================

The eight link receivers took about 13,300 LUT equivalents of the full image
against the 7,200 LUTs of the requirements' estimate, and the packed image
was at 98% of the logic cells. We looked for logic in ``lane_rx`` that costs
area without adding function, and took out what could go with the behaviour
kept cycle for cycle. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used, on
b453b6b as the reference.

Where the logic goes
--------------------

We synthesized ``lane_rx`` and ``link_rx`` alone with ``synth_ecp5
-nowidelut`` and shared each LUT4 and CCU2C of the netlist out between the
registers whose inputs it feeds. On b453b6b one lane takes 319 LUT
equivalents. By the always block of the register fed:

===========================================  ===============
Logic                                        LUT equivalents
===========================================  ===============
Training and data states, counters, tags     164
Stream A and B word registers                55
Frame check (CRC of both streams)            43
Delay control                                42
Frame output, sync compares, outputs         15
===========================================  ===============

At the link level the writer's pad select takes 202. The compare of the
eye choice against the lane's first scanned setting takes 33, with its
7-bit multiplexer of the four lanes' ``scan_low``.

Changes
-------

* Delay target. The target was the tap itself in every state that never
  steps, which put a fifth input on a 7-bit multiplexer. Those states now
  share the scan's target (127), and ``step_now`` is clear in them, so
  neither the step nor ``delay_idle`` of a waiting state can differ. This
  saves 13 LUT equivalents a lane.
* First scanned setting. A lane passes its 3-bit probe instead of the 7-bit
  ``scan_low`` (16p - 15, or 0 for p = 0). The link tests a setting s as
  ``s[6:4] + (s[3:0] != 0) >= p``, which we checked against
  ``s >= scan_low`` for all 1,024 pairs of s and p. The lane multiplexer
  of the link narrows from 7 to 3 bits and the compare from 7 to 4 bits.
* Word field. Stream B is stream A one bit later, so three of its four bits
  repeat stream A. Both words are now one 5-bit register, and the early CRC
  compares of both streams read one 5-bit slice of the window.
* One word multiplexer. The words were chosen by three multiplexers, one
  per source of the slip (hunt hit, held or undone slip, later shift), and a
  3:1 choice after them. They are now taken by one multiplexer from the field
  at the next slip, whose select is the slip multiplexer that already
  existed. Only a shift from slip 3 selects field 4, and the slip itself
  wraps to 0 as before.

The registers named in the task as kept but never read are already dropped
by synthesis (``shift_count``, ``best_start`` and the simulation-only
``crc_b_low``), so removing them would not change the netlist. Every other
register of the lane is read in some state. The scan results stay in the
link's block RAM as before.

Result
------

``make link-stat`` gives ``link_rx`` alone. The fit wrapper (one receiver,
one skew buffer, a PLL, the slot counter and a signature fold) is
synthesized by ``make link-synth`` and routed by ``make link-pnr`` on seeds 1
to 3. A LUT equivalent is one LUT4, two per CCU2C.

====================================  ==========  ==========  ==========
Figure                                b453b6b     2f442b0     267ec11
====================================  ==========  ==========  ==========
``lane_rx`` alone, LUT4               291         271         249
``lane_rx`` alone, CCU2C              14          14          14
``lane_rx`` alone, TRELLIS_FF         289         286         286
``lane_rx`` alone, LUT equivalents    319         299         277
``link_rx`` alone, LUT4               1,561       1,496       1,382
``link_rx`` alone, CCU2C              88          85          85
``link_rx`` alone, TRELLIS_FF         1,383       1,371       1,371
``link_rx`` alone, LUT equivalents    1,737       1,666       1,552
Eight links, LUT equivalents          13,896      13,328      12,416
Fit wrapper, LUT4                     1,673       1,623       1,503
Fit wrapper, CCU2C                    107         104         104
Fit wrapper, TRELLIS_FF               1,580       1,568       1,568
Placed TRELLIS_COMB                   2,093       2,033       1,913
Deepest lane register input, LUTs     8           7           6
Word register input, LUTs             7           6           6
Fmax ``word_clk`` seed 1 (MHz)        154.01      156.42      158.08
Fmax ``word_clk`` seed 2 (MHz)        143.74      158.13      142.88
Fmax ``word_clk`` seed 3 (MHz)        147.78      158.83      150.83
Fmax ``core_clk``, worst seed (MHz)   164.55      164.39      165.37
====================================  ==========  ==========  ==========

2f442b0 holds the delay target, the probe and the word field (e9d7fd3 and
its Icarus fix), and 267ec11 the single word multiplexer. A link receiver is
185 LUT equivalents smaller (10.7%), and 1,480 for the eight links, which is
still 5,200 above the estimate. The logic depth is taken from the netlist of
``lane_rx`` alone, counting LUT4 and CCU2C cells from a flip-flop output.

From ``seed2.log`` of 267ec11::

  Info: Max frequency for clock '$glbnet$word_clk': 142.88 MHz (PASS at 133.37 MHz)
  Info: Max frequency for clock '$glbnet$core_clk': 165.70 MHz (PASS at 106.69 MHz)

The word clock needs 133.37 MHz, and every seed passes with at least 9.5 MHz
to spare. On seed 2 of 267ec11 the critical path runs from the eye-choice
lane select (``eye_waiting``) through the scan-result read address into the
RAM enable, which these changes did not touch. On seed 1 it ends at the word
register of lane 1 through ``field_next``, at 158.08 MHz. The word register
input is one LUT level shorter than on b453b6b, and no lane register input
is deeper.

Checks
------

* ``make link-test`` (seeds 1 and 2 and the bad-frame run) passes after each
  step, and its 14 training and retraining times and its group counts are
  the same to the printed digit as on b453b6b.
* ``make link-xcheck`` passes. Icarus rejected a variable part-select of a
  packed array inside ``always_ff`` in e9d7fd3, and 2f442b0 moves it to a
  wire.
* ``make test CHECK_JOBS=3 TOP_JOBS=3`` on 267ec11 gave 21 checks passed
  and ``top-test`` failed. The machine ran at a load average of about 45 on
  15 cores, and four cases (``baseline_step``, ``clock_loss_ahead``,
  ``clock_loss_behind``, ``count_restart_ahead``) hit the 900 s wall-time
  limit of the case runner before their end. ``common_mode_swing`` and
  ``clock_loss_dead_link`` passed, the second with every link retraining
  after the clock switch. The run was then stopped, so the other 25 cases of
  ``top-test`` did not run in it. ``top-test-bad`` and ``top-reset-bad``
  passed.
* Six cases were then run with ``tb/top/run_cases.py`` on the same binary,
  three at a time, once the load had fallen. ``crc_errors``, ``dead_link``,
  ``retraining_link``, ``reset_link_5``, ``reset_word_left`` and
  ``baseline_step`` passed, every packet matched (``baseline_step`` in 487 s,
  the others in 181 to 244 s). Of the 31 top-level cases, 8 passed on
  267ec11, 3 (``clock_loss_ahead``, ``clock_loss_behind``,
  ``count_restart_ahead``) are not decided because of the wall-time limit,
  and 20 were not run.

Full image
----------

``make flow-synth`` and ``make flow-pack`` of 267ec11 (inside ``make test``)
give the link receivers 11,608 LUT4, 680 CCU2C and 10,746 flip-flops, 12,968
LUT equivalents by ``flow/unit_size.py``, and the packed image 79,928 of
83,640 logic cells (95.6%)::

  Info:     Total LUT4s:     75155/83640    89%
  Info: 	        TRELLIS_COMB:   79928/  83640    95%

The full image of b453b6b was not synthesized or packed in this run, so the
drop from the last packed figure (82,109 cells) also carries the synthesis
noise of the other units.

What was not done
-----------------

* The lanes of a link still train side by side, each with its own state
  machine, counters and delay control. A single training sequencer per link
  would remove most of the 164 LUT equivalents of control per lane, but it
  changes the training times and was not attempted.
* The writer's pad select (202 LUT equivalents a link) was not reduced. A
  half select inside each lane costs 40 LUT4 per lane, more than it saves.
* Counters mapped without CCU2C would save about 7 LUT equivalents a lane
  (``-noccu2`` on ``lane_rx`` alone gives 270 LUT4), but the option applies
  to the whole flow and was not taken.
* A sticky flag for the first scanned setting in the eye choice saved only
  3 LUT equivalents a link and was left out.
* Hold times and seed 4 of the fit wrapper were not checked.
