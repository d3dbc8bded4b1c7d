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

The case ran alone on the RTL of ``8bcd520`` (tree of ``d74acac``, ``make
frames-new`` without its builder run), 3.14 ms simulated in 784 s, and fails:

.. code-block:: text

   FAIL reset_tx_owed: case reset_tx_owed: 84 packets matched, 57 wrong or unexpected, 178 missing,
     1 frames empty with overflow where allowed, 0 bad frames, ports 50/49/48, 0 command parity errors,
     1 of 2 register replies,
   reset checks: 0 violations, resets seen by DOMAIN_RESET bit 0 0 0 1 0 0 0
   frame latency at most 777.4 us (frame 000004de), 142 frames timed, 37 over the 500 us deadline

The model lists counts 1016 to 1124 as free (frames in the TX store or within
64 entries of its crowded level) and expects every compared count of the
outage as one empty packet with the overflow flag. The failures fall in three
groups, and only the first is the fault that the case is written for:

==========================  ===========================================================
Counts                      What the RTL sent
==========================  ===========================================================
1125 to 1133 and later      nothing, for the entries voided by the reset (the log
                            lists ten of the 178 missing packets, 1015 and 1125 to
                            1133)
1305 to 1315, 1327 to 1371  the whole frame with its data, where the model expects
                            the empty overflow frame
1015                        three clusters where the model has six (below)
==========================  ===========================================================

The second group is a fault of the model and not of the RTL. The model
releases a frame ``SKEW_WINDOW`` samples after it closes, finds no port up
during the outage and discards it. The RTL releases it when its entries reach
the TX side, after the ports are back, with time left to its deadline, so it
goes out whole, as the specification asks. The case therefore fails on a
correct board too, until the model times the release of a frame that waits on
the write side, or the case lists those frames as may-overflow.

Frame 1015 is the last frame of learning, and both sides have two-sample
clusters at its samples 30 and 31, the pre-samples of hits at the first
samples of data frame 0, but on different pads. The short cases at a
heartbeat period of 64 do not show this, and its cause was not looked for.

The reply to the ``DOMAIN_RESET`` request is missing (1 of 2 replies). The
request arrives while every port is down and the reply is due after the
reset, and whether that is a fault was not looked for.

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
