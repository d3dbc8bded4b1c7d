Domain reset tests
==================

Each clock domain of the board can be reset alone through ``DOMAIN_RESET``
(0x0074), and each link through ``LINK_RESET`` (0x0070). The top-level
testbench resets one domain per case in mid-traffic, with a register request
sent over UDP as a host would send it, and compares the packets that follow
with the model bit for bit wherever the specification defines them. Bound
checkers watch every clock-crossing FIFO, every Ethernet port and the register
block for a transfer taken in reset, in these cases and in every other case.

The register
------------

=====  =========================  ==============================================
Bit    Domain                     Effect
=====  =========================  ==============================================
0      word clock, left side      links 0 to 3 retrain and leave service
1      word clock, right side     links 4 to 7 retrain and leave service
2      core                       as the specification's reset table, the
                                  request itself is dropped with its reply
3      ``tx_clk``                 as the specification's reset table
4-6    ``rgmii_rxc[0..2]``        the port's receiver drops its frame in
                                  progress
=====  =========================  ==============================================

The register resets to 0 and reads 0, and a reply shows the value written,
masked to bits 6:0. The reset acts when the command executes, which for a
write is the start of the next write window, nine samples into a frame. It is
asserted at once, held for at least 16 cycles of the domain's clock and
released in step with that clock.

Cases
-----

Every request leaves in the middle of a frame, between two write windows, so
it executes at sample 9 of the next frame. That is data frame 1 (count 1013 in
the short cases), and data frame 2 (count 1014) for ``tx_clk``, whose data
frame 0 has 30% occupancy so that its packets are still on the wire at the
reset. The short cases run in ``make top-test`` with the others, and each has
a ``_full`` version with the reset defaults.

======================  ===============  =================================  =======================================
Case                    Write            Traffic and first-cycle access     Not compared, and why
======================  ===============  =================================  =======================================
``reset_word_left``     0x0074 = 0x01    0.6% pulses, lanes send a frame    frame 1013, because the sample at
                                         every sample, so data arrive in    which links 0 to 3 leave service is
                                         the first word-clock cycle         known to a few samples only
``reset_link_5``        0x0070 = 0x20    as above, link 5 alone             frame 1013, as above
``reset_core``          0x0074 = 0x04    1% pulses, frame 1011 on its way   none. Frames 1012 and 1013 must send
                                         to the ports                       nothing, and the reply to the request
                                                                            must not come
``reset_tx_clk``        0x0074 = 0x08    10% occupancy, 30% in data frame   frame 1012, cut on the wire. Frame
                                         0, whose eight packets are on      1014 may go out whole or empty with
                                         the wire at the reset              the overflow flag, since a cluster of
                                                                            its first samples may have been
                                                                            written
``reset_rx_clk_0``      0x0074 = 0x10    10% occupancy, a 40-command        none
``reset_rx_clk_1``      0x0074 = 0x20    request on the wire at the reset,
``reset_rx_clk_2``      0x0074 = 0x40    a short request starting on the
                                         first RX clock after it
======================  ===============  =================================  =======================================

The rules behind the expected packets are those of the model (see the
bit-exact model note, Domain resets). In short:

* A word clock or link reset takes the links out of service. They rejoin
  ``REJOIN_HEARTBEATS`` boundaries later, which the short cases set to 8, so
  that the rejoin does not depend on how fast the links train, and their
  engines learn again.
* A core reset drops frames 1012 and 1013, restores the register reset values,
  restarts the numbering at sample 0 on the next heartbeat message (count
  1014), and the training time and learning follow. Frame 1011, handed over
  before the reset, still leaves.
* A ``tx_clk`` reset sends frame 1013, which was still being collected, empty
  with the overflow flag, and later frames are normal. A frame cut on the wire
  is counted as cut and not checked.
* A receiver reset changes no packet. The long request must get no reply, and
  the short one must be answered. The case's own requests take the other two
  ports in turn, because a port holds one open request and the short one
  would otherwise be dropped as a second request. A reply that is ready or on
  the wire while the port is down for its receiver reset is covered by the
  Ethernet port testbench (RX reset alone).

The core reset restarts the numbering at sample 896 of the stimulus, a
multiple of 128, so the ASIC tags, which follow the board through SYNC, agree
with the stimulus file.

Checks in the testbench
-----------------------

The checkers are bound into the RTL modules, so they run in every case and
see every instance.

======================  ======================================================
Where                   Rule
======================  ======================================================
``async_fifo``          no write taken while the write side is in reset, or
                        from the third write clock after the read side entered
                        reset, and the same for reads
``eth_port``            no packet word taken (``pkt_valid`` and ``pkt_ready``)
                        while the port's TX side is in reset, and no request
                        accepted while its receiver is in reset
``register_block``      no request word taken while the block is in reset
``link_rx``             records each receiver reset
======================  ======================================================

At the end of a case with a reset request, the testbench also requires that
the requested domain was reset, that no other domain or link was reset after
the request, and for a receiver reset that exactly one request was under way
at the reset and exactly one started in the first cycle after it. For a
``tx_clk`` reset it reports how many TX cycles after the release each port
took its first packet word.

In every case the testbench also times each high and low phase of both
``asic_clk_out`` pins, and a phase shorter than 12.4 ns (one core cycle, with
room for the oscillator's offset) fails the case. This is aimed at the core
reset, which must not cut a clock pulse short. A clock that is stretched or
held low passes.

With ``+bad_reset_accept`` the testbench forces transfers during the
power-on reset: every receiver's ``request_accept``, port 0's ``pkt_valid``
and ``pkt_ready``, request word 0 of the register block, and a write into the
request FIFO of port 0. ``make top-reset-bad`` runs ``pad_noise`` that way and
passes only when the case fails with the receiver, TX, register block and
FIFO messages. It is part of ``make test``.

Checks of the blocking order
----------------------------

These checks follow the specification's Resets section (Blocking of
crossings) and the port outcomes of the interface specification (Domain
resets). They are part of ``make test``.

* A reset requested by a reset case grants the far side no edges. At every
  write clock edge at which the read side is in reset the FIFO must report
  full, at every read clock edge at which the write side is in reset it must
  report empty, and at every RX edge at which the core is in reset the
  port's request path must be closed (``stage_free`` low) and take no
  request. Every reset after the first request of a reset case is started by
  the board, so the rule applies to all of them, and the power-on reset
  keeps the two edges.
* ``make top-test`` runs ``register_ports`` a second time with
  ``+second_request``. The PHY model of the port that carries the case's
  first request sends a second request 1 us after the first has left it,
  while the first waits for its reply. The testbench requires no reply to
  the second, the reply to the first, exactly one dropped-request count on
  that port and none on the others. ``+second_request_delay_us=200`` sends it
  after the first has closed, and the case must then fail.
* ``make eth-test`` runs the Ethernet port testbench once more with
  ``+resets_new``. It sends the stored packet with the port up, holds the
  receiver in reset for 100 RX cycles with a register reply ready, resets the
  receiver for 20 RX cycles while an ARP reply waits behind a reply frame,
  and has the TX side take a stored packet send while the receiver is in
  reset. Each must leave once the port is up. It then resets the receiver
  after an answered ARP request (no reply may leave), resets ``tx_clk`` with
  a second ARP request waiting at toggle 0 and acknowledge 1, and resets
  ``tx_clk`` after ``test_packet`` has taken a send. Last, the PHY reports
  the link down with a reply on the wire, an ARP reply and a stored send
  waiting, and the port must drop all three and count three events for
  counter ``74 + n``, and one more for a send taken while the port is lost.
* The ``reset_control`` testbench checks that a requested reset comes at
  least five core cycles after its block flag, that the flag falls only
  after the release, and that a watchdog firing resets its RX domain alone
  under the watchdog block until 16 cycles after the clock returns.

The RTL before the blocking sequencer failed ``reset_core`` and
``reset_tx_clk`` and the Ethernet port scenarios (``runs/resets-new`` and
``runs/reset-blocking``). The loss-of-lock window and the unblocking after a
watchdog reset at the top level have no test.

Limits
------

* For the power-on reset and a loss of lock the far side of a crossing FIFO
  learns of the reset through a two-flop synchronizer, so the check grants
  it two clock edges. The checks watch only the four crossing FIFOs and the
  request path, and an unblock later than the specification's bound is not
  judged.
* The first cycle after a reset is met exactly only for the receivers. For the
  word clock the lanes carry data in every cycle. For the core and
  ``tx_clk`` the release time is not known ahead, so the testbench cannot aim
  a request, a sample group or a packet at the first cycle. It reports the
  delay to the first packet word after a ``tx_clk`` reset and does not judge
  it.
* The checkers reach ``rx_rst``, ``request_accept`` and ``word_rst`` by name
  inside ``eth_port`` and ``link_rx``, and the test-only fault forces a signal
  by its hierarchical name. A renamed signal stops the build.
* The model's port timing is approximate, so a frame handed or finished within
  4 us before a ``tx_clk`` or core reset is not compared.
