Pad table write stage and lane bit-slip words
=============================================

The routed run of ``a462b98``  (the record "Full image, commit a462b98") met
every clock, but with little margin in two places: ``core_clk`` reached
80.2 MHz on seed 4 on engine 2's ``table_request`` into its pad table, and
the word clock reached 103.8 MHz on seed 2 on the lane's ``word_now`` or
``word_prev`` to ``word_a``. The release needs 84 MHz and 105 MHz on every
seed. This run changes both units at the cause and times them out of
context. The full image was not placed and routed again.

Cause
-----

The pad table read the source word of a write from its LUT RAM, merged the
new field into it and wrote the result back into the RAM in the same cycle.
The path ran from ``table_request`` through the 8:1 choice of the source
bank bit, the RAM read and the merge, and then fanned out to the write
inputs of the 42 TRELLIS_DPR16X4 of both copies of the memory.

In the lane, the hunt compared the window ``{word_prev, word_now}`` with the
sync field at four slips, picked the first allowed slip against the 3-bit
``hunt_from``, chose ``slip_base`` from it and then drove the 4:1 word mux
and the 2:1 later-shift mux into ``word_a`` and ``word_b``, eight LUT levels
in all. The later shift itself waited for the CRC low-nibble compare of
``word_a`` and ``word_b``.

Fix
---

Pad table (``rtl/cm_pad_table.sv``):

* the merged word is registered with its address (``flight_word``,
  ``flight_address``) and written to the memory in the next cycle, so the
  path now ends at a register and the RAM write inputs take a register;
* a write to the same group in the next cycle takes its source from the
  word in flight. It always names the same memory word, because the first
  write set the group pending or, with a frame start, switched it in;
* the mask read in the cycle after a frame start that switched in the
  group of the write takes its mask from the word in flight
  (``mask_forward``, registered). No other read can meet the word in flight,
  since the setting read takes its bank bit in the cycle the word was
  addressed and then names the other word.

A simulation check in the same file keeps a copy of the memory written in
the cycle of the request, as before, and asserts that every write source,
every mask read and every setting read agrees with it. The unit vectors gain
writes to group 0 in the two cycles before its frame start. With the source
forwarding removed the check fails (``source of the write to group 6
differs``), and with the mask forwarding removed it fails on the new
vectors (``mask of group 0 lane 2 differs``), which the old vectors did not
reach.

Lane receiver (``rtl/lane_rx.sv``):

* the sync compares of each slip are made on the next window and
  registered (``sync_seen``), which removes ``word_prev``;
* the allowed slips of the hunt are a registered mask (``hunt_allow``)
  instead of a compare with ``hunt_from``;
* the word muxes are split by the source of the slip (hunt hit, later
  shift, held or undone slip). These belong to different states, so the
  late hunt and shift decisions only drive the last two mux levels;
* the CRC low nibbles are compared one word early, against the word that the
  held slip registers next. Every state that reads ``good_a`` or ``good_b``
  holds its slip over the last word of a frame, and a simulation check
  compares the early result with the word at the frame end. Feeding it the
  wrong word makes ``link-test`` fail on that check.

Results
-------

``make cm-ooc`` (107 MHz, ``--out-of-context``) and ``make link-pnr`` (fit
wrapper, word clock timed at 133.37 MHz and core clock at 106.69 MHz) ran on
seeds 1 to 3 for the start ``8bcd520``, the lane change ``8955d62``  and the
final RTL ``4b38640``. Yosys 0.69 and nextpnr-ecp5 0.11.1.

==========================================  ===========  ===========  ===========
Figure                                      ``8bcd520``  ``8955d62``  ``4b38640``
==========================================  ===========  ===========  ===========
Engine Fmax, seeds 1, 2, 3 (MHz)            136.2        -            132.9
                                            139.7                     123.3
                                            140.2                     135.3
Engine LUT4 / CCU2C / DPR16X4               1,351 /      -            1,374 /
                                            354 / 105                 354 / 105
Engine TRELLIS_FF                           2,045        -            2,135
Engine LUT equivalents                      2,479        -            2,502
Word clock Fmax, seeds 1, 2, 3 (MHz)        141.4        150.2        142.4
                                            149.7        151.1        149.3
                                            144.4        148.7        140.8
Core clock of the link fit, seeds 1 to 3    165.4        169.3        165.4
                                            169.7        166.7        166.6
                                            169.9        165.3        164.4
``link_rx`` LUT4 / CCU2C (``link-stat``)    1,453 / 88   -            1,549 / 88
``link_rx`` TRELLIS_FF                      1,355        -            1,351
``link_rx`` LUT equivalents                 1,629        -            1,725
==========================================  ===========  ===========  ===========

Every unit figure stays above its out-of-context aim (106.7 MHz for the
engine, 133 MHz for the word clock), but the changed paths are no longer
the worst ones, so the Fmax moves with placement by as much as the change
gains. The worst paths after the change:

=========  ======================================================  ====
Run        Path                                                    ns
=========  ======================================================  ====
engine s1  ``table_request`` to ``flight_word`` (source read)      6.88
engine s2  ``count_included`` to ``select_reciprocal``             7.27
engine s3  ``count_included`` to ``select_reciprocal``             6.71
link s1    lane state to a state enable through ``tap == target``  7.02
link s2    lane state to the scan results read address             6.70
link s3    lane state to a state enable through ``tap == target``  7.10
=========  ======================================================  ====

Before the change, the worst engine paths were the pedestal write adder
into the block RAM (seeds 1 and 3) and a load table bank bit (seed 2), and
the worst link path on seed 1 ran from ``window`` (``word_prev``) to a state
enable. Each engine adds 90 flip-flops for the word in flight and 23 LUT4,
and each link receiver 96 LUT4 for the split word muxes.

Bit-exact behaviour was checked by ``make cm-test`` and ``make link-test``,
and by a one-off comparison outside the repository. It placed the lane of
``8bcd520``  beside the new one in every lane of ``link_tb`` and compared
their outputs, slip, state, word index, words, delay setting and bubble on
every word clock cycle after reset. On seeds 1 to 3 (about 39,000 cycles per
lane, 8 lanes) nothing differed, and a planted fault in the later-shift word
of stream B was reported at 5.5 us. Moving the hunt choice from the lowest to
the highest allowed slip was not caught by it, because the sync field
``1101`` cannot occur at two slips less than three bits apart, so the two
choices agree.

``make test CHECK_JOBS=3 TOP_JOBS=3`` on ``4b38640``  passed every check::

  checks: 22 passed, 0 failed

Not run
-------

* The full image was not placed and routed, so whether ``core_clk`` and the
  word clock now reach 84 MHz and 105 MHz on four seeds is not known. The
  remaining pad table path (``table_request`` through the source bank
  choice and the RAM read into ``flight_word``) keeps its first half and
  will still be long if ``table_request`` is placed far from the table.
  Choosing the source bank bit a cycle ahead, from ``table_write`` and the
  next bank state, would leave only the RAM read and the merge on it, at the
  cost of three LUT levels after the broadcast of ``table_write``. It was
  not tried.
* Seed 4 of the unit runs was not run.
* The lane's ``tap == target`` compare into the state enables and the
  engine's reciprocal lookup were not changed.
