Register reply around a receiver reset
======================================

The short case ``reset_rx_clk_1`` ended with three of four register replies,
and the code pointed at ``reply_done`` in ``eth_tx.sv``, which closes a
pending reply whenever the port is down. An RX reset takes the port down until
the PHY's next in-band status, so a reply pending in that time would be lost.

We traced the case with a checker bound into every ``eth_port`` that prints
request acceptance, drops, ``rx_rst``, ``port_up`` and the reply handshake.
Times are in ps:

::

  [296633400] TRACE port 1 request_accept
  [296725000] TRACE port 1 core takes request seq 00000002
  [310481400] TRACE port 1 rx_rst=1
  [310505000] TRACE port 1 port_up=0
  [310657400] TRACE port 1 rx_rst=0
  [311281400] TRACE port 1 request_drop
  [311313000] TRACE port 1 port_up=1
  [326113000] TRACE port 1 reply_pending=1
  [332481000] TRACE port 1 reply_pending=0

The case writes ``REJOIN_HEARTBEATS`` before the reset, and the top-level PHY
model sent that request (sequence 2) on port 1, because requests take the
ports in turn. Its reply waits for a write window and left at 332 us, whole.
The lost reply is that of the short request sent in the first RX cycle after
the reset (sequence 104). It met the open request 2 and was dropped as a
second request, as Interface of the image (Where requests meet) asks. The port was down
for 0.8 us only, and no reply was pending then, so ``reply_done`` did not
act in this case.

The suspected drop is still real. In ``tb_eth`` a reply that is on the wire at
an RX reset, or that becomes ready while the port is down for it, was dropped
on the old RTL (the testbench reset RX and TX together before, so no run could
show it):

::

  498712000 RX reset with a reply on the wire
  705008000 ERROR: traffic not drained: 0 writes, 0 data, 1 replies, 0 ARP, 0 requests
  706608000 RX reset with a reply ready while the port is down
  907616000 ERROR: traffic not drained: 0 writes, 0 data, 2 replies, 0 ARP, 0 requests

A TX reset has the same hole, because ``port_up`` is reset with the TX side.

Fix
---

* The receiver keeps a second status bit, ``link_down``, set when the PHY
  reports the link down. It crosses to ``tx_clk`` through its own
  synchronizer (crossing X56), and the port counts as lost when it is set or
  the RX clock has been quiet for 64 TX cycles. ``reply_done`` closes a reply
  of a port that is down only when the port is lost. A reply cut by a reset
  is sent again whole from the reply buffer.
* The first attempt failed the new run: right after the reset, the pin
  pipeline delivers five cycles of reset zeros, which read as a link down, so
  the reply was still dropped. The receiver now takes in-band status from the
  eighth cycle after its reset.
* The top-level PHY model sends a case's own requests on the ports whose
  receiver the case does not reset, so the first-cycle request finds its
  port free. ``reset_rx_clk_1`` passes with this change alone, also on the old
  RTL, and is back in ``make test``.

Results
-------

``make eth-test`` passes on seeds 1 and 2 (34,672 and 34,431 checks), and
fails on the old RTL with the lines above. The seven ``reset_*`` short cases
pass. ``make eth-pnr`` on seed 1, aim 166.7 MHz for the port clocks:

================  ==========  ==========
Figure            Before      After
================  ==========  ==========
``rgmii_rxc``     186.85 MHz  186.43 MHz
``tx_clk``        170.30 MHz  167.79 MHz
``core_clk``      234.03 MHz  230.41 MHz
LUT4              2264        2159
DFF               1548        1523
================  ==========  ==========

Every clock stays above its port rate (125 MHz for both port clocks, 80 MHz
for ``core_clk``). The change adds seven flip-flops and a few LUTs. The totals
move by more than that, because synthesis and packing differ from run to run.
``make test`` with ``CHECK_JOBS=3`` passes 22 of 22 checks, with 31 of 31
short cases in ``top-test`` and the planted fault of ``reply_done`` caught on
its rewritten line.

Not run: the full-size flow and the routed crossing check with X56, and the
``reset_rx_clk_*_full`` cases.
