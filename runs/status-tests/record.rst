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

=====================  ========  =======  ======  ===============  ==============
Case                   Commands  Wrong    Replies Simulated        Wall time
=====================  ========  =======  ======  ===============  ==============
``status_power_up``    96        83       5 of 5  0.41 ms          90 s
``status_links``       64        64       6 of 6  0.60 ms          225 s
``status_clock_loss``  10        10       6 of 6  0.86 ms          191 s
``status_ports``       65        60       14 of 14  0.57 ms        208 s
=====================  ========  =======  ======  ===============  ==============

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
