Full image after the size work
==============================

The size work of this revision took the image from 83,831 logic cells after
packing on ``7310bb1`` (100.2% of 83,640) to 75,260 on ``f96b14a`` (90.0%),
with 198 of 208 block RAMs. It did not make the image place. Every run below
used nextpnr-ecp5 0.11.1 with the options of ``flow/pnr.sh`` (static placer,
router1, one thread) on one machine of 15 cores beside other runs.

================================  ==========  ==========  ==========
Figure after packing              ``7310bb1``  ``f96b14a``  ``f47cc8e``
================================  ==========  ==========  ==========
TRELLIS_COMB                      83,831      75,260      76,028
Share of 83,640                   100.2%      90.0%       90.9%
TRELLIS_FF                        59,926      62,396      59,836
DP16KD                            198         198         198
MULT18X18D                        40          72          72
================================  ==========  ==========  ==========

Placement does not finish
-------------------------

On ``3314789``, with 207 block RAMs, and on ``f96b14a``, with 198, the
static placer reached its usual overlap within about ten minutes on each of
four seeds and then stayed in strict legalisation, 25 minutes and more on
every seed, where ``a462b98`` legalised in under eight minutes::

  Info: overlap: COMB=10.8%, FF=3.4%, RAM=0.0%, MUL=0.0%
  Info: Strict legalising 87074 cells...

HeAP stops at once on 207 block RAMs (``ERROR: Failed to expand region (0,
0) |_> (126, 95) of 207 DP16KDs``), which is why ``f96b14a`` withdrew the
port's RAM output registers (``runs/port-link-area/record.rst``). The
simulated annealing placer stays at 102,000 of 139,247 cells in its random
initial placement, which needs nothing but a legal site for each cell. A
cell or cluster with no legal site at all fits both observations, since the
legaliser of nextpnr-ecp5 0.11.1 searches on without a limit for such a
cell. Placement without the floorplan script hangs the same way, so the
anchors are not the cause, and a script that binds every cell alone to an
empty slice found a legal site for each of the 139,181 on a netlist of
``f96b14a`` with the walk fix.

Two netlist patterns can make such a cluster, and ``tools/check_slice_pairs.py``
now fails the packing step on either:

* the two sums of one carry cell feeding flip-flops of different control
  sets, which share a slice (one cell, the owed-run walk's ``walk_span``,
  on ``f96b14a``);
* a LUT RAM output feeding a flip-flop on another clock than the RAM's
  writes, where the slice takes the write clock (17 flip-flops of the
  dispatcher on the descriptor FIFO's outputs).

With a LUT inserted in front of those 18 flip-flops, the ``f96b14a``
netlist still did not legalise in 15 minutes, so they are not the whole
cause. ``d39c177`` removes both patterns in the RTL, and ``d15d6c7`` takes
2,560 flip-flops and 64 control sets off the link writers, in case the
legaliser runs out of slices that take a given control set.

Neither change made the image place. On ``f47cc8e`` (76,028 logic cells,
59,836 flip-flops, ``check_slice_pairs`` passing) all four seeds stayed in
``Strict legalising 85432 cells...`` for 20 minutes, and the same netlist
with its 47 DELAYF cells turned into fixed DELAYG cells, the one kind of
cell that ``a462b98`` lacks, stayed there for ten. As a control, the
netlist of ``a462b98``, synthesized and placed on the same machine in the
same hour, legalised its 86,129 cells in the usual time and went on to the
annealer::

  Info: Strict legalising 86129 cells...
  Info: HPWL after legalise: 805043.000000 (delta: 324472.968750)

The cause therefore lies in the RTL between ``a462b98`` and ``b453b6b``
(the status unit and DELAYF control, the lane word multiplexers, the pad
table write register, the descriptor store and buffer registers, the token
bucket, the free FIFO push and the transmitter's body end), or in a later
change that repeats one of their patterns. Placing the netlists of those
commits one by one, side by side, is the next step.

Not run: routing, the crossing check, the picture and the bitstream, since
no seed placed.
