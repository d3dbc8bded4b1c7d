Common-mode engine size
=======================

The image does not fit after packing (81,779 of 83,640 logic cells on
``78146fe``), and the eight engines hold about a quarter of it. We took logic
off the engine (``rtl/cm_engine.sv``) without changing its ports or its
behaviour cycle by cycle. The pad table and the load table are unchanged.

Result
------

Synthesis figures are from ``stat`` after ``synth_ecp5 -nowidelut`` in
``make cm-ooc``, and TRELLIS_COMB and Fmax from its out-of-context nextpnr
run at 107 MHz. The first equivalent counts a DPR16X4 as 4 LUTs, as
``make cm-ooc`` does, and the second as the 6 logic cells it packs into.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
LUT4                               1374        1068
CCU2C                              354         342
TRELLIS_DPR16X4                    105         103
LUT equivalents, DPR16X4 as 4      2502        2164
LUT equivalents, DPR16X4 as 6      2712        2370
TRELLIS_FF                         2135        2123
MULT18X18D                         5           9
DP16KD                             5           5
TRELLIS_COMB (nextpnr)             2890        2544
Fmax, seed 1                       145.45 MHz  140.90 MHz
Fmax, seed 2                       137.55 MHz  137.91 MHz
=================================  ==========  ==========

Over eight engines this frees 2,704 LUT equivalents by the first count and
2,768 logic cells in the out-of-context packing, for 32 more multipliers (72
of 156 in the image, against 24 for the engines in the requirements'
estimate). The aim was 150 LUT equivalents per engine.

The whole image of ``9f5e743`` (``make flow-synth flow-pack``, then
``flow/unit_size.py``) gives the engines 8,699 LUT4, 2,736 CCU2C, 824
DPR16X4 and 72 multipliers, or 17,467 LUT equivalents against 19,934 on
``78146fe`` and 17,600 in the requirements' estimate. After packing the image
needs 78,081 of the 83,640 logic cells, 3,698 fewer than before:

.. code-block:: text

   Info:           MULT18X18D:      72/    156    46%
   Info:           TRELLIS_FF:   59830/  83640    71%
   Info:         TRELLIS_COMB:   78081/  83640    93%

The image was not placed and routed, so the floorplan, which now has to find
9 free multiplier sites for each chain region, is not checked.

Changes
-------

=====  =====  =====  =======  ======  ======================================================
Step   LUT4   CCU2C  DPR16X4  Equiv.  Change
=====  =====  =====  =======  ======  ======================================================
0      1374   354    105      2502    commit ``78146fe``
1      1369   346    105      2481    one saturating decrement for the learning count,
                                      exclusion bits picked before the OR
2      1078   346    105      2190    pedestal step by multiplier, unapplied step
                                      cleared by the register reset
3      1068   342    103      2164    pedestals in 24 bits
=====  =====  =====  =======  ======  ======================================================

Step 2 is most of the saving. The step ``(difference) >>> shift`` was a
four-level barrel shifter on 25 bits in every lane, about 290 LUTs per
engine. The top 18 bits of the difference are now multiplied by
``2 ** (15 - shift)`` in a MULT18X18D, and the low 7 bits go through a 7-bit
shifter. The product has ``7 - shift`` zero bits at the bottom where the low
part lands, so the two are merged by OR and no adder is needed. We compared
the result with the shift for every 25-bit difference and every shift from
0 to 15 in a short script outside the tree, with no difference. The
unapplied step is cleared through the reset input of ``c2_step``, so the
update decision moves a stage earlier, and with it the stuck compare, which
now reads the hit run straight from its block RAM.

Step 3 uses a bound that the RTL already relied on. A stored pedestal never
exceeds 1023.5 * 2**14, so bit 24 was always zero in the entry buffer, the
read-back copy, the block RAM word and the update adder. A simulation check
asserts the range on every write, and it fails (``pedestal of group 0 lane 3
leaves 24 bits``) when the update is made to move away from the raw value.

Timing
------

With step 2 alone the stuck compare ran from the block RAM output through
the ``stored`` choice into the carry chain, and seed 2 fell to 115.7 MHz.
Comparing the raw read and choosing the result by ``stored`` afterwards took
the choice off that path and gave 128.7 and 140.1 MHz. The worst path of the
final tree still starts at the hit run block RAM (4.1 ns clock to output).

With registers on every port (``make cm-ooc-ports``, seed 1) the engine
reaches 139.63 MHz.

Tried without gain
------------------

* Pair sums of the group totals kept apart with ``keep``, so that each add
  is its own carry chain: 24 more CCU2C than the adder tree that Yosys builds.
* Reciprocal entries above 32 set to other values, and the 3-bit increments
  and pad counts written as plain logic: no change beyond the 5 LUT4 that
  Yosys varies between equal forms.
* Pad decode of the load table by compare: 8 LUT4 fewer alone, 4 more inside
  the engine.

Checks
------

``make cm-test`` (8 of 8 runs, two seeds, neighbour exclusion on and off,
loop latency 16 and 18), ``make cm-test-long``, ``make cm-test-bad``,
``make cm-lint`` and ``make lint`` pass after every step.

At the top level, six of the 34 short cases were run on ``da88fdd`` with
``make top-test TOP_CASES=...``, those that load tables, read pedestals or
stress the correction: ``pedestal_read`` (8 of 8 reads checked),
``common_mode_swing``, ``saturated_pads``, ``neighbour_exclusion``,
``register_writes`` and ``zero_pedestals``. All six match every packet, and
the target's second-request run of ``register_ports`` passes too. The
other short cases and the full-length cases were not run, because each short
case takes about 400 s here.
