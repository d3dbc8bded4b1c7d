Placement of the commits since a462b98
======================================

Legalisation of the whole image stopped finishing after ``a462b98``, while
the image shrank from 98% to 91% of the logic cells. To find the change that
did it, the netlists of the first-parent commits with RTL changes between
``a462b98`` and ``b453b6b``, and of both branches that the merge
``4358938`` joined, were synthesized in clean clones and placed side by side
on seed 1 with the options of ``flow/pnr.sh`` (static placer, floorplan
script of the same commit), with nextpnr-ecp5 0.11.1 on one machine of 15
cores. A run counts as legalised when nextpnr prints ``HPWL after legalise``
for the logic cells, and as not legalised when it stays in ``Strict
legalising`` for longer than twice the slowest run that finished.

=================================  ======  ======  ======  =====  ==============
Netlist                            Cells   FF      Pairs   Sets   Legalisation
=================================  ======  ======  ======  =====  ==============
``a462b98`` (release 1.1)          79,126  56,692  24,794  406    under 8 min
``576c38a`` builder branch alone   79,296  56,829  24,894  407    done
``8d91cf4`` status branch alone    80,310  57,476  25,006  409    done
``df9a96b`` lane and pad table     80,278  57,380  25,586  406    done, 5-9 min
``4358938`` both merged            80,364  57,517  25,686  407    not in 15 min
``cdc105d`` status merged too      81,402  58,301  25,898  410    not in 15 min
``f47cc8e``                        76,003  59,836  26,663  466    not in 20 min
``a462b98`` with 3,000 flip-flops  79,126  59,692  27,794  406    not in 20 min
=================================  ======  ======  ======  =====  ==============

Cells are the TRELLIS_COMB cells after packing, FF the flip-flops, pairs the
flip-flops that the packer puts into one slice with the LUT, carry or LUT RAM
cell driving their D input (``FFs paired with LUTs`` in the packing log), and
sets the distinct clock and LSR signal pairs. The last row adds 3,000
flip-flops on ``core_clk`` without reset or enable to the ``a462b98``
netlist, each on the output of a LUT that fed no flip-flop before, so that
nothing but the number of pairs changes.

No single change is the cause. Each branch placed on ``a462b98`` alone, and
only their merge did not, and the added flip-flops stop the netlist that
placed before. The legalised runs all have at most 25,586 pairs and the
others at least 25,686. The logic cells do not separate them
(``a462b98`` legalised at 94.6%, ``f47cc8e`` does not at 90.9%), nor does
the count of control sets. This fits how the legaliser works. A pair is a
cluster, and the legaliser rips up only cells that belong to no cluster, so a
pair that finds no slice with its LUT and flip-flop sites free, and no tile
whose flip-flops share its clock and LSR signal, is retried without a bound.
As the pairs grow, the few tiles left for the last ones run out.

Attempts that did not place
---------------------------

Each of these was placed on seed 1 of the tree of ``6522d69`` and stayed in
strict legalisation for 20 minutes or more:

* sync resets of fewer than 8 flip-flops put into the LUTs by
  ``dfflegalize -minsrst 8`` between the stages of ``synth_ecp5`` (348
  control sets instead of 466, 106 more LUT4, 26,818 pairs), and with
  ``-minsrst 16`` (200 sets, 1,475 more LUT4, 27,617 pairs);
* the same netlist with every control set of fewer than 8 flip-flops (23
  sets, mostly reset synchronizers) bound to an empty tile near its bound
  neighbours before placement, weakly and then strongly, since the legaliser
  moves a weakly bound cell out of the way of a cluster.

HeAP with the floorplan script stops at once with ``Failed to expand region
(0, 0) |_> (126, 95) of 198 DP16KDs``, also with ``--placer-heap-beta
0.97``. Without the floorplan its first iteration had not ended after 35
minutes. With a placement time-out of 10,000 attempts per cell it fails in
that iteration on a word reset flip-flop
(``g_asic[4].word_reset.rst_domain_LUT4_Z_C_TRELLIS_FF_Q``), and with 18,225
on a link flip-flop (``g_asic[1].link.buf_tag_record_TRELLIS_FF_Q_9``).

None of these changes is kept, because none made the image place.

What comes next
---------------

The image must lose about 1,500 pairs, taking it below ``df9a96b`` with some
room. The engines hold 1,106 pairs each, the suppressors 743, the link
receivers 537, the builder's write side 1,982 and its dispatcher 1,397, and
the three Ethernet ports 2,086 in all (``tpc_top`` of ``6522d69`` with
``-minsrst 8``).

Not run: routing, timing, the crossing check, the picture of the placement
and the bitstream, because no netlist after ``a462b98`` placed.
