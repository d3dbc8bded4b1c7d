Late empty frames, the release margin and the take-over count
==============================================================

The run record of the empty frame deadline left three items open. An empty
frame sent late with the overflow flag counted in counter 62, a data frame
that passes its release check with little to spare behind a run of
header-only packets had no case, and the take-over that finds the owed run
table full was run once by hand. All three are now builder runs of ``make
fb-test``. Before is the dispatcher of ``f5ea738`` in a scratch copy of the
branch, with the testbench of ``b0a50c5``. After is the RTL of ``de67418``.

Counters 62 and 63
------------------

We read the two counters as one count per retired frame. Counter 62 counts a
frame whose packets left as built. Counter 63 counts a frame that left as one
header-only packet with the overflow flag or was cancelled, whatever set the
flag. The dispatcher chose the counter at retirement from the ring entry's
overflow bit and its cancel bit, but the check at hand-out sets the overflow
flag on the held packet only. An empty frame found late, on its first send or
on a resend, therefore retired as sent.

The dispatcher now sets the entry's cancel bit when it hands a packet with the
overflow flag to a port. The bit exists for every ring entry, so no flip-flop
is added. Apart from the counter it only drops data packets of the frame that
wait for a resend, and a frame whose header-only packet carries the overflow
flag has none. The testbench compares the pulses of both counters with the
frames seen on the wire in every run.

Take-over with the table full
-----------------------------

Run ``owed-takeover`` is ``owed-full`` with the ``tx_clk`` reset of
``tx-reset-crowded``. The frames that the reset may leave out are marked
apart from those that the table refuses, and counter 77 must equal the
refused frames that sent nothing plus one for the reset. The take-over
already counted on ``f5ea738``, so this run passes there too. To see it fail
we removed the take-over's term ``walk_refused && !walk_refusing`` from
``owed_refused`` in a scratch copy of ``fb_write``. ``owed-full`` still
passes on that copy and ``owed-takeover`` fails:

.. code-block:: text

   counters: 108 frames sent, 207 overflowed, 2 packets resent, 85 refused by the owed run table
   ERROR: 85 frames refused by the owed run table, 85 sent nothing, 1 take-overs expected

A data frame behind header-only packets
---------------------------------------

Run ``tight-after-outage`` holds every port down for 2 ms at frames of 16
samples, with the ports at line rate (no random gap). When the ports return,
the store holds about 124 header-only frames, discarded or owed. Three short
frames behind them get deadlines that were found with ``+show_checks``. The
testbench computes the bytes to spare as what three ports send by the true
deadline less the backlog of the check, and requires it within a set range.

=====  ==================  ========  =========================================
Count  Kind                Deadline  Required
=====  ==================  ========  =========================================
6471   data, one packet    236 us    0 to 1,000 bytes to spare, never late
6477   data, one packet    229 us    5,472 to 6,472 bytes, whole and in time
6480   no clusters         220 us    passes its check, then sent late with
                                     the overflow flag
=====  ==================  ========  =========================================

On the old dispatcher 6471 passed its check with 431 bytes to spare and ended
2.3 us late, its packet took 312 bytes of the room of 6477, and 6480 counted
as sent:

.. code-block:: text

   count 00001947 checked with 10480 bytes, 431 to spare by its deadline, passed 1
   count 0000194d checked with 11318 bytes, 5407 to spare by its deadline, passed 1
   ERROR: count 0000194d checked with 5407 bytes to spare, outside 5472 to 6472
   ERROR: count 00001947 index 0 on the wire 2286 ns after its deadline
   ERROR: counters give 105 frames sent and 515 overflowed, the wire 104 and 516

The port trace of that run shows the 119 header-only packets handed out
between the check of 6471 and its own packet, 3,447 cycles later, at 28.7
cycles each on average (27, 29 or 30), where three ports take one every
27.3. That lost about 170 cycles. The 312-byte packet then took 476 cycles
from its hand-out to its end on one port, where the estimate counted 104
cycles of three ports. That part holds behind any backlog, and at the largest
payload limit the last packet can end up to 1,410 cycles after the estimate.

The fix takes ``RELEASE_MARGIN`` = 57 units of 256 ns (1,824 cycles,
14.6 us) off the budget in the release tracker, one packet at the largest
payload limit plus 256 cycles. The rechecks and the late check at hand-out
keep the deadline. It costs a 12-bit comparison and subtractor before
``track_budget`` and no flip-flop. After the fix:

.. code-block:: text

   count 00001947 checked with 10480 bytes, 431 to spare by its deadline, passed 0
   count 0000194d checked with 11006 bytes, 5719 to spare by its deadline, passed 1
   count 00001950 checked with 11006 bytes, 6541 to spare by its deadline, passed 1
   count 0000194d: latest packet 9074 ns before its deadline
   count 00001950: latest packet 11410 ns before its deadline

Frame 6477 passed the margined check with 247 bytes beyond the 5,472 of the
margin. Its 5,719 bytes to spare are 15.3 us of three ports, and it ended
9.1 us before the deadline, so the run ahead of it and its own packet used
6.2 us of the margin. Its packet is small, and no run places a packet at the
largest payload limit behind such a run.

The model
---------

The model checked the release against the whole deadline, and the RTL's
margin lay inside its 10% band of 50 us, so no case could tell them apart.
The model now ends the release check ``RELEASE_MARGIN`` before the deadline
and takes its band around that point. The rechecks at a port loss keep the
deadline, and the smallest slack of the efficiency figures is still counted
to the deadline. ``tests/model/test_release.py`` releases an empty frame on
idle ports 2, 9 and 14 us before its deadline, where it must go empty, and
16 and 40 us before, where it must leave as built. With the margin taken out
of a scratch copy of the model the three inner cases fail.

Runs
----

======================  ================================  ================================
Check                   before                            after
======================  ================================  ================================
``tight-after-outage``  fails: 6471 2.3 us late, 6477     passes: 106 whole, 512 empty
                        with 5,407 bytes to spare,        with overflow, 2 cancelled,
                        counters 105 and 515 against      counters 103 and 517 as on the
                        104 and 516 on the wire           wire
``owed-takeover``       passes, 86 refused                passes, 86 refused
other 18 runs           pass with the counter check       pass, same frames and counters
``make fb-test``        19 of 20 runs pass                21 passed (20 runs and the bad
                                                          run), lint included
``make model-test``     not run                           333 passed
``make top-test``       not run                           34 of 34 and the second request
``make frames-new``     not run                           passes: 227 matched, 9 empty
                                                          with overflow, none later than
                                                          494.3 us
======================  ================================  ================================

``make top-test`` ran with ``TOP_JOBS=3`` beside ``make frames-new``, to keep
four simulations on the machine. Both ran with the margined release check
of the model.
``reset_tx_owed`` reports:

.. code-block:: text

   PASS reset_tx_owed: case reset_tx_owed: 227 packets matched, 0 wrong or unexpected, 0 missing, 9 frames empty with overflow where allowed, ...
   case reset_tx_owed: frame latency at most 494.3 us (frame 00000509), 100 frames timed, 0 untimed, 0 over the 500 us deadline, ...

No frame with data leaves after its deadline. The case reads every latency
8 us high (README), so the latest frame left about 14 us before its
deadline. The run record of the empty frame deadline gave 225 matched and 11
empty for the same case, and we did not trace which frames moved between the
two outcomes. Both are allowed by the model.

Size and timing
---------------

``make fb-size``, frame builder alone with ``-nowidelut``:

=================  ===========  ===========
Cell               ``f5ea738``  ``de67418``
=================  ===========  ===========
LUT4               9,371        9,367
CCU2C              1,492        1,498
TRELLIS_DPR16X4    111          111
TRELLIS_FF         6,751        6,751
=================  ===========  ===========

``make fb-timing`` on the two netlists, against aims of 106.7 and 166.7 MHz:

====  ====================  ====================
Seed  ``f5ea738``           ``de67418``
====  ====================  ====================
1     107.3 / 148.3 MHz     113.2 / 133.0 MHz
2     103.7 / 132.9 MHz     112.8 / 152.0 MHz
====  ====================  ====================

The figures are ``core_clk`` / ``tx_clk``. Every worst ``tx_clk`` path ends in
the dispatcher, and none passes ``track_budget`` or the cancel bits:

====  ====================================================  ==========
Seed  Worst ``tx_clk`` path                                 Delay
====  ====================================================  ==========
1     before, ``quiet`` to ``result_head``                  6.74 ns
2     before, descriptor FIFO pointer to ``result_ram``     7.53 ns
1     after, token bucket ``take`` to ``slot_rec``          7.52 ns
2     after, ``resend_fifo`` pointer to ``cand_q``          6.58 ns
====  ====================================================  ==========

The longest path over both seeds is 7.53 ns before and 7.52 ns after, and
about three quarters of each is routing, so the change of seed 1 is
placement.

Not run
-------

* Seed 3 of ``make fb-timing``, the whole-image synthesis and packing,
  ``make fb-netlist`` and the full-length cases were not run. The image does
  not place (README), so the flip-flop budget is judged by the unit's count
  alone.
* The rechecks after a port loss use the deadline itself and spread the last
  packet over three ports as before. No run shows a rechecked frame ending
  late.
