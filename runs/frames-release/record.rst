Release check at completion, commits c33d32c and 3a24e18
=========================================================

The specification (Ports, tokens and the deadline) has the release check of a
frame run when the frame is complete, with the packets that a port holds
given back to its bucket. The dispatcher of ``b453b6b`` ran the check only
when the intake took the frame, that is once every packet of the frame before
it had been handed to a port, and it counted held packets both in the backlog
and as taken tokens. Design review row A10 adds a recheck for frames that
passed before a port loss.

Cause and fix
-------------

* A tracker follows the entries as they are stored on the TX side and starts
  the check when the frame's last entry is in. The crossing is held while a
  check is owed, so one set of fields serves. The check's result and the mask
  of ports that were up go into a queue of 128 entries, which the intake
  reads with the frame. The bytes of a frame enter the backlog at its check,
  its whole wire length when it passes and one header when it fails.
* Each port keeps the wire bytes of the packets it holds, and the check adds
  them to the port's tokens before the clamp to ``R``.
* A port loss marks every queued result up to the check in progress. A frame
  whose mask holds a marked port is checked again when the intake takes it,
  before its first packet leaves. A recheck counts only the bytes ahead of
  its frame, because frames checked behind it are already in the backlog.
* ``3a24e18`` registers the tracker's input and holds the crossing on
  registered flags only, and the result queue's read pointer takes the pop a
  cycle late. On ``c33d32c`` the seed-1 path ran from the crossing FIFO's LUT
  RAM through the entry kind into the store write, and after a first fix
  from the intake decision through ``result_rd + result_pop`` into the loss
  marks.

Runs
----

``make fb-test`` on ``3a24e18``: 15 of 15 pass, the two new runs included.
``release-timing`` holds the ports to half of line rate after frame 101 and
times every check from the frame's last entry leaving the crossing FIFO.
``release-early-loss`` is the case of row A10 at a quarter of line rate and
1,000 us deadlines (frames of 23, 11, 36 and 5 packets, port 2 down for 2 ms
after frame 5003)::

  release checks: 20 timed, latest 15 cycles after the frame was complete, bound 64
  count 0000138a sent empty with the overflow flag
  frames: 12 whole, 8 empty with overflow, 0 cancelled, 0 cut by a reset

====================================  ==========================  ==========================
Run                                   Before                      After (``3a24e18``)
====================================  ==========================  ==========================
``release-timing``                    fails, latest 9,244 cycles  passes, latest 15 cycles
                                      and 7 frames checked
                                      before complete
                                      (``b453b6b``)
``release-early-loss``                fails, 14 packets of 5002   passes, 5002 empty with
                                      late by up to 337 us        the overflow flag
                                      (``c33d32c`` without the
                                      recheck at intake)
Builder ``tx_clk``, seed 1            143.2 MHz (``233f13e``)     152.1 MHz
Builder ``core_clk``, seed 1          105.4 MHz (``233f13e``)     106.6 MHz
====================================  ==========================  ==========================

``release-early-loss`` passes on ``b453b6b`` as well, because that
dispatcher checks frame 5002 only at its turn, after the loss. On ``c33d32c``
the seed-1 figure was 132.8 MHz and 130.5 MHz after the first fix.

``make test CHECK_JOBS=3 TOP_JOBS=3`` on ``3a24e18``, on a machine with a
load average of 24 to 40: every check but ``top-test`` and ``top-reset-bad``
passed (``fb-test``, ``mutants``, ``flow-synth`` and ``flow-pack``
included). Of the top-level cases, 14 of the first 17 passed and three
(``baseline_step``, ``clock_loss_ahead``, ``clock_loss_behind``) hit the
900 s time-out at about 1.1 us simulated per second. ``clock_loss_ahead``
then passed when run alone (587 s, 58 packets matched, latest frame
19.9 us). The remaining cases had not finished when this record was written.

Not run or not met
------------------

* ``make test`` did not finish (see above), so it is not shown to pass.
* ``make fb-netlist`` was not run on this RTL.

* ``make fb-timing`` ran on seed 1 only. Seeds 2 and 3 were not run, so the
  range of ``233f13e`` (134.2 to 148.2 MHz) is not compared seed by seed. The
  aim of 166.7 MHz is still missed.
* ``make top-full TOP_FULL_CASES=sustained_occupancy_full`` was started on
  ``3a24e18`` and had not finished when this record was written. The figures
  to compare are those of ``a462b98``: 11 frames sent empty with the overflow
  flag and the latest frame 286.5 us after its last sample, against 500 us.
* ``make model-cases`` fails on ``b453b6b`` already (``tests/cases`` holds
  ``delayf_check`` and the moved-boundary cases differ in their seeds from
  ``generate.py``), and none of those files is changed here.
* The Murphi model of the dispatch pipeline was not extended to the release
  check at completion or the recheck at intake.
* The size of the builder was not compared with ``b453b6b``. The result
  queue costs eight LUT RAM blocks, and the tracker's deadline and the three
  held counts about 120 flip-flops.
