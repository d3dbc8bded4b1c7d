Tail of a moved boundary
========================

Cause
-----

``moved_behind`` failed at the top level in the cut frame of its last move
(count ``3f7``), a move behind by 5 with the count stepped on. The jump of 59
is -5 modulo 64, so record 1027 of the new numbering goes to slot 3 about 2.5
samples after the boundary, while sample 963 of the cut frame is read from
that slot only eight samples after it was written. Depending on the link,
963 read invalid or with the pads of 1027, and the model has it valid (review
row A18). The same happens to the last ``d - 3`` samples of any move behind by
``d`` from 4 up to about ``SKEW_WINDOW - 2`` whose jump is ``-d`` modulo 64.
Two close moves at a period that is not a multiple of 64 can do it to a
sample before the first move (A20).

Fix
---

The specification blanks the tail of a move on every link. At a moved
boundary ``N``, a sample ``s`` still to be read that was written ``m`` board
samples before ``N`` is invalid when ``(s - N) mod 64`` is 3 to
``SKEW_WINDOW - m - 1``. The model runs its engines ``SKEW_WINDOW - 4`` steps
behind through a queue and clears the tail there (A21, ``9750099``).

In the RTL the sequencer keeps a 32 x 6 LUT RAM copy of the low sample bits
and one flag per ring entry. At a moved boundary it scans the entries still to
be read, one a cycle and newest first, and flags those that the rule names.
The flag is registered with ``record_out`` and raises ``slot_stale`` at the
read, and the next write of the entry clears it. The skew buffers already
clear their lane checks on ``slot_stale``, so nothing else changed.

We added the case ``moved_behind_step`` (behind by 7 and by 8 with the count
stepped on, four samples blank and then none) and the unit testbench
``tb_sequencer_tail``. The testbench drives the sequencer alone at skew
windows 4, 5, 8, 14 and 32 with moves behind by 4 to 8, the two close moves of
A20 and 3,000 random moves, and compares ``slot_stale`` at every slot with the
rule.

Results
-------

The top-level cases were run under Verilator. The runs marked ``12cf2f1`` used
the RTL, model and cases of that commit. The run on ``f5ea738`` used an export
of that commit with its own model and case, and the second row the present
tree with the sequencer of ``f5ea738``.

=====================  =================================  ===============  =========
Case                   RTL and model                      Result           Packets
=====================  =================================  ===============  =========
``moved_behind``       ``f5ea738``                        fail             18 of 19
``moved_behind_step``  sequencer of ``f5ea738``, new      fail             21 of 22
                       model
``moved_behind``       ``12cf2f1``                        pass             19 of 19
``moved_behind_crc``   ``12cf2f1``                        pass             22 of 22
``moved_behind_step``  ``12cf2f1``                        pass             22 of 22
``moved_ahead``        ``12cf2f1``                        pass             21 of 21
``moved_retrain``      ``12cf2f1``                        pass             34 of 34
=====================  =================================  ===============  =========

Each failing run has one wrong and one missing packet. Which frame differs
was not decoded.

::

  FAIL moved_behind: case moved_behind: 18 packets matched, 1 wrong or unexpected, 1 missing, ...
  FAIL moved_behind_step: case moved_behind_step: 21 packets matched, 1 wrong or unexpected, 1 missing, ...
  PASS moved_behind: case moved_behind: 19 packets matched, 0 wrong or unexpected, 0 missing, ...
  PASS moved_behind_step: case moved_behind_step: 22 packets matched, 0 wrong or unexpected, 0 missing, ...
  top: 36 passed, 0 failed

``make top-test`` (four jobs) passed every one of its 36 cases, the five
short moved cases among them, and the second request run.

``tb_sequencer_tail`` passes, and fails on two wrong copies of the sequencer.
The copy with the flags never set is part of ``make timing-test-bad``. The
copy with the offset rule alone (the last ``j - 3`` entries before the move)
was run once by hand. The timing core testbench now also checks
``slot_stale`` at every slot, with a move behind by 5 that marks two tail
slots. It passes in ``make timing-test`` and fails with the flags never set::

  ERROR  332380.0 ns [behind by 5] slot stale, sample 7619: got 0, expected 1
  ERROR 2435498.8 ns [summary] only 0 slots in the tail of a moved boundary

==========================  ======  ======================================
Sequencer                   Result  First error
==========================  ======  ======================================
as committed                PASS    none
flags never set             FAIL    window 14: sample 579 stale 0, expected 1
                                    (19,587 errors)
offset rule alone           FAIL    window 14: sample 579 stale 0, expected 1
                                    (2,580 errors)
==========================  ======  ======================================

::

  2968 moves, 1670 of them within 28 samples of the move before, 409312 slots checked
  window 5: 40 samples stale in the tail of a move
  window 14: 2455 samples stale in the tail of a move
  window 32: 16614 samples stale in the tail of a move
  PASS tb_sequencer_tail

The offset rule alone also blanks samples that the slot rule keeps, when an
earlier move lies among the entries to be read (sample 1394 at windows 14
and 32). The seven tail tests of ``test_moved`` fail on the model of
``716b047`` and pass on ``9750099``, and ``make model-test`` passes 338
tests.

The five full-length moved cases were run on ``12cf2f1`` outside
``make boundary-new-full`` (``moved_behind_full`` alone, then the other four
side by side), and every one passes bit for bit.

==========================  =======  =========
Case                        Packets  Wall time
==========================  =======  =========
``moved_behind_full``       45       689 s
``moved_behind_crc_full``   59       726 s
``moved_behind_step_full``  61       731 s
``moved_ahead_full``        62       742 s
``moved_retrain_full``      77       832 s
==========================  =======  =========

Size
----

The sequencer alone was synthesized with ``synth_ecp5 -nowidelut``, as in
the flow, and with the default wide-LUT mapping.

===============  ==============  =============  ===========================
Cells            ``f5ea738``     ``12cf2f1``    Default mapping, before/after
===============  ==============  =============  ===========================
LUT4             340             481            719 / 569
TRELLIS_FF       635             692            635 / 692
TRELLIS_DPR16X4  44              48             44 / 48
CCU2C            88              109            88 / 109
===============  ==============  =============  ===========================

The 57 flip-flops are the 32 flags and the scan state. With the default
mapping the LUT4 count falls by 150 and the wide-mux cells with it (176 to 35
``L6MUX21``). A copy without the flags maps to 720 LUT4, so the fall comes
from how the ring read is mapped and not from removed logic. This was not
traced further. Timing of the sequencer was not run.

Not run
-------

The top-level case with the two close moves of A20 is not written,
because the top-level testbench cannot set the skew window. No place and
route of the sequencer or of the image was run, and ``make test`` was not run
as a whole. Of ``make unit-test`` only ``timing-test`` was run.
