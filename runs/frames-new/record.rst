Lost and dropped frames, directed runs before the fix
=====================================================

The specification now states how owed frames leave after a ``tx_clk`` reset
and across a count restart, which frames a span marker flags, and when the
release check runs and what it counts (Ports, tokens and the deadline, and
Zero suppressor). The model follows the new rules. The RTL of this revision
does not, and the runs below show how it fails. They are collected in ``make
frames-new``, which stays out of ``make test`` until the frame builder is
changed.

Model
-----

``make model-test`` passes 281 tests on ``9c67b27``. Two of the new tests
fail on the model of ``8bcd520``, which is how the old rules show:

==============================================================  ===========  ===========
Test                                                            ``8bcd520``  ``9c67b27``
==============================================================  ===========  ===========
``test_held_packets_are_given_back_to_their_buckets``           fails        passes
``test_tx_reset_sends_write_side_frames_empty_with_overflow``   fails        passes
``test_surplus_*``, five tests of the surplus's queued bytes    passes       passes
==============================================================  ===========  ===========

Every short case gives the same ``expected.txt`` and the same
``scenario.json`` (apart from the model's own figures) on both models, so no
present case changes. ``make model-check`` passes with ``reset_tx_owed``
included. The full-length cases were not rerun, and
``sustained_occupancy_full`` is the one most likely to change, because its
releases are token-limited.

Builder run ``span-marker``
---------------------------

ASIC 4 owes markers for frames 7000 to 7003, then sends a span marker for
frames 7004 to 7008 with the loss list 0b10010. It ran on the RTL of
``8bcd520`` (``build/fb/span-marker.log``) and fails with five errors:

.. code-block:: text

   ERROR: count 00001b5c overflowed
   ERROR: count 00001b5e overflowed
   ERROR: count 00001b5f overflowed
   ERROR: count 00001b61 overflowed
   ERROR: count 00001390 overflowed
   fb-test: 0 passed, 1 failed

Frames 7004, 7006 and 7007 (0x1b5c, 0x1b5e, 0x1b5f) closed no cluster of
ASIC 4 and are flagged by the span, which is the fault. Frames 7009 and 5008
are flagged too, because the builder of this revision takes the four list
words for span markers of their own that match no pass.

Top-level case ``reset_tx_owed``
--------------------------------

Every port is down for 2.6 ms at 8 us frames, and a ``tx_clk`` reset comes
while frames are owed. The case ran alone on the RTL of ``8bcd520`` through
``tb/top/run_cases.py`` (the top-level part of ``make frames-new``), 3.14 ms
simulated in 707 s, on the case and model of ``a7ac8f2``, and fails on
missing packets alone:

.. code-block:: text

   FAIL reset_tx_owed: case reset_tx_owed: 122 packets matched, 0 wrong or unexpected, 140 missing,
     1 frames empty with overflow where allowed, 0 bad frames, ports 43/43/42, 1 of 2 register replies,
   reset checks: 0 violations, resets seen by DOMAIN_RESET bit 0 0 0 1 0 0 0

The model lists counts 1016 to 1124 as free (frames in the TX store or within
64 entries of its crowded level) and 62 counts from 1280 as may-overflow. The
log names the first ten missing counts, 1126 to 1135 (0x466 to 0x46f), the
frames past the crowded level whose entries the reset voided on the write
side. Which later counts make up the other 130 was not listed.

Two earlier runs of the case fed what it is now:

* With pulses at 5% occupancy (case of ``df837f5``, model of ``9c67b27``) it
  had 84 matched, 57 wrong and 178 missing. The model discarded every frame
  released with every port down, while the RTL released the frames waiting
  on the write side after the ports came back and sent them whole, as the
  specification asks. The model now lists such a frame as may-overflow when
  a port returns before its deadline.
* In that run the clusters of whole frames also differ from the model at
  this heartbeat period: frame 1015, the last of learning, has three clusters
  where the model has six, and frames 1342 to 1371 after the outage differ in
  their clusters. The short cases at 64 samples do not show this, and its
  cause was not looked for. The case now carries noise alone, so no frame
  has clusters.

The reply to the ``DOMAIN_RESET`` request is missing in both runs (1 of 2
replies). The request arrives while every port is down, and whether that is
a fault was not looked for.

What was not run
----------------

* No top-level case restarts the count while frames are owed. The cases
  restart the count only after a clock loss, and the frames forced empty by
  the clock switch carry another mask and the local-clock flag, which the
  board merges over a run and the model does not.
* No testbench times the release check on the RTL. The held-packet count is
  covered by the model test alone.
* The full-length version of ``reset_tx_owed`` was not run, and is left out
  of the release's full-length list with the short one out of ``make
  top-test``.
