The first frame and short heartbeat periods in the model
=========================================================

Two disagreements between the model and the board had one cause. Every case
that sets ``HB_PERIOD`` writes it at 50 us, before the first boundary. The
model took such writes as loaded at the first boundary, but the register
block executes a request that writes only in samples 1 to 10 of a processing
frame and answers nothing before the numbering starts (interface
specification, Timing of requests and replies). The write therefore
executes in the first processing frame and loads at the second boundary, so
the board runs frame 1000 with its reset period of 64 samples. The message
of count 1001 comes after the case's period and cuts that frame, and the
board numbers frame 1001 from sample 0 + 64 x 1 (specification, Heartbeat
count rules). The board is right, and the RTL is unchanged.

* ``reset_tx_owed`` (``HB_PERIOD`` 32): the board starts frame 1001 at sample
  64 where the model gave 32. The testbench keyed every frame's last sample
  one frame early and read every latency 8 us high.
* ``HB_PERIOD`` 16: frame 1001 starts at sample 64 where the model gave 16.
  Each stimulus sample lands in a frame three counts lower on the board, so
  the board took a link's loss and its rejoin three frames (48 samples)
  earlier than the model, as ``runs/owed-union/record.rst`` found.

Fix
---

The model now runs from the board's reset values and takes the setup writes
like any other write, so they load at the second boundary (``2ecf0ca``). Two
rules follow the generator more closely:

* The training time counts frame starts from sample 0, cut frames included,
  and compares the count with ``TRAIN_HEARTBEATS`` in force before the loads
  of that boundary. The model had counted ``TRAIN_HEARTBEATS`` x
  ``HB_PERIOD`` samples, which gives the same frame unless a frame is cut or
  a setting changes early.
* The scenario places the events of a data frame in the board's numbering,
  48 or 32 samples above their time from the first boundary, so every case
  keeps its counts. The top-level testbench unwraps ASIC tags with the same
  lead.

The efficiency runs, at periods up to 1,536 samples, would now start with a
cut or a held frame, so they use a board built with their own settings as
reset values. Two model tests at 512-sample frames on the short base
(``test_cancel_when_every_port_goes_down`` and the close-decision test) do
the same.

The new case ``short_frames_link_loss`` (``498515b``) runs 44 data frames at
``HB_PERIOD`` 16 with ASIC 5 losing sync for 40 samples in data frame 4 and
rejoining 32 boundaries later. ``REJOIN_HEARTBEATS`` is 32 so that the
rejoin comes after the 400-sample training bound. At 4 us frames the 60 us
tail of a run holds 18 frames, more than the 8 counts that the testbench let
through after the last compared one, so ``tb_config.txt`` now gives that
number (``13caa2a``).

Runs
----

The after runs are on ``13caa2a``. The before runs use an export of
``f5ea738`` (model, testbench and RTL) with the case file and
``tests/model/test_first_frame.py`` of ``13caa2a`` copied in. The RTL is the
same on both.

``short_frames_link_loss`` at the top level, before and after:

.. code-block:: text

   [312651000] port 1: packet count 00000419 index 0 differs
     got      54500100000004190000012000a6002946...
     expected 545001000000041900000100007b002038...
   FAIL short_frames_link_loss: case short_frames_link_loss: 47 packets matched, 43 wrong or unexpected, 43 missing, ...

   PASS short_frames_link_loss: case short_frames_link_loss: 90 packets matched, 0 wrong or unexpected, 0 missing, ...
     case short_frames_link_loss: frame latency at most 11.9 us (frame 0000042f), 90 frames timed, ...

Before the fix the board set mask bit 5 on counts 1049 to 1080 (0x419 to
0x438) and the model on 1052 to 1083, and every data frame from 0x417 on
differed, because the stimulus samples sat three frames off. After it both
sides flag 1052 to 1083 and the case matches bit for bit.

``reset_tx_owed`` (``make frames-new``) after the change:

.. code-block:: text

   PASS reset_tx_owed: case reset_tx_owed: 227 packets matched, 0 wrong or unexpected, 0 missing,
        9 frames empty with overflow where allowed, ...
   case reset_tx_owed: frame latency at most 494.1 us (frame 00000508), 101 frames timed, 0 untimed,
        0 over the 500 us deadline, 271 owed through an outage of every port ...
   wall time 1069 s for 3.14 ms simulated

On ``f5ea738`` the same case gave:

.. code-block:: text

   PASS reset_tx_owed: case reset_tx_owed: 227 packets matched, 0 wrong or unexpected, 0 missing,
        9 frames empty with overflow where allowed, ...
   case reset_tx_owed: frame latency at most 494.3 us (frame 00000509), 100 frames timed, 0 untimed,
        0 over the 500 us deadline, 272 owed through an outage of every port ...

The board sends the same packets in both runs. The testbench now keys the
last sample of every frame from 1001 on 32 samples (8 us) later than
before, and that holds for all 371 of them in ``tb_frames.txt``, so the
latencies it reads match the board's numbering. Frame 0x508, which leaves
empty with the overflow flag at the end of the outage, read over 500 us
before and was counted with the frames owed through the outage. It now reads
494.1 us and is timed like the others. No frame is over the deadline in
either run. The failure on two late frames (0x507 and 0x508 at 509.9 and
502.1 us) was seen before the empty-frame fix
(``runs/empty-frame-deadline/record.rst``), and neither run here shows it.

=======================================  ===========================  ===========================
Check                                    before (``f5ea738``)         after (``13caa2a``)
=======================================  ===========================  ===========================
``make model-test``                      327 passed                   333 passed
``tests/model/test_first_frame.py``      4 of 6 fail                  6 passed (within the 333)
``make model-cases``                     not run                      passes
``make model-check``                     not run                      42 cases ok
``short_frames_link_loss``, top level    fails, 47 matched,           passes, 90 matched
                                         43 wrong, 43 missing
``make frames-new`` (``reset_tx_owed``)  passes, 227 matched,         passes, 227 matched,
                                         latest 494.3 us (0x509),     latest 494.1 us (0x508),
                                         100 timed                    101 timed
``make top-test``                        not run                      35 of 35 and the second
                                                                      request run pass
``make model-selftest``                  not run                      both bad copies rejected
``make owed-runs``                       not run                      passes, 446 matched,
                                                                      latest 496.3 us (0x52b)
``make model-efficiency-quick``          not run                      passes, pulse samples kept
                                                                      1.00000, noise-only 0.00000
=======================================  ===========================  ===========================

``make top-test`` ran with ``TOP_JOBS=3`` beside ``make frames-new``, so that
no more than four simulations ran at once.

Not run
-------

* The full-length cases, ``short_frames_link_loss_full`` among them, were not
  run after the change, neither through the model nor at the top level.
  Every one of them runs at the full board's reset period of 512 samples,
  so their numbering does not move.
* ``make owed-runs`` and ``make model-efficiency-quick`` were not run on
  ``f5ea738``, so the table gives no before figure for them.
* No case writes ``TRAIN_HEARTBEATS`` below its reset value of 8 or changes
  a setting during the training time after a clock switch, so the comparison
  with the value in force is covered by the model tests alone.
* A board reset to a period shorter than a case's own is refused by the
  scenario and not modelled.
