Loss strobes in place of the loss list
======================================

Row A11 of the design review is fixed. A span marker used to flag every frame
that the builder passed before reaching it, so frames in which its ASIC lost
nothing went out empty. The specification then asked for a list of 128 loss
bits behind the span marker, which the RTL never sent. Now each suppressor
names the frames that lost a pass by a loss strobe, and the builder keeps the
128 bits itself (``rtl/fb_loss.sv``). The span marker stands for no words in
the frames before its own.

The review assumed at most one dropped pass per ASIC per sample. That does not
hold. A copy of the suppressor that never raises the strobe, and so never
waits for it, drops the passes of ``owed_sparse`` one cycle apart, each in a
frame of its own. A drop that must name a new frame therefore waits until the
previous strobe is taken, and an owed marker after the first waits as well.

Runs
----

Commit ``767f93f`` unless stated.

==============================  ==========================================  ==========================================
Run                             Before (``b453b6b``)                        After
==============================  ==========================================  ==========================================
builder ``span-marker``         fails: 7004, 7006, 7007 flagged, 7009 and   passes (in ``make fb-test`` since
                                5008 wrong (list words read as markers)     ``802a6be``)
``make zs-test``                18 cases pass                               19 cases pass, ``zs-loss-bad`` caught
``owed_frames``                 passes, span frames flagged whole           passes, 42 strobes, every span frame named
``owed_sparse`` (new)           not run                                     passes, 9 strobes, drops held 33 cycles,
                                                                            at least 3 cycles apart
``make zs-equiv``, seeds 1-4    passes                                      passes (``3a4a3e5``), ``zs-equiv-bad``
                                                                            still fails on every bad copy
==============================  ==========================================  ==========================================

.. code-block:: text

   frames with drops 10, unmarked 0, span words 1, loss strobes 9
   owed drops at least 3 cycles apart, 33 cycles held for a strobe
   FAIL .../owed_sparse.stim at 100681000: frame 8 lost clusters and carries no overflow mark

The last line is the copy without the strobe (``make zs-loss-bad``).

Size and timing
---------------

``make zs-synth`` and ``make zs-pnr`` (seeds 1 and 2, 107 MHz asked).

===========================  ================  ================
Suppressor                   ``b453b6b``       ``767f93f``
===========================  ================  ================
LUT4                         1,262             1,361
CCU2C                        120               132
TRELLIS_DPR16X4              45                49
TRELLIS_FF                   1,651             1,729
DP16KD                       9                 9
LUT equivalents              1,682             1,821
``clk``, seed 1              not run           114.64 MHz
``clk``, seed 2              not run           111.14 MHz
===========================  ================  ================

``make fb-size`` (as the full image synthesizes it) and ``make fb-timing``
(``core_clk`` at 80 MHz, ``tx_clk`` at 125 MHz, figures after routing).

===========================  ================  ================
Frame builder                ``b453b6b``       ``767f93f``
===========================  ================  ================
LUT4                         9,855             9,821
CCU2C                        1,195             1,203
TRELLIS_DPR16X4              52                60
TRELLIS_FF                   6,037             6,039
LUT equivalents              12,453            12,467
``core_clk``, seed 1         105.40 MHz        92.70 MHz
``core_clk``, seed 2         not run           105.05 MHz
``core_clk``, seed 3         not run           102.41 MHz
``tx_clk``, seed 1           143.18 MHz        140.90 MHz
``tx_clk``, seed 2           not run           148.10 MHz
``tx_clk``, seed 3           not run           144.86 MHz
===========================  ================  ================

The builder loses the span term of the resolvers and gains the loss bits,
eight ``TRELLIS_DPR16X4``, so it grows by 14 LUT equivalents. The suppressor
grows by 139, for the frame counters, the walk, the frame number carried
through the unpacker and the descriptor buffer, and four ``TRELLIS_DPR16X4``
beside the queue, about 1,100 over the eight instances. That is far above the
review's estimate of 200 LUTs, which counted only the strobe itself.

The builder's ``core_clk`` on seed 1 falls from 105.40 to 92.70 MHz, and the
aim of 106.7 MHz is missed on all three seeds (it was met on seeds 2 and 3 of
``233f13e``). The critical paths run through the TX busy synchronizer's enable
and the write side's carry chains and row addresses, with 6.8 to 8.2 ns of
routing against 2.3 to 2.7 ns of logic, and none passes through the loss bits
or the resolvers' overflow term. We read this as placement moved by the
change, not as a new long path, but it is not shown. Seeds 2 and 3 were not
run on ``b453b6b``.

``make fb-netlist`` passes on ``767f93f`` (five runs, the netlist handing the
ports the same 55,730 to 72,494 words as the RTL). ``make test`` with three
jobs passed 21 of its 22 checks on ``35c81da`` (same RTL as ``767f93f``).
``top-test`` did not finish: 6 of 31 cases passed, 3 timed out at 900 s with
a load average near 44 on the machine, and the rest were stopped. Of those,
``full_hit_asic``, ``reset_core``, ``port_down``, ``occupancy_20``,
``pulses_20_sigma`` and ``reset_tx_clk`` were run afterwards and pass, so 12
of the 31 cases pass and 19 were not completed. The full image was synthesized and packed by ``make test`` but not
placed and routed. ``make model-cases`` fails on
``b453b6b`` as well (seed numbers of the moved-boundary cases and a
``delayf_check`` folder), and this change touches neither the model nor
``tests/cases``. The model already flags only the frames whose clusters did
not fit, so it needed no change, and ``make model-test`` passes.

The run ``span-marker`` with the new stimulus also fails on a builder with the
span term put back and the loss bits left unread (7004, 7006 and 7007
overflowed), as it must.
