Status tests on the release RTL
===============================

The status cases of ``make status-top-test`` were run on the RTL of release
1.1 (8bcd520), ``status_power_up`` and ``status_clock_loss`` from commit
91a1f50 and ``status_links`` and ``status_ports`` from 528df87, in which only
their request times changed. That RTL has none of the status registers, no
``RX_DELAY`` and a fixed receive delay. Every case must fail there, and does.
The board answers every request, so the failures are the checker's and not
missing replies:

::

  request 0 (training, port 1) command 0 (read link_status): refused
  request 0 (clamp, port 2) command 4 (write rx_delay[2]): refused
  top: 0 passed, 4 failed

=====================  ========  =======  ========  ===============  ==============
Case                   Commands  Wrong    Replies   Simulated        Wall time
=====================  ========  =======  ========  ===============  ==============
``status_power_up``    96        83       5 of 5    0.41 ms          90 s
``status_links``       64        64       6 of 6    0.60 ms          225 s
``status_clock_loss``  10        10       6 of 6    0.86 ms          191 s
``status_ports``       65        60       14 of 14  0.57 ms          208 s
=====================  ========  =======  ========  ===============  ==============

Each wrong command is a read of a status register or of ``RX_DELAY``, or a
write of ``RX_DELAY``, refused with data 0 because the address does not exist.
The commands that pass are the writes and clears of status registers, which
must be refused and are (13 in ``status_power_up``, 3 in ``status_ports``),
and the two ``PORT_ENABLE`` writes. These pass on the old RTL for the wrong
reason, since the addresses are missing there, and they only mean something
once the registers exist. The checks of a delay move, of the lane skews and
slips and of the model's link masks never got a value to judge on this RTL.
They are exercised by ``tests/model/test_status_checker.py`` alone, which
feeds the checker good and bad words (22 tests pass).

A first schedule of ``status_ports`` lost five of its 14 replies. A request
with a write was sent 3 µs ahead of a boundary on a port whose read of the
frame before was still open, because a reply leaves only after the following
processing boundary, and the board dropped it as the interface requires. The
requests were moved to other ports and frames, and ``write_requests`` now
refuses such a schedule before the run. ``status_clock_loss`` took 231 s with
an outage of 250 µs, and the outage was cut to 100 µs to bring it near the
three minutes allowed for a short case. At 191 s it is still somewhat over.
The wall times of the 528df87 runs were taken on a loaded machine, where the
same two cases had taken 128 s and 125 s an hour earlier.

With the testbench changes, 11 of the 31 short cases of ``make top-test``
were run and pass (``register_writes``, ``reset_rx_clk_1``,
``pedestal_read``, ``baseline_step``, ``clock_loss_ahead``,
``clock_loss_behind``, ``clock_loss_dead_link``, ``common_mode_swing``,
``count_restart_ahead``, ``count_restart_behind``, ``crc_errors``). The other
20 were not run.

Status tests on the status RTL
==============================

The first run on the RTL with the status registers (commit 0008f25) failed
all four cases, with 31, 48, 2 and 4 wrong commands. Each failure was traced
through Interface of the image, the checker and the RTL. No RTL was changed.
The checker, one case and the interface text were.

::

  request 1 (trained, port 1) command 3 (read lane_status[3]): unlisted bits set in 0x005a5221
  request 0 (clamp, port 2) command 6 (read port_status[2]): delay 90 short of 127 with moving clear
  request 1 (lost, port 0) command 8 (read link_status): invalid 0x28, the model's mask of frame 000003f4 is 0x08
  request 3 (after, port 0) command 21 (read lane_status[21]): eye 33 outside 62 to 100 (word 0x00216121)
  request 1 (lost, port 1) command 0 (read clock_status): CLOCK_STATUS 0x0315, the clocking model gives 0x031d

Cause and fix
-------------

* ``LANE_STATUS`` unlisted bits. The checker's mask 0xFF00C0CE held bit 14,
  the top bit of ``delay`` (14:8), so every lane with a delay of 64 or more
  failed. Checker bug, the mask is now 0xFF0080CE.
* ``PORT_STATUS`` after an ``RX_DELAY`` write. Commands run one per core
  cycle, and ``moving`` reaches the read path three cycles after the write
  executes, so the reads one and two commands after the write showed the
  old setting with ``moving`` clear. That is within the 0.1 µs age the
  interface already gave. Reads three or more commands after the write, and
  every poll in a later request, showed the move at 100 ns a step. Checker
  fixed, and the pace of commands is now written into the interface.
* Dead link lanes. The dead ASIC of the testbench still answers the TRAIN
  command, so its lanes train once and keep that eye choice with ``aligned``
  clear, as the interface says of a lane that lost sync. The case expected
  all fields 0. Case fixed, and the interface says so for a dead link.
* ``invalid`` 0x28. The read of the lost link was queued behind the
  testbench's ``LINK_RESET`` request, which arrived first and waited for the
  write window of the next frame, so the read executed a frame later than
  the checker assumed and 0x28 was right for that frame. The RTL follows
  the interface (requests run in arrival order). The checker now takes a
  read-only request whose reply count shows a later frame as held, the
  ``LINK_RESET`` is sent after the read, and the interface states the rule.
* Narrow eyes on link 5. After its 40-sample drop, link 5 hunted while its
  ASIC was silent and locked at setting 96, so the scan covered 81 to 127
  only and chose eyes of 33 to 47 settings. That follows the specification's
  training steps. The checker allows 15 to 100 settings for a retrained lane
  and a margin of half the eye for a cut run, and the interface describes
  the narrow eye.
* The ``reset`` read met a processing boundary and was moved 16 samples
  earlier.
* ``CLOCK_STATUS`` 0x315. The PLL model lets its VCO run 1% slow without an
  input, so the TX PLL cascaded from the reference PLL loses lock too. The
  checker's model kept bit 3 set. The interface now states that bits 1 and 3
  clear together in an outage, and the checker expects 0x315.

The other points the interface left open are now settled there: the slip
counts up for a later word boundary (the checker accepts only that
direction), a request with a refused write still waits for the write window
(``refusals`` of ``status_power_up``, all writes refused, was answered with
count 0x3F7, one frame later than an immediate execution), data words clamp
as unsigned numbers, ``slip`` can be nonzero soon after ``LINK_RESET``,
``port up`` does not depend on ``PORT_ENABLE``, and ``invalid`` can show the
frame before for 0.1 µs after a boundary. No case of the final schedule holds a read behind
a write, so that rule was seen only in the first run of ``status_links``.

Results
-------

Cases on the RTL of 0008f25, Verilator binary of ``make top-build``, cases of
8ae866a, one or two cases at a time beside other work. The outputs of
``status_clock_loss`` and ``status_ports`` were judged again with the checker
of 8ae866a after its last change.

=====================  ========  ==================  ==================  ===========
Case                   Commands  Wrong at 0008f25    Wrong at 8ae866a    Wall time
=====================  ========  ==================  ==================  ===========
``status_power_up``    96        31                  0                   196 s
``status_links``       64        48                  0                   244 s
``status_clock_loss``  10        2                   0                   403 s
``status_ports``       65        4                   0                   254 s
=====================  ========  ==================  ==================  ===========

``tests/model/test_status_checker.py`` has 26 tests, among them a read eight
commands after the write with ``moving`` clear, a retrained eye of 10 and a
power-up eye of 38, each of which must fail and does. ``status-top-test`` is
now one of the checks of ``make test``.

Not checked: the clamping of a value with bit 31 set, ``slip`` right after
``LINK_RESET``, ``RX clock`` and ``CLOCK_STATUS`` bit 9 as before. A lane
with an eye of 33 settings samples about 0.4 ns from an edge in this
testbench, and the training does not restart its hunt at setting 0 when data
return, which would give it the whole eye.

``make test CHECK_JOBS=3`` on b402172, beside three other ``make test`` runs
on the machine, passed 26 of 26 checks in about 46 minutes.
``status-top-test`` took 651 s (its cases 161 to 620 s each, three at a
time), and ``top-test`` passed 31 of 31 cases. A first ``make test`` on
3ed919b failed ``lint-yosys-bad``, because ``flow/synth.tcl`` reads
``FLOW_BUILD`` and the check did not set it. That was fixed in f0bc17b.
Adding the check lengthens ``make test`` by about the 11 minutes of its
longest case where cores are short. On an idle machine its four cases run
side by side in about 7 minutes, beside ``top-test``.
