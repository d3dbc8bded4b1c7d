Reset checks of the blocking order on the present RTL
=====================================================

The specification now asks that a reset started by the board blocks the far
end of every crossing before it is asserted, and that a port keeps its
register reply, ARP reply and stored packet send across its own resets. The
checks of ``make resets-new`` were run on the RTL of ``a462b98``, which is
unchanged on this branch, with the testbench of ``4f4798e`` (strict reset
checks, Ethernet port) and of ``0603e3e`` (second request). Verilator 5.046,
``tb/top/run_cases.py`` with three jobs for the reset cases.

Strict reset checks
-------------------

Two of the seven reset cases fail, as expected. The far end of the request
FIFO, the RX side of each idle port's request path and the TX end of the
free-row FIFO stay open for two to three of their own edges after a core
reset is asserted, and the core end of the descriptor FIFO for two core
edges after a TX reset::

  reset check: tb_top.board.g_port[0].port_unit.request.request_fifo.fifo_reset_check: writer not blocked while the read side is in reset
  reset check: port 0: request path open while the core is in reset
  reset check: tb_top.board.builder.free_fifo.fifo_reset_check: writer not blocked while the read side is in reset
  reset check: tb_top.board.builder.desc_fifo.fifo_reset_check: writer not blocked while the read side is in reset

===================  ======  ==========  =========================================
Case                 Result  Violations  Where
===================  ======  ==========  =========================================
``reset_core``       FAIL    12          request FIFOs of ports 0 to 2, request
                                         paths of ports 0 and 2, free-row FIFO
``reset_tx_clk``     FAIL    2           descriptor FIFO
``reset_word_left``  PASS    0
``reset_link_5``     PASS    0
``reset_rx_clk_0``   PASS    0
``reset_rx_clk_1``   PASS    0
``reset_rx_clk_2``   PASS    0
===================  ======  ==========  =========================================

Port 1's request path was not reported. Its stage was closed at the reset,
most likely by the open request that carried the reset. The word clock, link and receiver resets pass
because no FIFO or request path has an end in those domains. Their crossings
are synchronized bits and the skew buffer, which the checks do not watch.
Every packet and reply of the seven cases still matched the model.

Ethernet port across its own resets
-----------------------------------

``Vtb_eth +resets_new`` ends with ``eth: 369 passed, 6 failed``:

=====================================  ======  =============================================
Scenario                               Result  Messages
=====================================  ======  =============================================
stored packet with the port up         PASS
RX reset of 100 RX cycles with a       FAIL    traffic not drained (1 reply), reply dropped
reply ready                                    by an RX reset of 100 RX cycles
RX reset of 20 RX cycles with an ARP   FAIL    traffic not drained (1 ARP), ARP reply
reply waiting behind a reply frame             dropped by an RX reset of 20 RX cycles
stored packet send taken during an     FAIL    send ended while the port is down for its own
RX reset                                       reset, not sent once the port is up
=====================================  ======  =============================================

With ``+long_reset=20`` the reply scenario passes (``eth: 315 passed, 4
failed``), so the reply is lost by the length of the reset alone. The first
scenario shows that the testbench's stored packet memory and frame checker
work.

Second request on an open port
------------------------------

``register_ports`` with ``+second_request`` passes on the present RTL:
the second request on port 0 started 1 us after the first had left the
PHY, the first was open, and the counts of dropped requests were 1/0/0 with
8 of 8 replies. The outcome was specified before and the RTL already meets
it. With ``+second_request_delay_us=200`` the request meets a closed port and
the case fails with ``port 0 counted 0 dropped requests, 1 expected`` and
``the first request was not open when the second started``.

Not run or not checked
----------------------

* The RX clock watchdog reset, the loss-of-lock window and the counters 74
  to 76 have no test.
* The strict checks judge only the four clock-crossing FIFOs and the
  request path. An unblock that comes later than the specification's bound
  is not judged, only an unblock before the release.
* The ``_full`` versions of the reset cases were not run with the strict
  checks.
