Frame builder deadline stamps
=============================

Row A7 of the design review is fixed in ``rtl/fb_write.sv``,
``rtl/packet_dispatch.sv`` and ``rtl/frame_builder.sv``. The time left to a
frame's deadline was computed when the frame closed and counted again from
the moment the TX side took in its descriptors. With every port down, those
descriptors wait in the core side's buffer, in the crossing FIFO and in the TX
side's store, so once the ports returned, frames passed the release check on
time they no longer had and left whole up to 1.5 ms late.

Now the core side's buffer and the TX side's store each hold the deadline of
a timing entry on their own count of 256 ns units (32 ``tx_clk`` cycles) and
turn it back into time left as the entry leaves. Every 4,096 units (1.05 ms)
each side notes how many entries it holds, and the entries it held two such
boundaries ago leave with no time left, so a wait longer than the 16-bit
count can span never looks fresh. The core side forwards nothing while the
store holds 480 or more of its 512 entries, so entries do not wait in the
crossing FIFO, where neither side could count it. That flag crosses to
``core_clk`` through a two-flop synchronizer (X57 in the crossing list). The
simulation reports an error if the crossing FIFO ever waits on a full store.
Without the hold, that error stops ``ports-down-deadline`` 2.3 ms into the
run.

Directed runs
-------------

``ports-down-deadline`` is the ``ports-down`` stimulus with the deadline of
every short frame checked. Each part of the fix was left out once on the same
stimulus, and ``ports-down-long`` holds the ports down for 9.2 ms, past the
range of the 16-bit count.

==========================  ====================================  ======================================
Run                         Design                                Result
==========================  ====================================  ======================================
``ports-down-deadline``     before the fix                        fails, frames up to 1.5 ms late
``ports-down-deadline``     core side's buffer counted alone      fails, frames up to 1.5 ms late
``ports-down-deadline``     fix without the hold                  fails, frames up to 1.1 ms late
``ports-down-deadline``     fix                                   passes: 100 whole, 518 empty with
                                                                  overflow, 2 cancelled
``ports-down``              before the fix                        passes: 250 whole, 368 empty with
                                                                  overflow, 2 cancelled
``ports-down``              fix                                   passes: 100 whole, 518 empty with
                                                                  overflow, 2 cancelled
``ports-down-long``         fix without the expiry                frames 8.7 ms late, queue assertion
``ports-down-long``         fix                                   none late, queue assertion
same at 8.6 ms              before the fix                        frames 8.1 ms late, queue assertion
==========================  ====================================  ======================================

.. code-block:: text

   ERROR: count 00001771 index 0 on the wire 1509294 ns after its deadline
   ERROR: count 000017d9 index 0 on the wire 1128062 ns after its deadline
   ERROR: count 00001771 index 0 on the wire 8709294 ns after its deadline
   %Error: fb_write.sv:168: Assertion failed in tb_frame_builder.dut.write_side: fb_write: frame queue overflow, a frame record is lost

The first line is the run before the fix and with the core side's buffer
counted alone, the second the run without the hold, the third the long
outage without the expiry. ``ports-down`` checks no deadline, so it took the
late frames as whole before the fix. ``ports-down-long`` stops on the
frame queue assertion about 1.0 ms after the ports return, on the design
before the fix as well, so it is listed in ``make known-misses``. Every run
that was already in ``make fb-test`` still passes.

``make test CHECK_JOBS=3 TOP_JOBS=3`` passed 22 of 22 checks, ``top-test`` in
1,450 s with every case at 0 frames over the 500 us deadline. The dispatcher
assertion was added after that run, and ``make fb-test`` (12 of 12),
``lint-verilator`` and ``lint-yosys`` passed again with it. ``make fb-netlist``
passes its five runs on the synthesized frame builder, each with the same port
words in the same cycles as the RTL.

Timing and size
---------------

Out of context, ``make fb-synth`` and ``make fb-timing FB_PNR_SEED=1``,
``core_clk`` at 80 MHz and ``tx_clk`` at 125 MHz, figures after routing.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
TRELLIS_COMB after packing  15,220       15,602
TRELLIS_FF                  5,493        5,582
DP16KD                      42           42
``core_clk``, seed 1        104.32 MHz   98.34 MHz
``tx_clk``, seed 1          138.54 MHz   155.16 MHz
``core_clk``, seed 2        not run      102.51 MHz
``tx_clk``, seed 2          not run      144.03 MHz
``core_clk``, seed 3        not run      108.26 MHz
``tx_clk``, seed 3          not run      140.10 MHz
==========================  ===========  ===========

The worst ``core_clk`` path after routing runs through the write step into the
open packet's room register, as before the fix, and the worst ``tx_clk`` path
starts at the store's block RAM output. Neither passes through the new
counters or conversions, which lie between registers. The conversion on the
TX side sits on the store's write data and on the timing intake register, not
on the held packet or the stream.

.. code-block:: text

   Info:      setup  0.00  10.17 Source write_side.n_pkt_room_..._TRELLIS_FF_Q.M
   Info: Max frequency for clock 'core_clk': 98.34 MHz (PASS at 80.00 MHz)
   Info:   clk-to-q  4.26  4.26 Source dispatch.store.ram.mem.0.0.DOB17
   Info: Max frequency for clock   'tx_clk': 155.16 MHz (PASS at 125.00 MHz)

Not run
-------

Seeds 2 and 3 were not run on the design before the fix, and the full image
was not placed and routed with it.
The crossing X57 has not been through the routed crossing check, and the
words of ``desc_fifo`` (X53) now pass the stamp adder on their way into the
store, which lengthens that routed path.
