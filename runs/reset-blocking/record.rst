Blocking of board-started resets and the port handshakes across own resets
==========================================================================

The checks that ``runs/resets-new`` saw fail now pass on ``6ede496`` and
later. Verilator 5.046, three jobs for the top-level cases.

Cause and fix
-------------

The far ends of every crossing learned of a reset only through their
two-flop synchronizers, so a request FIFO, the free-row FIFO and the
descriptor FIFO stayed open for two to three far edges of a reset that the
board itself had started. ``reset_control`` now runs each ``DOMAIN_RESET``
bit through a sequencer reset by the power-up reset alone. It sets the
domain's block flag at once, requests the reset six core cycles later for
one cycle, and clears the flag once the release has passed a synchronizer.
The RX clock watchdog of each port starts the same sequence on ``tx_clk`` and
now resets the port's RX domain. ``async_fifo`` takes a block for each end
(``wr_block``, ``rd_block``) through its own synchronizer, and the request
path closes ``stage_free`` while the core block is seen.

In the port, the ARP handshake and the TX side of ``test_packet`` sat in the
domains being reset (design review, row A14). They now follow the core reset
alone, the beat divider of the watchdog has no reset, a waiting ARP reply or
stored send is dropped only when the port is lost, and every drop at a loss
counts once in counter ``74 + n`` through ``drops_owed`` and an
``event_sync``.

Results
-------

Ethernet port, ``+resets_new``, the new scenarios built against the RTL
before the fix (``b453b6b``, testbench wired as the top level was then)::

  ERROR: second ARP request not waiting behind the reply frame at toggle 0, acknowledge 1
  ERROR: ARP reply forgotten at a TX reset
  ERROR: taken stored send lost at a TX reset
  ERROR: 0 drops counted at the port loss, 3 expected
  eth: 2918 passed, 12 failed

=====================================  =========================  ==================
Check                                  ``b453b6b``                ``6ede496``
=====================================  =========================  ==================
``reset_core``, no far edge granted    FAIL, 12 violations        PASS, 0
``reset_tx_clk``, no far edge granted  FAIL, 2 violations         PASS, 0
other five ``reset_*`` cases           PASS                       PASS
``register_ports``, second request     PASS                       PASS
Ethernet port, ``+resets_new``         FAIL, 12 failed            PASS, 3008 checks
=====================================  =========================  ==================

The RX reset after an answered ARP request passes on both. The RTL before
the fix dropped the invented reply at the port-down of the RX reset, so the
reply to MAC 00:00:00:00:00:00 of row A14 never reached the wire there. The
case stays, because without the drop it is what stops that reply.

``reset_tx_owed`` was picked up by the old target's file pattern and timed
out after 900 s at 3.14 ms simulated. It belongs to the directed runs of
lost and dropped frames and is not part of this change.

``make test CHECK_JOBS=3 TOP_JOBS=3`` on ``5add8c7`` was stopped unfinished
at the time limit of this change, on a machine with a load of 33 to 42. The
other 20 checks passed (lint, model, unit tests with the ``+resets_new``
run in ``eth-test``, top-build, top-test-bad, top-reset-bad, mutants,
flow-synth and flow-pack). Of ``top-test``, 19 cases passed and
``baseline_step`` timed out at 900 s under that load, and the rest, the
``reset_*`` cases and the second-request run among them, had not run. The
``reset_*`` cases and the second request passed on ``6ede496`` (same RTL but
a default on an unused port) in the table above.

Timing out of context
---------------------

``make eth-pnr`` on ``5add8c7``, seed 1, clocks asked at 166.7 MHz::

  Info: Max frequency for clock  'core_clk': 241.08 MHz (PASS at 106.70 MHz)
  Info: Max frequency for clock    'tx_clk': 187.55 MHz (PASS at 166.72 MHz)
  ERROR: Max frequency for clock 'rgmii_rxc': 166.67 MHz (FAIL at 166.72 MHz)

=============  =========================  =========================
Clock          ``233f13e``                ``5add8c7``
=============  =========================  =========================
``tx_clk``     190.0 MHz                  187.6 MHz
``rgmii_rxc``  169.2 MHz                  166.67 MHz
=============  =========================  =========================

The RX aim of a third above 125 MHz is missed by 0.05 MHz. The worst RX
path is the stage RAM's output into ``fifo_word`` (4.26 ns clock-to-output
and 1.74 ns of routing from row 22 to row 4), which this change does not
touch, so the loss is the placement moving with the added flops (2169 LUTs,
1615 flip-flops). Seed 2 gives 191.1 MHz TX and 165.29 MHz RX, also short
of the aim. Registering the RAM output was not tried.
The routed crossings of the unit stay under 2.2 ns against their 8 ns
bounds.

``make inject-pnr`` on ``5add8c7``, seed 1 (register block with 77
counters, injectors, status unit and ``test_packet``): ``clk`` 121.7 MHz
against 106.7 MHz asked (129.0 MHz on ``8c02b2a``), ``tx_clk`` 261.0 MHz,
word clocks 189.8 and 219.2 MHz. Every clock passes its aim.

Not run or not checked
----------------------

* ``LINK_RESET``, the clock switch and the word clock sides are not
  sequenced onto any crossing. Bits 0 and 1 set their block flags, which no
  crossing reads.
* The loss-of-lock window, the unblocking after a watchdog reset at the top
  level and counter ``74 + n`` read through the register block have no test.
* The ``_full`` reset cases were not run.
