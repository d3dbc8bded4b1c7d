Common-mode engine, flip-flops fed by logic
===========================================

The legaliser of nextpnr-ecp5 does not finish on the whole image. The packer
ties every flip-flop whose data input comes from a LUT4, a carry cell or a
LUT RAM output to that cell in one slice, and the legaliser cannot move such
a pair apart. Pairs and flip-flops are taken off the engine here without
changing what it shows in any cycle with ``out_valid`` asserted, nor ``out_valid`` and
``pedestal_value`` in any cycle.

Cause
-----

Most of the engine's pairs were pipeline registers that took a value straight
from a RAM read or an adder and handed it on unchanged:

* the entry buffer was read into a 156-bit C0 register, from which the whole
  pedestal, the saturation flag and the update flags were carried to stages
  that alone used them;
* the pad table merged a write into its source word in the request cycle and
  held the 84-bit merged word for a cycle before the RAM write;
* the corrected value was registered before its clamp, and the output
  register took the clamp.

Fix
---

===========  ======================================================================
Commit       Change
===========  ======================================================================
``63e9174``  The corrected value is clamped in front of ``c2_value``, so the
             output register copies a register.
``0aed443``  The pad table registers the request with its store address,
             source address and source validity, and reads, merges and writes
             the word in the next cycle. The RAM write stays two cycles after
             the request, a write to the same group in the next cycle reads its
             source after the first one is written, and only the mask read of a
             frame start that switches in the written group still takes the
             word being written.
``53bbb70``  The entry buffer is three LUT RAMs, one for each correction stage,
             each read at its own stage's group (error, fraction and output
             valid for C1, update and full-scale flags for C2, whole pedestal
             and saturation for the write-back and the output). Group ``g`` of
             the next sample is written at least three cycles after the last
             read, as the pedestal loop check requires.
===========  ======================================================================

The pad table's simulation check now keeps a copy of the memory written in
the request cycle from its own source read, and compares every stored word,
every mask read and every setting read with it. It fails with the mask
forward removed (``mask of group 0 lane 2 differs``) and with the source bank
taken from ``bank`` instead of ``bank ^ pending`` (``word stored to group 4
differs``).

Result
------

Figures per engine from the netlist of ``make cm-ooc`` (``synth_ecp5
-nowidelut``). A pair is counted once for each LUT4, CCU2C or DPR16X4 output
that drives the data input of a flip-flop. LUT equivalents count a DPR16X4 as
the 6 logic cells it packs into. MULT18X18D (9) and DP16KD (5) do not change.

===========  =====  =====  =====  =====  =======  ======
Commit       FF     Pairs  LUT4   CCU2C  DPR16X4  Equiv.
===========  =====  =====  =====  =====  =======  ======
``030251d``  2,123  1,066  1,068  342    103      2,370
``63e9174``  2,115  1,014  1,070  342    103      2,372
``0aed443``  2,047  932    1,047  342    103      2,349
``53bbb70``  1,795  884    1,054  342    103      2,356
===========  =====  =====  =====  =====  =======  ======

Over eight engines this is 1,456 pairs and 2,624 flip-flops fewer. In the
whole-image netlist of ``030251d`` one engine has 2,160 flip-flops and 1,106
pairs, close to the unit figures.

Timing
------

``make cm-ooc`` at 107 MHz, after routing:

===========  ===========  ===========  ============
Commit       Seed 1       Seed 2       TRELLIS_COMB
===========  ===========  ===========  ============
``030251d``  140.90 MHz   137.91 MHz   2,544
``63e9174``  138.93 MHz   not run      2,546
``0aed443``  136.09 MHz   not run      2,523
``53bbb70``  137.97 MHz   134.46 MHz   2,530
===========  ===========  ===========  ============

The seed 2 figure of ``030251d`` is the one of the record "Common-mode engine
size" for the same engine files. Every run has the same worst path, from the hit run block RAM
(4.1 to 4.3 ns clock to output) into the stuck compare, which this work does
not touch:

.. code-block:: text

   Info:   clk-to-q  4.26  4.26 Source hit_run_memory.mem.0.0.DOB16
   Info:      setup  0.00  7.25 Source c1_stuck_TRELLIS_FF_Q_2.DI

To see the paths behind it, both trees were run once more with the hit run read
registered before the compare, outside the repository. The worst path then
ran at 146.67 and 150.08 MHz on ``030251d`` (``s0_group`` into the
``s1_error_included`` reset, ``c1_difference`` into ``c2_step``) and at
149.45 and 156.49 MHz on ``53bbb70`` (``count_included`` into
``select_reciprocal``, ``sample_scale`` into ``c2_step``). The pad table alone
between port registers reached 170.53 and 184.47 MHz before and 219.39 and
229.46 MHz after, its worst path now the bank update instead of the source
read into the merged word.

Checks
------

``make cm-lint``, ``make cm-test`` (8 of 8 runs) and ``make cm-test-bad`` pass
after every step. A lockstep testbench outside the repository ran the
engine of ``030251d`` beside the new one on the vectors of seeds 1 to 3 with
the neighbour exclusion on and off, at loop latencies 16 and 18, with a
second pair of engines reading a random pedestal pad in every cycle. It found
no difference in ``out_valid``, ``pedestal_value`` or any valid output group.
With ``53bbb70`` the value and saturation fields of ``out_group`` differ in
cycles with ``out_valid`` low, because the entry buffer is read in every
idle cycle at a group that moves on. The suppressor samples these fields only
with ``in_valid``. A clamp value changed by one bit was reported by the
lockstep run.

Not done
--------

* The whole image was not synthesized or placed with this change.
* The pad table's threshold and weight registers (80 pairs) could be read a
  cycle later to take the 80-bit setting delay off, but the last read would
  then meet the mask read of a sample that arrives one cycle early, which the
  loop check allows today.
* Keeping the pedestal fraction in the write-back RAM instead of carrying it
  from C1 would take 52 more pairs and 112 flip-flops off for 14 more
  DPR16X4.
