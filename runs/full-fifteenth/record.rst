Full image, commit b453b6b
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``b453b6b`` in a clean clone
with an empty ``build/``. Beyond ``a462b98`` it holds the status registers,
the build identification and the adjustable RGMII receive delay, the
engine's registered pad table write, the lane receiver's split word
multiplexers and the builder and transmitter changes of
``runs/tx-margin/record.rst``.

The image no longer places. Synthesis, packing and the fit check passed, and
the analytical placer reached its usual overlap on all four seeds within
seven minutes, but the strict legaliser that follows did not finish on any
seed in 84 minutes (17:23 to 18:47), when the runs were stopped. On
``a462b98`` (seed 1 of ``runs/full-fourteenth``) the whole run took 79
minutes, of which the annealer took 473 s and router1 3,785 s, so the
analytical placement and its legalisation took under eight minutes.

::

  Info:           TRELLIS_FF:   58301/  83640    69%
  Info:         TRELLIS_COMB:   82109/  83640    98%
  Info:         TRELLIS_RAMW:    1488/  10455    14%
  Info:     Total LUT4s:     77252/83640    92%
  Info: overlap: COMB=13.7%, FF=2.4%, RAM=0.0%, MUL=0.0%
  Info: Strict legalising 89242 cells...

======================  ============  ===================
Figure                  ``a462b98``   ``b453b6b``
======================  ============  ===================
Logic cells             79,126        82,109
Share of 83,640 cells   94.6%         98.2%
Flip-flops              56,692        58,301
LUT4 before packing     74,369        77,252
Legalisation            under 8 min   not done in 84 min
======================  ============  ===================

By ``flow/unit_size.py`` on this netlist the link receivers take 14,410 LUT
equivalents (12,836 on ``8bcd520``), the engines 19,936, the suppressors
12,507, the frame builder 13,318, the Ethernet ports 7,221, the register
block 1,788 and the status unit 347. The growth of about 2,900 logic cells
comes from the status fields that the lanes now keep (eye width and choice,
which synthesis used to drop), the wider register decode, the lane's split
word multiplexers (96 LUT4 a link) and the engine's pad table write
register.

The cause is the fill. With 98% of the logic cells in use, the legaliser
finds no free slice near many cells and keeps ripping up its neighbours.
The image must be made smaller before it is placed again. The lane receiver
rework that followed this run takes about 185 LUT equivalents off each link
(``runs/link-size/record.rst``), and the suppressor's four reordered output
words and the builder's prefetch units are the next candidates.

Not run: routing, the crossing check and packing of the bitstream, since no
seed placed. No placement picture exists for this run.
