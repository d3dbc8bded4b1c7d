Sustained occupancy at the 80% port share
=========================================

``make top-full TOP_FULL_CASES=sustained_occupancy_full`` ran on commit
``892d97a``: 12.5% occupancy on every pad for 21.87 ms, a heartbeat period of
512 samples, ``PORT_SHARE`` 205 (80%) and a 500 us deadline. It ran to its
end in 7,539 s of wall time and fails::

  FAIL sustained_occupancy_full: 4262 packets matched, 6 wrong or unexpected, 170 missing,
    5 frames empty with overflow where allowed, 0 bad frames, ports 1428/1427/1426
  data frame load 83.5/83.6/83.5 %, 2.506 Gb/s, second half 79.8/79.9/79.8 %
  frame latency at most 286.5 us (frame 00000438), 168 frames timed, 0 over the 500 us deadline

The model sends 139 of the 168 frames whole and lists 29 as may-overflow,
because its decision lies within 10% of a limit. The RTL sends five of those
empty with the overflow flag, which the check allows, and six more that the
model sends whole:

=========  =========  ========  =======
Count      Clusters   Packets   Port
=========  =========  ========  =======
0x439      1,566      28        1
0x44b      1,650      29        0
0x45d      1,594      28        2
0x470      1,580      28        1
0x479      1,599      28        0
0x48b      1,631      29        1
=========  =========  ========  =======

Each is among the largest frames of the run, about 41 kB, and each follows a
frame of the may-overflow list within a few counts. The port load over the
second half is 79.8%, at the share. The likely cause is the dispatcher's
admission check, which refuses a frame whose wire bytes, added to the backlog
of its port, cannot leave at the share before the frame's deadline. The RTL
counts the backlog exactly, the model approximates the port timing, and the
two part by more than the model's 10% margin on these frames. This has not
been confirmed by a trace.

The same case on commit ``9d3f047``, which lacks the frame builder and
transmitter changes of ``892d97a``, fails on the same six frames with the
same counts (5,134 s of wall time, latest frame 286.4 us), so the fault is
older than those changes. The case has not been run on the tip.

Trace of the first failing frame
--------------------------------

The testbench now writes one line per frame under ``+dispatch_trace``: the
close on the core side (discard causes, rows of the frame and rows in use)
and the release check on the TX side (``R``, wire bytes, backlog, tokens, port
capacities and the result). ``+trace_stop`` ends the run after the release
check of a given count. The case ran on ``2371c48`` up to the release check of
0x43a, 11 ms simulated in 2,785 s. The lines of 0x438 and 0x439 read::

  close 10473188000 count 00000438 zs_overflow 0 full 0 ... rows 5084 used_rows 10073
  close 10601763000 count 00000439 zs_overflow 0 full 1 ... rows 0 used_rows 5545
  release 10743249000 now 1342343 count 00000439 overflow 1 packets 0 rows 0 time 44288
    wire 82 backlog 3278 bytes 3360 tokens 1476 1123 353 up 111 capacity 36938 36585 35815
    sum 109338 ok 1

The dispatcher's admission check is not the cause. It passed for all 83
frames up to 0x43a, with at least 66 KB to spare (0x438). Frame 0x439 was
dropped on the core side, because the derandomizer was full while it was
written, and it reached the dispatcher as an empty frame with the overflow
flag. The frame before it, 0x438, had been kept with 167 rows (1.3 KB) to
spare. The model dropped 0x438 instead, 36 us before its last word, and
listed it as may-overflow. Keeping it left no room for 0x439, which the
model had sent whole without doubt.

The derandomizer is freed as the ports send, and the model's ports sent
later than the RTL's. With the buckets nearly empty, the model gave each
packet to the port whose turn it was and waited there for tokens, and it
charged the tokens when the packet started. The specification (Ports, tokens
and the deadline) skips a port that lacks tokens or holds two packets and
charges the tokens when the packet is given, which is what
``packet_dispatch`` does. The model's notes listed the strict turn among the
rules that the specification leaves open, which it does not. The RTL follows
the specification, so the model was fixed:

* The model chooses ports and charges tokens as the specification says.
* A close decision is followed into the frames after it. When the model drops
  a close frame, its bytes are kept as a surplus, and a later frame that would
  not fit or would be late with that surplus is listed as may-overflow too
  (``doc/model.rst``).

``tests/model/test_ports.py`` checks the port choice, and all three of its
tests fail on the old model. A test in ``tests/model/test_board.py`` runs a
crowded case with a derandomizer 512 and 1024 bytes larger and smaller, and
requires every frame whose outcome changes to be listed. Without the surplus,
the two larger sizes turn frames that are not listed.

Inputs of the release check of 0x439 and the outcome of the two frames, from
the trace and from the model before and after the fix:

==============================  ============  ============  ============
At the release of 0x439         RTL           Model before  Model after
==============================  ============  ============  ============
``R``, ``tx_clk`` cycles        44,288        61,906        61,906
Backlog, wire bytes             3,278         2,428         42,978
Tokens of the three ports       2,952         5,194         2,836
Frame 0x438                     whole         empty         whole
Frame 0x439                     empty         whole         empty
==============================  ============  ============  ============

``R`` and the backlog differ for another reason, which decides nothing in
this case. The dispatcher takes a frame in only when every packet of the
frame before it has been given to a port, and under token-limited load that
takes most of a frame period. The RTL therefore runs the check up to 141 us
after the frame is complete, with less time left and a smaller backlog. The
model checks at completion.

With the fix, the model drops 11 frames and lists 40 as may-overflow, where
it listed 29. The case then ran to its end on ``630497c`` (the RTL of the
earlier runs) with ``make top-full TOP_FULL_CASES=sustained_occupancy_full
TOP_FULL_TIMEOUT=20000 TOP_FULL_TRACE=1`` and passes in 5,348 s::

  PASS sustained_occupancy_full: 4262 packets matched, 0 wrong or unexpected, 0 missing,
    11 frames empty with overflow where allowed, 0 bad frames, ports 1428/1427/1426
  data frame load 83.5/83.6/83.5 %, 2.506 Gb/s, second half 79.8/79.9/79.8 %
  frame latency at most 286.5 us (frame 00000438), 168 frames timed, 0 over the 500 us deadline

====================  ===================================================
Frames dropped        Counts
====================  ===================================================
RTL                   0x42f 439 442 44b 454 45d 466 470 479 482 48b
Model before          0x42f 438 442 44a 454 45c 466 46f 477 482 48a
Model after           0x42f 439 442 44b 455 45d 466 470 479 482 48b
====================  ===================================================

The model after the fix differs from the RTL on 0x454 and 0x455 only, and
both are listed. The trace of the whole run shows no failed release check and
no recheck, so every one of the 11 frames was dropped on the core side for
lack of derandomizer space.

``make test CHECK_JOBS=2 TOP_JOBS=2`` on ``630497c`` passes all 22 checks,
the 31 short top-level cases and 273 model tests among them. Two jobs were
used because the full-length run took the third core.

Not checked:

* The other 30 full-length cases were not run again at the top level. The
  fixed model gives the same expected packets and lists on all of them except
  ``reset_tx_clk_full``, where 0x3f2 moves from the overflow frames to the
  may-overflow list.
* The efficiency run and the derived figures of the specification were not
  run again with the new port choice.
* The surplus follows one turned decision at a time. The crowded model case
  still turns an unlisted frame with a derandomizer 2 KB larger, where two
  close decisions in a row go the other way.
* The surplus of queued wire bytes, which can move a later deadline decision,
  has no test of its own.
