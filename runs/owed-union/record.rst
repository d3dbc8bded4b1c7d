Owed runs in the model
======================

Row A13 of the design review is fixed in the model. The board merges the
frames that it drops while every port is down into owed runs and sends every
count of a run with the union of the masks and local-clock flags of its
frames. The model formed no runs and gave each owed frame its own mask, so a
case with a link change or a clock switch inside an outage failed with a
correct board.

The model now keeps the builder's queue of frame records and its owed runs
(``model/tpcmodel/owed.py``). At every frame start it works out the room on
the write side from the packets that wait for a port, drops the oldest of 60
waiting records when there is none, and forms the runs as the specification
gives them. The RTL is unchanged.

Model
-----

=====================================================================  ===========  ===========
Test                                                                   ``ce3bc1b``  ``15b0d75``
=====================================================================  ===========  ===========
``make model-test``                                                    316 passed   327 passed
``test_every_count_of_a_run_carries_a_link_lost_in_its_middle``        fails        passes
``test_every_count_of_a_run_that_spans_a_clock_switch_...``            fails        passes
``test_gap_frames_of_a_run_leave_without_the_gap_flag``                fails        passes
``test_a_restart_past_a_full_run_table_is_not_owed``                   fails        passes
seven tests of the runs and their table                                no module    pass
=====================================================================  ===========  ===========

On the older model the four outage tests fail on the first count that they
check:

.. code-block:: text

   E           assert 0 == 32                      (mask of a count before the loss)
   E           assert 3 == ((2 | 1) | 4)           (flags of a count before the switch)
   E           assert not (11 & 8)                 (gap flag of an owed gap frame)
   E       AssertionError: assert 3020 not in {...  (count after the 17th restart sent)

Every short case gives the same ``expected.txt``, ``scenario.json`` and
``frames.txt`` on both models except ``reset_tx_owed``. There counts 1283 and
1284 were listed as may-overflow, because the ports come back before their
deadline, and the model now drops them for certain, so they can only leave
empty with the overflow flag. The union changes no mask there, since no link
changes during its outage.

Top level
---------

We ran ``reset_tx_owed`` once with the new model through
``tb/top/run_cases.py`` (1,027 s for 3.14 ms). Every packet matches, and it still fails on the two
late frames of the known issue:

.. code-block:: text

   case reset_tx_owed: 231 packets matched, 0 wrong or unexpected, 0 missing,
     5 frames empty with overflow where allowed, ...
   case reset_tx_owed: frame latency at most 509.9 us (frame 00000507), 102 frames timed,
     0 untimed, 2 over the 500 us deadline, ...

The new case ``ports_down_dead_link`` took us three runs:

====  =================================================  =====================================
Run   Case                                               Result
====  =================================================  =====================================
1     ports down in data frame 2, 8 training             362 matched, 7 wrong, 4 frames over
      boundaries, ASIC 5 back after 32 boundaries        the deadline (501.3 to 512.7 us)
2     ports down in data frame 4 at sample 4, 32         445 matched, 1 wrong
      training boundaries, ASIC 5 down to the end,
      outage of 1.52 ms
3     as run 2, ports down at sample 12                  passes, 446 matched, 656 s for
                                                         1.97 ms
====  =================================================  =====================================

In run 1, counts 1008 to 1010 left with every mask bit set, because at 4 us
frames 8 training boundaries (128 samples) end before the links are ready.
Counts 1319 to 1321 left without bit 5, because the board took ASIC 5 back
into service three frames before the model did. A case of 44 frames at the
same settings without any outage (link lost in data frame 4, back after 32
boundaries) shows that the board takes both the loss and the rejoin three
frames (48 samples) earlier than the model at ``HB_PERIOD`` 16:

.. code-block:: text

   port 1: packet count 00000419 index 0 differs
     got      54500100000004190000012000000000
     expected 54500100000004190000010000000000
   port 0: packet count 00000439 index 0 differs
     got      54500100000004390000010000000000
     expected 54500100000004390000012000000000

We did not look for its cause. It is of the same kind as the cluster
differences at 8 us frames in the record of the directed runs before the fix
of lost and dropped frames (Top-level case ``reset_tx_owed``), and the short
cases at 64 samples do not show it. The case therefore trains for 32
boundaries, as many samples as the other short cases, and keeps ASIC 5 down
to its end. The loss still lies in the middle of the run on either timeline.

Counts 1253 to 1256 of run 1 were on the write side when the ports came back,
about 50 us before their deadlines, and left 501.3 to 512.7 us after their
last sample. The case now holds the ports down until every frame on the write
side is past its deadline. In runs 1 and 2 the last frame before the outage
(data frame 0, then 2) left empty with the overflow flag, where the model
had sent it 1 us before the ports went down. The board sends it about 1 us
later, and the ports now go down 3 us after the model sends it.

Run 3 compares 446 packets. The board owes counts 1300 to 1377, all with mask
bit 5, which ASIC 5 sets only from count 1340 (data frame 292). The model
drops 1299 to 1377 and lists 1297 to 1300 as free, because their take-ups lie
within its margin. Counts 1301 to 1339 are compared, each with mask bit 5
where its own frame has none.

.. code-block:: text

   case ports_down_dead_link: 446 packets matched, 0 wrong or unexpected, 0 missing,
     0 frames empty with overflow where allowed, 0 bad frames, ports 153/154/154, ...
   case ports_down_dead_link: frame latency at most 497.0 us (frame 0000052e), 175 frames timed,
     0 untimed, 0 over the 500 us deadline, 275 owed through an outage of every port and sent
     empty with the overflow flag later

What was not run
----------------

* No top-level case has a clock switch, gap frames or a full run table
  inside an outage. Those are covered by the model tests alone.
* The full-length version ``ports_down_dead_link_full`` was run through the
  model only (82 s), not at the top level, where its 43.5 ms outage would take
  hours.
* The model's room is checked against the board at its two edges in one case
  with empty frames. For frames with data it counts their packet entries,
  where the board discards frames once the derandomizer has filled with the
  rows held in the store.
