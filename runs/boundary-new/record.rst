Moved boundaries on the present RTL
===================================

``make boundary-new`` ran the three short cases that move a heartbeat boundary
under data (``moved_ahead``, ``moved_behind``, ``moved_retrain``) at the top
level under Verilator, on commit ``666b8b6``. Their expected packets come from
the model with the moved-boundary window of the specification (Moved
boundaries). The RTL is that of ``8bcd520``  and does not have the window, so
every case was expected to fail, and each did.

=================  =======  ================  =======  =========
Case               Matched  Wrong/unexpected  Missing  Wall time
=================  =======  ================  =======  =========
``moved_ahead``    14       7                 7        100 s
``moved_behind``   14       5                 5        103 s
``moved_retrain``  26       9                 8        127 s
=================  =======  ================  =======  =========

::

  FAIL moved_ahead: case moved_ahead: 14 packets matched, 7 wrong or unexpected, 7 missing, ...
  FAIL moved_behind: case moved_behind: 14 packets matched, 5 wrong or unexpected, 5 missing, ...
  FAIL moved_retrain: case moved_retrain: 26 packets matched, 9 wrong or unexpected, 8 missing, ...
  top: 0 passed, 3 failed

The wrong packets were decoded and compared, cluster by cluster over every
packet of a count, with the model run with the window set to zero samples
(``STALE_SAMPLES`` = 0, the tag rule alone). Seven of the 20 packets that
differ from their expected copy equal that run, and ``moved_retrain`` also
sent a second packet of count ``3fd`` that neither run expects.

* Ahead by 1 (count ``3f5``, from sample 832). The RTL splits the clusters
  that cross sample 2 of the frame, so samples 0, 1 and 3 were read valid and
  sample 2 invalid, as the stale tags predict.
* Ahead by 3 (count ``3f6``) and ahead by 40 (count ``3f7``). Samples 0 to 3
  read valid and invalid alternately. This was not predicted from the tag
  rule and was not traced further.
* Behind by 5 with the count stepped on (count ``3f8`` of ``moved_behind``).
  Sample 3 already reads valid.
* Behind with a repeated count. The held frame sends nothing, and the
  differences show in the frame before it, through pre-samples.

Clusters that start at sample 4 or later also differ in some frames: at the
end of a frame cut by a move, which takes pre-samples from the moved frame, and
in ``moved_retrain`` at samples 8 to 63 of the frames around the entry of
ASIC 2. The latter are taken to come from pedestals that learned from other
valid samples in the windows, but this was not checked. The run therefore
shows that the present RTL does not meet the specification. It does not show
that four samples cover every stale record, which rests on the derivation in
the specification and will be tested by these cases once the skew buffers
blank the window.

``boundary-new-full``, the three full-length cases, was not run.

With the window and the record epoch
------------------------------------

The RTL of ``3f07e0b``  blanks the first four samples of a moved frame in every
skew buffer and keeps an epoch bit in each tag record (specification, Moved
boundaries). ``e52ae5d``  differs from it only in how the stale flag and the
epoch reach the skew buffers. The four short cases ran at the top level under
Verilator, three at a time.

====================  ===========  =======  ================  =======  =========
Case                  RTL          Matched  Wrong/unexpected  Missing  Wall time
====================  ===========  =======  ================  =======  =========
``moved_ahead``       ``3f07e0b``  21       0                 0        237 s
``moved_behind``      ``3f07e0b``  18       1                 1        238 s
``moved_behind_crc``  ``3f07e0b``  19       3                 3        242 s
``moved_retrain``     ``3f07e0b``  34       0                 0        205 s
``moved_behind_crc``  no epoch     18       4                 4        156 s
``moved_behind_crc``  ``e52ae5d``  22       0                 0        138 s
====================  ===========  =======  ================  =======  =========

``moved_behind`` fails in the cut frame of its last move (count ``3f7``,
samples 960 to 964), behind by 5 with the count stepped on. Samples 3 and 4 of
that frame read invalid on some pads and valid with other data on others,
while the model has them valid. The new numbering writes record 1027 to slot 3
about 2.5 samples after the boundary, before sample 963 is read from the same
slot eight samples after it was written. This is a fault of the rule and not
of its RTL, and it is row A18 of the design review.

``moved_behind_crc`` at ``3f07e0b``  had the CRC errors on one lane only, and it
failed through the same fault in its cut frame (count ``3f5``). The case was
then given CRC errors on every lane at samples 3 and 4 of the moved frame, so
that no slot of the cut frame is taken early, and only the stale record of
review row A16 is left. With the epoch compare removed from the skew buffer
("no epoch", a copy of ``e52ae5d``  built outside the repository) it fails in
count ``3f7``, where sample 4 carries the 1023 of the last sample before the
move on pads 104 to 107 of the lane:

::

  got only (104, 4, 4, ('c36d', '0001', '0001', '0ffe'))
  got only (105, 4, 4, ('c37c', '0ffd', '0ffe', '0001'))

With the epoch it passes. ``make boundary-new-full`` and the full-length
versions of the four cases were not run. The main RTL of ``b453b6b``  was not
run on ``moved_behind_crc``.

``make test CHECK_JOBS=3 TOP_JOBS=3`` on ``e52ae5d``  passed 21 of its 22
checks (lint, model, unit tests, ``top-test-bad``, ``top-reset-bad``,
mutants, ``flow-synth``, ``flow-pack``, pins). ``top-test`` was stopped after
its first six cases to leave time for the out-of-context runs. Of these,
``common_mode_swing`` passed, and ``baseline_step``, ``clock_loss_ahead`` and
``clock_loss_behind`` timed out at 900 s on a loaded machine, the same three
as in the transmitter margin record. The other two were cut off by the stop.
The moved-boundary cases that joined ``TOP_CASES`` passed in the runs above.
Run alone afterwards, ``clock_loss_ahead``, whose return from the oscillator
moves a boundary and so blanks four samples and flips the epoch, passed
(58 packets matched, 565 s), and so did ``count_restart_behind`` (55 packets,
342 s). The rest of ``top-test`` was not run on this commit.

Out of context on ``e52ae5d``:

=================  ==========  ========================  ===========
Unit               Aim         Result                    Target
=================  ==========  ========================  ===========
Link receiver      133.4 MHz   146.7 (seed 1), 147.5     ``link-pnr``
                               (seed 2) MHz word clock,
                               170.2 and 165.3 MHz core
Timing core        106.7 MHz   111.2 MHz, seed 1         ``timing-pnr``
=================  ==========  ========================  ===========
