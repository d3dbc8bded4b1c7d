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
