Moved boundaries on the present RTL
===================================

``make boundary-new`` ran the three short cases that move a heartbeat boundary
under data (``moved_ahead``, ``moved_behind``, ``moved_retrain``) at the top
level under Verilator, on commit ``666b8b6``. Their expected packets come from
the model with the moved-boundary window of the specification (Moved
boundaries). The RTL is that of ``8bcd520`` and does not have the window, so
every case was expected to fail, and each did.

==================  =======  ================  =======  =========
Case                Matched  Wrong/unexpected  Missing  Wall time
==================  =======  ================  =======  =========
``moved_ahead``     14       7                 7        100 s
``moved_behind``    14       5                 5        103 s
``moved_retrain``   26       9                 8        127 s
==================  =======  ================  =======  =========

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
