Empty frames at the end of an outage, and the owed run counter
==============================================================

Case ``reset_tx_owed`` (``make frames-new``) matched every packet and its one
reply, but the testbench timed frames 1287 and 1288 (0x507, 0x508) at 509.9
and 502.1 us. Both are empty frames, one header-only packet each, since the
case carries noise alone. The same change gives row A12 its counter.

Cause
-----

We ran the case with ``--trace --dump`` on ``ce3bc1b``. Frame 1287 was not
held in the TX store through the outage. Every port came back at 2,845 us,
the write side took the frame up from its queue 9.6 us later, and its entries
reached the TX store 34 us after the outage, behind the owed counts and the
frames discarded meanwhile:

.. code-block:: text

   close 2854600000 count 00000507 ... deadline 62500 elapsed 56100
   release 2878785000 now 28026 count 00000507 time 3390 wire 82 backlog 10004 bytes 10168
     ... up 111 capacity 3390 3390 3390 sum 10170 ok 1
   release 2878937000 now 28045 count 00000508 time 4350 wire 82 backlog 10086 bytes 10168
     ... up 111 capacity 4350 4350 4350 sum 13050 ok 1

The close gives the slot tick of the last sample at 2,854.6 - 448.8 =
2,405.8 us, so the deadline is at 2,905.8 us. The release check found 124
header-only packets (10,168 bytes) against 10,170 bytes that three ports send
in the 3,390 byte times left, and passed with 2 bytes to spare. The dump
shows the packets of that run 216 to 240 ns apart, 28 cycles a packet on
average, where three ports take one every 27.3 cycles at 82 wire bytes:

.. code-block:: text

   00000506 0 1 2906035000 54500100000005060000030000000000
   00000507 0 2 2906275000 54500100000005070000010000000000
   00000508 0 0 2906491000 54500100000005080000010000000000

The packet of 1287 was handed to a port just before its deadline and its end
passed the PHY model at 2,906.275 us, 0.5 us late on the board's own clock.
The check assumes ports sending back to back, which holds for data packets,
whose wire time covers the dispatcher's work many times over, but not for a
long run of header-only frames. After the check nothing looks at the deadline
of an empty frame again, because the recheck covers only frames with data
packets left and the late check at hand-out covered only resends.

Frame 1288 was not late on the board's clock. Its deadline was at 2,913.8 us
and its packet ended at 2,906.5 us. The testbench reads every latency of this
case 8 us high, see below.

Fix
---

``packet_dispatch`` holds the one packet of an empty frame to ``LATE_MARGIN``
on its first send as well, through the ``held_late`` register that already
checks resends. A packet found late leaves with the overflow flag, as a late
resend of an empty frame did. The specification (Ports, tokens and the
deadline) states the rule with this case as its example, and review row A19
records it. The model lists counts 1280 to 1341 as ``may_overflow``, because
their release comes with a port back before their deadline, so it already
allows what the board now sends and is unchanged.

Row A12 gets counter 77 (``fb_write.owed_refused``, out of the frame builder
on ``core_clk``). A dropped frame refused by the full owed run table counts
once, and a take-over that finds no place counts once per ``tx_clk`` reset,
because after the first refusal the walk refuses two runs every seven cycles
and the counter's pending count would saturate. The simulation error is gone,
since the testbenches now check the count.

Runs
----

============================  ==========================================  ==========================================
Check                         ``ce3bc1b``                                 this change
============================  ==========================================  ==========================================
``make frames-new``           fails, 229 matched, 7 empty with            passes, 225 matched, 11 empty with
                              overflow, latest 509.9 us (0x507),          overflow, latest 494.3 us (0x509),
                              2 over 500 us                               none over 500 us
``make fb-test``              17 runs and the bad run pass                18 runs and the bad run pass, the 17
                                                                          earlier runs with the same frames and
                                                                          counters
builder run ``owed-full``     not run (no counter)                        passes, 86 frames refused, 86 sent
                                                                          nothing
``owed-full`` on a bad copy   not run                                     fails with the pulse of ``fb_write``
                                                                          held low, 0 refused, 86 sent nothing
============================  ==========================================  ==========================================

A run of the case with ``--dump`` after the change shows every packet at the
same time as before, with counts 1287 to 1290 carrying the overflow and last
flags (0x03) and 1291 and later with the last flag alone.

The take-over's count was tried once by hand, with ``owed-full`` and the
``tx_clk`` reset of ``tx-reset-crowded`` together. The walk finds the table
full and leaves the one committed run unowed (114 counts on the write side
and 106 held by the TX side), and the counter reads 86, 85 refused frames and
the reset once, against 305 counts that sent nothing. That combination is not
in ``make fb-test``, whose check of the counter against the frames that sent
nothing holds only without a reset.

``make reg-test`` passes, with counter 77 pulsed, read and cleared and index
78 refused as missing. ``make top-test`` passes 34 of 34 cases and the second
request run, and ``lint-verilator``, ``lint-yosys``, ``fb-lint`` and
``reg-lint`` pass. ``inject-lint`` fails on two empty pin connections of
``inject_ooc_top``, as it does on ``ce3bc1b``.

Size and timing
---------------

``make fb-size``, frame builder alone with ``-nowidelut``:

=================  ===========  ============
Cell               ``ce3bc1b``  this change
=================  ===========  ============
LUT4               9,365        9,371
CCU2C              1,492        1,492
TRELLIS_DPR16X4    111          111
TRELLIS_FF         6,749        6,751
LUT equivalents    13,015       13,021
=================  ===========  ============

The two new flip-flops (``walk_refusing`` and ``owed_refused``, kept now that
it drives a port) take the write side's own reset and no enable. The LUT
count moves with the order of the terms alone: the unchanged RTL gives 9,355
with the three terms of ``held_late`` reordered, and this change gave 9,432
with its new term written first.

The register block alone (``build/reg/register_alone.stat``) goes from 2,526
to 2,585 LUT4, 191 to 243 CCU2C and 1,812 to 1,816 flip-flops. The counter
bank alone adds 18 LUT4 and 4 flip-flops from 77 to 78 counters and no carry
cell, and the register block's CCU2C count is 226, 191, 243, 211 and 224 for
76 to 80 counters, with one more 4-bit adder each time, so the carry cells
follow the mapping and not the counter.

``make fb-timing``, seed 1: ``core_clk`` 104.4 MHz before and 107.3 MHz
after, ``tx_clk`` 148.3 MHz both, against aims of 106.7 and 166.7 MHz.

Sample numbers of this case
---------------------------

The testbench times a frame from the moment the last sample reaches the pins,
found by the ASIC tag, and the ASICs take their tags from the board's SYNC.
Here the case writes ``HB_PERIOD`` = 32 before the first boundary. The board
executes the write in the first processing frame and loads it at the next
boundary, so frame 1000 runs with 64 and the message of 1001 realigns the
generator to sample 64. The model starts frame 1001 at sample 32. A probe of
the generator on ``ce3bc1b``:

.. code-block:: text

   hbprobe 100000000 count 1000 sample 0 period 64 realign 0
   hbprobe 108000000 count 1001 sample 64 period 64 realign 1
   hbprobe 116000000 count 1002 sample 96 period 32 realign 0

From frame 1001 on, the ASICs send the samples that the model numbers 32
higher, the testbench keys each frame's last sample one frame early, and
every latency of the case reads 8 us high (13.0 us for an empty frame in
quiet times, against 5.0 us in ``pad_noise`` and for frame 1000 here). The
same offset would explain the cluster differences at this period that the
directed run record noted, which the case now avoids by carrying noise alone.
We did not change the model or the case. The offset no longer shows in the
verdict, because the frames close to their deadlines now leave empty, and 1288
leaves empty only because its packet was handed out within ``LATE_MARGIN`` of
its deadline.

Not run
-------

* No case shows a data frame that passes its check with little to spare
  behind a run of header-only packets. Such a frame is still checked again
  only after a port loss.
* The retire event of an empty frame sent late with the overflow flag is
  counted as a frame sent (counter 62), as for a late resend before.
* The murphi models do not follow the late check and were not rerun.
* ``reset_tx_owed_full``, the whole-image synthesis and the netlist runs of
  the builder were not run.
