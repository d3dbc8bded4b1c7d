Top-level testbench, full-length cases, coverage and netlist
============================================================

All runs used commit ``ea7c87b`` with Verilator 5.046 and Yosys 0.69. The
top-level testbench now has a build with the reset defaults
(``-GFULL_SETTINGS=1``, ``make top-full``), a build with line coverage
(``make top-coverage``) and a build on the synthesized netlist
(``make top-netlist``). None of them is part of ``make test``.

Besides the packet comparison, every case now reports the bytes on the wire
of each port, the output of the data frames (the frames after training and
learning) against line rate, and the longest time from the last lane bit of a
frame's last sample at the pins to the end of its last packet on the wire. A
frame later than ``DEADLINE``, or a case with no frame timed, fails. The pins
see a sample up to about 1 us after the slot tick that the specification
counts from, so the figure is at most that much short. With the deadline set
to 20 us on ``occupancy_20`` the case failed as it must::

  frame 000003f5 left 37.2 us after its last sample
  case late: frame latency at most 37.2 us (frame 000003f5), 15 frames timed, 0 untimed, 3 over the 20 us deadline

In a short case, with three to six data frames of 16 us, the output figure
can pass 100%, because the packets of the last frames leave after their
frames' time.

Full-length cases
-----------------

Each case ran on one core while up to three other jobs shared the machine.
The testbench simulates about 2.5 us per second, so a 512-sample frame takes
about 50 s and a typical case 15 minutes.

==============================  ======  =======  =====  =======  ==========  =========  =========
Case                            Result  Matched  Wrong  Missing  Output      Latency    Wall time
==============================  ======  =======  =====  =======  ==========  =========  =========
``pulses_20_sigma_full``        PASS    91       0      0        1.013 Gb/s  58.7 us    1022 s
``register_writes_full``        PASS    145      0      0        1.987 Gb/s  133.3 us   889 s
``clock_loss_dead_link_full``   PASS    159      0      0        0.314 Gb/s  38.7 us    2197 s
``port_down_full``              PASS    136      0      0        2.179 Gb/s  153.0 us   782 s
``dead_link_full``              PASS    82       0      0        0.901 Gb/s  56.7 us    793 s
``occupancy_20_full``           FAIL    132      1      22       2.104 Gb/s  188.8 us   858 s
``full_hit_asic_full``          FAIL    56       73     97       2.058 Gb/s  130.0 us   902 s
``sustained_occupancy_full``    FAIL    3993     20     586      2.347 Gb/s  133.9 us   8386 s
``crc_errors_full``             FAIL    161      3      101      1.823 Gb/s  155.1 us   842 s
==============================  ======  =======  =====  =======  ==========  =========  =========

Output is the wire bytes of the data frames' packets over the data frames'
time, all three ports together. Latency is the largest over all timed frames
of the case. No frame of any case came within 300 us of the 500 us deadline.
``register_writes_full`` had its 3 of 3 replies, and ``port_down_full``
resent the frame cut on port 1 and matched every packet.

Rates
-----

At 10% occupancy the board's frames go out at the rate of the model's
efficiency run. The 10% frames of ``occupancy_20_full`` that matched bit for
bit (counts ``0x3f1``, ``0x3f4`` and ``0x3f5``) take 34,910, 35,764 and
33,826 bytes on the wire. Over a 128 us frame that is 2.18, 2.24 and
2.11 Gb/s, 72.6% of the three ports on average and below the 80% limit. The
20% frame (``0x3f2``, 63,748 bytes) left whole within 188.8 us of its last
sample.

At a sustained 12.5% the token buckets hold the ports below their share::

  case sustained_occupancy_full: data frame load 78.3/78.5/77.9 %, 2.347 Gb/s, second half 77.6/77.7/77.0 %

The first figure covers all 159 data frames and includes the buckets'
initial 81,920 bytes each, and the second covers the last 80 frames. The RTL
discards more frames than the model in this case (see below), so the load is
lower than the model's frames would give.

Failures
--------

``occupancy_20_full`` and ``sustained_occupancy_full``: the derandomizer is
freed by whole frames. Frame ``0x3f3``, the 10% frame after the 20% frame,
arrives as one header-only packet with the overflow flag, where the model
sends it whole in 22 packets and does not list it as close to a limit::

  port 1: packet count 000003f3 index 0 differs
    got      54500100000003f30000030000000000
    expected 54500100000003f3000000000169004c...

A probe of the frame builder shows the cause. The used rows rise while frame
``0x3f2`` is written and fall only in steps of whole frames (9728 to 5696 at
1.487 ms, when the last packet of ``0x3f1`` had been sent). While ``0x3f2``
is on the wire its 7,970 rows stay claimed, so ``0x3f3`` meets the row limit
at 1.5996 ms (``row refused: used_rows 10238``) and is discarded. The model
frees the space of each packet when its port reports it sent, and its
derandomizer peaks at 64,204 of 81,920 bytes in this case. In the RTL,
``packet_dispatch`` pushes a frame's rows into the free FIFO only when the
oldest frame retires. The RTL must free rows packet by packet, or the model
and the specification must take the frame rule. In the 12.5% run the RTL sent
20 frames empty with the overflow flag, 17 of them frames that the model sends
whole and does not mark as close to a limit (``0x3f5``, ``0x3f9``, ``0x401``
and on). ``crc_errors_full`` runs at about 13% occupancy with frames of 33
to 35 packets, and the RTL sends every other data frame (``0x3f2``,
``0x3f4``, ``0x3f6``) empty with the overflow flag where the model sends it
whole. It was not probed, but it has the same signature, since two such
frames together are larger than the derandomizer. The short cases have frames
eight times smaller and never reach the limit.

``full_hit_asic_full``: a suppressor loses clusters without the overflow
flag. In frame ``0x3f2`` every pad of ASIC 3 is saturated. Packets 0 to 14
match. From packet 15 on, the RTL's packets lack clusters of ASIC 3 (the first
is pad 127, start 128, 64 samples) and carry later clusters of the other ASICs
instead, and the frame has 29 packets against the model's 44. Frames ``0x3f3``
and ``0x3f4`` are short in the same way (20 against 24, 19 against 21), and
none of them has the overflow flag. A probe shows suppressor 3 raising its
``overflow`` output 370 times between 1.446 and 1.845 ms, while the frame
builder never marks a frame as overflowed. The suppressor's output buffer is
built with 512 words (``zs_output_buffer #(.DEPTH(512))``), where the model
assumes 1536 and peaks at 1073 words in this case. So there are two faults:
the buffer is a third of the model's, and its overflow does not reach the
frame's flags, which the specification requires (Zero suppressor section) and
review row R7 was meant to fix.

The testbench did not accept the empty overflow frame for the counts that the
model lists as ``may_overflow``, as the model's document says it should. This
is fixed (``tb_may_overflow.txt``), after the 12.5% run. Three of that run's
20 discarded frames were such counts, so the case still fails on the other 17.

Line coverage
-------------

``make top-coverage`` builds the testbench with ``--coverage-line``, runs the
20 short cases on it (all pass), merges the 20 ``coverage.dat`` files with
``verilator_coverage`` and calls ``tools/line_coverage.py``. The script counts
the ``rtl/`` lines that carry a Verilator line coverage point and the share of
them that ran at least once. It fails below the limit given to it (90 in the
make target), on a missing info file and on a line that it cannot parse. The
cases took 5,965 s of simulation on one core.

::

  rtl/register_block.sv           337      399   84.5%
  rtl/asic_command.sv              44       50   88.0%
  rtl/timing_receiver.sv           36       40   90.0%
  rtl/eth_rx.sv                   113      125   90.4%
  rtl/eth_port.sv                  32       35   91.4%
  rtl/zero_suppressor.sv          272      297   91.6%
  rtl/packet_dispatch.sv          359      387   92.8%
  rtl/eth_tx.sv                   162      173   93.6%
  total                          3018     3190   94.6%
  line coverage: PASS, 94.6% against the limit of 90%

The other 31 files are at 96.9% or above, 25 of them at 100%. With the limit
raised to 95 (``make top-coverage-report TOP_COVERAGE_LIMIT=95``) the check
fails as it must::

  line coverage: FAIL, 94.6% is below the limit of 95%

The packages hold no coverage points, and the ``TPC_CLOCKING_ONLY`` branch of
the top level is not elaborated, so neither is counted.

=========================  ===============================================================
File                       Lines not reached, and why
=========================  ===============================================================
``register_block``         Reads, counter clears, unknown opcodes, malformed requests,
                           clamping and the read-back of most global registers. The
                           cases only write tables, pre and post lengths and
                           ``MAX_CLUSTER``. The register unit testbench covers these.
``asic_command``           The path for an external command (TRAIN, RESET) and its
                           address decode. The top level ties ``command_valid`` low, so
                           these lines cannot run in the image.
``timing_receiver``        A start bit seen on one sample only, and a message with a
                           wrong CRC or type. The timing system model sends only good
                           messages.
``eth_rx``, ``eth_port``   ARP requests, frames with a bad preamble or ``RX_DV`` dropped
                           early, and oversized requests. The PHY model sends only
                           well-formed register requests.
``eth_tx``                 ARP replies, and a frame cut on the wire by a link loss. In
                           ``port_down`` the link drops between two frames.
``zero_suppressor``        The output buffer overflow path (``ZS_OVERFLOW`` words, owed
                           overflow words). No short case overflows a suppressor.
``packet_dispatch``        Resending a packet held by a lost port, and the cut and
                           drain paths of a deadline recheck that fails after a port loss.
=========================  ===============================================================

Netlist smoke test
------------------

The netlist was the ``tpc_top.json`` that the full flow's synthesis
(``flow/synth.tcl``) wrote from this commit. Every RTL hash in its
``synth.sha`` equals this commit's files. Yosys writes it back as Verilog in 12 s (107,878 cells: 47,653 LUT4,
51,460 TRELLIS_FF, 6,837 CCU2C, 1,590 TRELLIS_DPR16X4, 186 DP16KD,
40 MULT18X18D and the clocking and I/O primitives). Verilator takes about
10 minutes and 2.8 GB to translate it and 15 minutes of one core to compile
the C++ at -O1, so a build takes about 25 minutes. The netlist simulates at
1.6 us per second, about 60% of the RTL's speed.

We ran the first frame of ``zero_pedestals_full``
(``make top-netlist TOP_NET_FRAMES=1`` with ``TOP_NETLIST_JSON`` naming that
netlist). It fails, 192 s for 0.30 ms::

  case zero_pedestals_full: 0 packets matched, 0 wrong or unexpected, 1 missing, 0 bad frames, ports 0/0/0, ...
  case zero_pedestals_full: frame latency at most 0.0 us (frame ffffffffffffffff), 0 frames timed, ...

The RTL build of the same run passes in 130 s and sends frame ``0x3e8`` 4.9 us
after its last sample. Probes in three more netlist builds show that the
clocks run, the resets release at 3.44 us, the timing message with count
``0x3e8`` is decoded at 99.6 us, the sample count advances and the LEDs read
``1101``. At 232.4 us the write side forwards the frame's 8 descriptor words,
they cross the descriptor FIFO, and the dispatcher's store takes them after
the restart marker and reads all 9 out by 232.54 us. The dispatcher's ``busy``
stays set from 3.45 us on (not compared with the RTL), and nothing leaves any
port. The default of 10 frames (to the first data frame) was not run.

The cause was later found in the simulation of the block RAMs, which read
zero because Yosys gives ``DP16KD`` no model. The Netlist smoke test and the
block RAM model record has the cause, the fix and the passing run.

Short cases
-----------

The 20 short cases passed with the latency check in the coverage run. After
the last testbench changes (the ``may_overflow`` tolerance and the packet
dump), ``occupancy_20``, ``register_writes``, ``port_down``,
``sustained_occupancy``, ``full_hit_asic`` and ``clock_loss_ahead`` passed
again, and ``make top-test-bad`` still reported its wrong packet. The whole of
``make top-test`` was not repeated.

Not run
-------

The other 11 full-length cases did not run, at 15 to 40 minutes of one core
each. The netlist was not run past its first frame, and not under Icarus.
