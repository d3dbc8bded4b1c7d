Owed runs across a TX reset and count restarts
==============================================

Rows A9 and A12 of the design review are fixed in ``rtl/fb_write.sv``. Before
the fix the write side kept one owed run in registers, and a count restart
among dropped frames opened a new run over the old one, so the older counts
never left. A ``tx_clk`` reset voided the write side's unforwarded entries
and every frame that the TX side held, with no packet for any of them.

The write side now keeps the newest owed run in registers and up to 16 older
ones in a table of distributed RAM. A second table of 16 runs holds every
frame that the write side has committed and the TX side has not retired. The
retire events cross to ``core_clk`` through one more Gray-coded event count
(X26). At a ``tx_clk`` reset the write side waits 15 cycles for the events in
flight, then walks the second table from its newest run back and puts each
run in front of the owed runs. Counts that had reached the TX side leave with
the overflow, cancel and last flags, and the others with the overflow and
last flags. The descriptor has no spare bit, so the core side marks a cancel
count with the restart and gap flags together, which no frame carries, and
the dispatcher's header turns the pair into the cancel flag.

Directed runs
-------------

Both new runs hold every port down for 2 ms at frames of 16 samples, as
``ports-down`` does. ``tx-reset-crowded`` adds a 100 ns ``tx_clk`` reset
20 us after the ports return, while the crowded store drains and a packet is
on the wire. ``owed-restarts`` restarts the count four times among the frames
dropped in the outage. Before is the RTL of ``b453b6b``, after that of
``ad17e33``.

====================  ======================================  ==========================================
Run                   Before                                  After
====================  ======================================  ==========================================
``tx-reset-crowded``  fails: 109 whole, 293 empty, 2          passes: 101 whole, 414 empty with
                      cancelled, 216 of 620 counts never      overflow, 105 cancelled
                      sent, the first 6056 (0x17a8)
``owed-restarts``     fails: 116 whole, 281 empty, 2          passes: 100 whole, 518 empty with
                      cancelled, 221 of 620 counts never      overflow, 2 cancelled
                      sent, the first 6199 (0x1837)
====================  ======================================  ==========================================

.. code-block:: text

   ERROR: count 000017a8: 0 of 1 packets, overflow 0
   ERROR: count 00001837: 0 of 1 packets, overflow 0

The testbench reports 20 errors at most, so the counts never sent are the
620 frames less those whole, empty and cancelled. Every earlier run of ``make
fb-test`` passes with the same figures as before, except ``tx-reset``, whose
two frames cut by the reset are now cancelled (14 whole, 4 empty,
2 cancelled, none cut).

The first take-over waited for the flush to last 15 cycles. In the top-level
case the ``tx_clk`` reset from ``DOMAIN_RESET`` is shorter than that, and
``reset_tx_owed`` failed exactly as before. The take-over now starts with the
flush and holds the write side itself for the wait, and ``tx-reset-crowded``
uses a 100 ns reset to cover it.

Timing
------

The first build gave 66.5 MHz on ``core_clk``, through the walk's 12-bit
sums and the 32-bit adds that followed a table read. The walk now takes seven
registered steps a run, and the join compares of both tables are registered.
Both registered compares are exact, because two commits are at least four
cycles apart and nothing they compare moves in the cycle before, and the
simulation checks each against the direct compare.

====================  ===============================  ===============================
Builder, seed         ``b453b6b`` core / TX (MHz)      ``ad17e33`` core / TX (MHz)
====================  ===============================  ===============================
1                     105.4 / 143.2                    106.4 / 141.7
2                     110.8 / 148.2 (README)           108.2 / 139.4
3                     107.2 / 134.2 (README)           104.4 / 145.1
====================  ===============================  ===============================

The core aim of 106.7 MHz is met on seed 2 and missed on seeds 1 and 3 (by
0.3 and 2.3 MHz), where it was met on seeds 2 and 3 before. On seed 1 the
critical path is the marker resolvers' decision, which this change did not
touch, and the path of seed 3 was not looked at. A first attempt at seed 3
was ended from outside before routing and was run again. The TX aim of 166.7 MHz was missed before and still is. Seed 1 of
``b453b6b`` was run again here, and the other two figures are the README's.
The builder grows from 13,563 to 14,849 logic cells, 6,037 to 6,374
flip-flops and 52 to 86 RAM write cells (seed 1 placement reports). The
growth of 1,286 cells is far above the two tables' RAM and was not analysed.
The full image was not synthesized or placed.

Top-level case ``reset_tx_owed``
--------------------------------

With the take-over waiting on the flush (RTL of ``f289023``) the case failed
exactly as on ``b453b6b``: 122 matched, 140 missing. With the take-over
started at the flush (``b8685a3`` RTL, 1,485 s for 3.14 ms) it fails on 13
counts alone:

.. code-block:: text

   case reset_tx_owed: 240 packets matched, 13 wrong or unexpected, 13 missing,
     10 frames empty with overflow where allowed, 0 bad frames, ports 126/126/125
     got      54500100000004660000230000000000
     expected 54500100000004660000030000000000

Counts 1126 to 1138 (0x466 to 0x472) leave with the cancel flag, where the
model expects the overflow and last flags alone. The RTL had forwarded them to
the TX side, whose store takes 4 entries for an empty frame, while the model
counted 5 (four plus one packet entry), put the crowded level 24 frames early
and took them for frames on the write side. The model now counts no packet
entry for a header-only frame, and its TX reset test follows (owed from 2136
instead of 2109). On the model of ``65dd228`` (same RTL, 1,042 s) every
packet matches, and the case still fails on the missing reply to the
``DOMAIN_RESET`` request alone, so ``reset_tx_owed`` stays in ``make
frames-new`` and out of ``make top-test``:

.. code-block:: text

   case reset_tx_owed: 226 packets matched, 0 wrong or unexpected, 0 missing,
     10 frames empty with overflow where allowed, 0 bad frames, ports 126/126/125,
     0 command parity errors, 1 of 2 register replies

What was not run
----------------

* ``make fb-netlist`` ran on the first RTL of this change (``056de8d``) and
  passed its five runs, but not on the final RTL.
* ``make top-test`` and ``make test`` were not run. ``make model-cases`` fails
  on ``b453b6b`` as well, on the seeds of the ``moved_*`` cases and a
  ``delayf_check`` folder that the generator does not write.
* No counter counts frames that find the owed run table full.
* The model was not changed for row A13, and no case checks the cancel
  packets after a reset, because the model lists those counts as free.
* The routed crossing check and the full image were not run.
