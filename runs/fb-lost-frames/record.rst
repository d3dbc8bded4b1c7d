Frame builder lost frames
=========================

Rows A1 and A2 of the design review are fixed in ``rtl/fb_write.sv``. A long
``tx_clk`` reset held the builder inside the frame it was copying, so a
crowded frame queue could not drop anything and overflowed. With every port
down, a crowded queue dropped frames without any packet. Now a flush lets a
crowded queue move on, and every dropped frame or gap frame is owed in one run
of counts that leaves as empty frames with the overflow flag ahead of the next
frame (Ports, tokens and the deadline, in the specification).

Directed runs
-------------

Both runs use frames of 16 samples, the shortest ``HB_PERIOD``, at 5%
occupancy, and were run on the committed write side and on the fixed one.

=======================  ==================================  =========================================
Run                      Before                              After
=======================  ==================================  =========================================
``tx-hold-long``         queue assertion 256 us into the     passes: 50 whole, 57 empty with overflow,
(300 us TX reset)        reset, run stopped                  1 cancelled, 2 cut by the reset
``ports-down``           fails: 236 of 620 counts never      passes: 250 whole, 368 empty with
(ports down 2 ms)        leave, no overflow flag             overflow, 2 cancelled
``ports-down-deadline``  fails, 208 frames late              fails, 208 frames late (row A7)
=======================  ==================================  =========================================

.. code-block:: text

   %Error: fb_write.sv:166: Assertion failed in tb_frame_builder.dut.write_side: fb_write: frame queue overflow, a frame record is lost
   ERROR: count 00001841: 0 of 1 packets, overflow 0
   ERROR: count 00001771 index 0 on the wire 1509294 ns after its deadline

An outage of 1 ms, as the review first assumed, drops no frame in this
testbench. The TX side and the descriptor buffer take in about 830 us of
frames, and the first drop comes 1.07 ms into the outage, so the run holds the
ports down for 2 ms. The same run showed the stale time left of row A7, which
is why ``ports-down-deadline`` checks the deadline of every short frame and is
listed in ``make known-misses``.

The eight runs that were already in ``make fb-test`` hand the ports the same
words in the same cycles as before (port traces compared, 42,026 to 70,141
words each).

Timing and size
---------------

Out of context, ``make fb-synth`` and ``make fb-timing`` on seeds 1 to 3 side
by side, ``core_clk`` at 80 MHz and ``tx_clk`` at 125 MHz. The figures are the
ones after routing.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
LUT4                        11,004       11,314
CCU2C                       1,054        1,106
TRELLIS_FF                  5,426        5,493
TRELLIS_COMB after packing  14,964       15,394
``core_clk``, seed 1        95.28 MHz    93.36 MHz
``core_clk``, seed 2        101.48 MHz   101.36 MHz
``core_clk``, seed 3        101.80 MHz   94.66 MHz
``tx_clk``, seed 1          137.93 MHz   145.43 MHz
``tx_clk``, seed 2          138.87 MHz   131.49 MHz
``tx_clk``, seed 3          142.76 MHz   133.78 MHz
==========================  ===========  ===========

The lost run, its count, first count, mask and flag registers and the wider
entry multiplexer add 310 LUT4 and 67 flip-flops. The new terms lie between
registers of the copier's control and none lies in the write step. The worst
``core_clk`` path of every seed, before and after, runs through the write step
(merge queue fronts, packet room, ``write_ok``) into ``ram_en``, the
descriptor buffer write or the row count, with 7 to 9 LUT levels and 7.5 to
8.7 ns of routing in about 10 ns. The TX side is unchanged, so its spread of
131 to 145 MHz is placement alone.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source write_side.m_cluster_TRELLIS_FF_Q_23.Q
   Info:      setup  0.00  9.87 Source write_side.ram_en_TRELLIS_FF_Q_1.DI
   Info: Max frequency for clock 'core_clk': 101.36 MHz (PASS at 80.00 MHz)

``make test`` with three jobs passed 21 of 22 checks. ``top-test`` timed out
on ``baseline_step`` (900 s for 1.50 ms simulated, eight cases side by side),
and the case passed alone in 332 s. ``make fb-netlist`` passes on its three
runs, and on ``tx-hold-long`` and ``ports-down`` the netlist hands the ports
the same 65,537 and 85,222 words in the same cycles as the RTL, so both runs
are now part of it.

Not checked: the whole image was not placed and routed with the change, and
it adds about 430 logic cells to an image at 95.8% of the device. The aim of
106.7 MHz for ``core_clk`` is still missed on every seed, as before. A count
restart inside a lost run, and a lost run longer than 2^24 counts, have no
test.
