Status registers and the adjustable receive delay
=================================================

The board status unit, the build commit registers and the per-port
``RX_DELAY`` were added on top of 8bcd520. We measured their size on the
whole design, timed the register block and the Ethernet port out of context,
and checked the delay cell on its own pins.

Size
----

``make flow-synth`` of 8bcd520 and of 61fcb18 (the RTL of this record, up to
comments), counted by ``flow/unit_size.py``:

======================  ===========  ===========  ==========  ==========
Unit                    LUT4 before  LUT4 after   LUT equiv.  LUT equiv.
                                                  before      after
======================  ===========  ===========  ==========  ==========
Link receiver           11,428       11,939       12,836      13,319
Ethernet ports          4,940        4,575        6,850       6,391
Register block          1,528        2,232        1,942       2,850
Board status            0            253          0           349
Total                   51,399       52,460       71,413      72,622
======================  ===========  ===========  ==========  ==========

The whole design grew by 1,061 LUT4 and 1,209 LUT equivalents. Units that
were not touched moved by up to 365 LUT4 between the two runs (the frame
builder fell by 185, the Ethernet ports by 365), so single rows carry that
much noise from ABC. The link receiver keeps the eye width and centre of
each lane, which synthesis dropped before because nothing read them. The
register block holds the wider global decode, the three ``RX_DELAY``
registers and the status select in stage W.

A second synthesis of the same RTL (b5229a5, ``make test``) gave 52,409 LUT4
and 72,537 LUT equivalents in all, with the register block at 1,508 LUT4
instead of 2,232, which shows the size of the noise on one unit. Against
8bcd520 the growth is 1,010 to 1,061 LUT4 and 1,124 to 1,209 LUT
equivalents. After packing (``make flow-pack``, b5229a5) the design takes
80,322 of 83,640 logic cells (96.0%), against 79,126 (94.6%) on a462b98.

Timing out of context
---------------------

``make inject-pnr`` on 8c02b2a, seed 1, now with the status unit and its two
word clocks:

::

  Info: Max frequency for clock         'tx_clk': 257.53 MHz (PASS at 166.72 MHz)
  Info: Max frequency for clock 'word_clk_right': 173.55 MHz (PASS at 133.32 MHz)
  Info: Max frequency for clock  'word_clk_left': 186.22 MHz (PASS at 133.32 MHz)
  Info: Max frequency for clock            'clk': 129.00 MHz (PASS at 106.70 MHz)

Delay cell check
----------------

``make eth-delayf-check`` synthesizes ``rx_delay_control`` and ``rgmii_io``
alone, places them on the port 0 pins of the pin plan and packs the
bitstream. All five DELAYF cells are placed in the I/O logic of their pins
with ``DEL_VALUE`` 1011010 (90), and ecppack accepts the result. With a
reset setting of 91 the check fails, as it should.

Not checked
-----------

* The routed crossing check of rows X58 to X61 needs a full routed run,
  which was not made.
* ``make eth-pnr`` was not run on this RTL, so the Ethernet port with its
  delay controller is not timed out of context.
* The delay step and its range are the assumed 25 ps a step, and the cells
  have not been moved on a board.
