Four-state run of the top level
===============================

The release needs a short four-state run in Icarus Verilog that shows no
unknown control output after reset. We ran the whole board for 130 us with
its clocks, the timing link, eight ASIC models and three idle PHYs, and
checked every output port of ``tpc_top`` for x or z at every edge of its
domain clock once that domain's reset was released. No port was ever unknown.
The runs used commit ``8dc7a52`` with the files of ``tb/fourstate/`` and
``mk/fourstate.mk``, Yosys 0.69 with its built-in ``read_slang`` and Icarus
Verilog 13.0.

Cause of the netlist route
--------------------------

Icarus 13.0 cannot read the RTL. The first attempt read every file of
``rtl/`` and ``sim/ecp5/`` with ``iverilog -g2012`` and stopped on the
constructs below. A trial that rewrote the first two kinds in a copy only
uncovered the others, so we stopped there.

========================================================  ============================================================
Construct                                                 Lines
========================================================  ============================================================
Named-member assignment pattern (``'{row: r, half: h}``)  44 patterns in ``cm_engine.sv``, ``cm_pad_table.sv``,
                                                          ``fb_prefetch.sv``, ``fb_write.sv``,
                                                          ``heartbeat_generator.sv``, ``packet_dispatch.sv``,
                                                          ``sequencer.sv`` and ``zero_suppressor.sv``, the first
                                                          at ``cm_engine.sv`` line 222
Parameter of packed array type                            ``cm_engine.sv`` 57 (``RECIPROCAL``)
Member of a struct parameter                              ``cm_engine.sv`` 75 to 79 and ``packet_dispatch.sv`` 740
                                                          (``SETTINGS_DEFAULT``), ``cm_pad_table.sv`` 138 and 139
                                                          (``PAD_DEFAULT``), ``sequencer.sv`` 96
                                                          (``RESET_SETTINGS``)
Variable index into a packed array, then a part or        ``link_rx.sv`` 79 and 80, ``cm_engine.sv`` 197, 199, 489
member select                                             and 490, ``test_injector.sv`` 73, ``zero_suppressor.sv``
                                                          155, 282, 312, 430 and 708
Enum assigned from ``?:`` of two enum constants           ``eth_tx.sv`` 308, ``zero_suppressor.sv`` 608
Whole unpacked array in a nonblocking assignment          ``service_manager.sv`` 83
========================================================  ============================================================

Rewriting all of these in a copy of the RTL would have been a translator of
its own with its own faults. Instead Yosys elaborates the board with
``read_slang``, ``proc``, ``memory_collect`` and ``bwmuxmap`` and writes the
word-level netlist, which Icarus reads. The ECP5 clocking and I/O primitives
stay as instances and use the models of ``sim/ecp5/``. With the hierarchy
flattened Icarus took 6 min 36 s to compile the netlist. With
``--best-effort-hierarchy`` (one module per instance) it takes about 10 s.

Run
---

``make top-fourstate`` elaborates ``fourstate_board``, a wrapper that sets
short settings, and runs ``tb_fourstate``:

* ``HB_PERIOD`` of 32 samples, two training heartbeats, 64 learning samples
  and ``RETURN_STABLE`` of 400 oscillator cycles. The other settings are
  those of the short top-level cases.
* The reference runs at 40 MHz with a heartbeat message for every boundary
  from 10 us on. The oscillator runs 50 ppm fast.
* Each ASIC model decodes SYNC and TRAIN commands and sends quiet pads near
  300 counts, with a 200-count pulse on one pad every 16 samples.
* Each PHY model sends idle in-band status for a 1000 Mb/s full-duplex link.

Every port is sampled 1 ns after both edges of its domain clock, so the high
and low halves of the DDR outputs are both seen. ``mdio`` is read behind the
board's pull-up, so the released pin reads high and a driven x still shows.

================  ==============  ============  =======  =======
Port              Clock           Reset         Samples  Unknown
================  ==============  ============  =======  =======
``asic_clk_out``  ``core_clk``    ``core_rst``  20,250   0
``asic_cmd_out``  ``core_clk``    ``core_rst``  20,250   0
``leds``          ``core_clk``    ``core_rst``  20,250   0
``mdc``           ``core_clk``    ``core_rst``  20,250   0
``mdio``          ``core_clk``    ``core_rst``  20,250   0
``rgmii_txc``     ``tx_clk``      ``tx_rst``    31,644   0
``rgmii_txd``     ``tx_clk``      ``tx_rst``    31,644   0
``rgmii_tx_ctl``  ``tx_clk``      ``tx_rst``    31,644   0
``phy_reset_n``   ``osc_clk_in``  ``osc_rst``   5,062    0
================  ==============  ============  =======  =======

The summary of the run::

  heartbeats 15, Ethernet frames started 14, leds 1111, ports unknown/checked: asic_clk_out 0/20250 ...
  PASS tb_fourstate: 9 of 9 ports never unknown after reset in 130 us

The first lane of ASIC 0 was trained at about 80 us and delivered a valid
frame every sample from 82 us on, and ``leds`` ended at ``1111``, so every
enabled link was in service, a port was up and the reference clock was in
use.

The run fails if a domain reset is never released or a port is never
sampled, and it fails on any unknown sample.

A first version of the ASIC model sent its bits from a forked block inside
an automatic task. Icarus lost the task's arguments there, so the lanes
stayed idle, no link trained and the run still passed with ``leds`` at
``1101``. The model now schedules every bit of a frame with a delayed
nonblocking assignment, and the figures above are from that version.

Planted fault
-------------

With ``+bad_register`` the ASIC clock toggle register of the heartbeat
generator is forced to x for one core cycle, 100 cycles after the core reset
is released. The target requires this run to fail on ``asic_clk_out``, and it
does::

  ERROR 4701000 ns: asic_clk_out is unknown
  ERROR 4707250 ns: asic_clk_out is unknown
  FAIL tb_fourstate: 1 of 9 ports unknown or unchecked after reset in 20 us

========================  ==========================  ================
Run                       Result                      Time of one core
========================  ==========================  ================
Elaboration and compile   clean                       about 25 s
Clean run, 130 us         9 of 9 ports never unknown  about 7 min
``+bad_register``, 20 us  fails on ``asic_clk_out``   about 1 min
========================  ==========================  ================

The whole target took 8 min 31 s of one core on a shared machine, so it is
not part of ``make test``.

Not covered
-----------

* The run is of the Yosys elaboration, not of the RTL text. ``proc`` turns an
  ``if`` or ``case`` into multiplexers, so an unknown condition gives an
  unknown result where the RTL would take the ``else`` branch. The run is
  therefore more pessimistic than an RTL run. Where ``read_slang`` reads a
  construct differently from Verilator, the run follows ``read_slang``.
* Only the power-on resets were run. No domain was reset alone, no link,
  port or clock was lost, and no register request arrived.
* The links entered service only in the last 50 us of the run, so the
  engines and suppressors carried little data after learning, and no frame
  was checked for content.
* The inputs were never unknown, and the check covers the ports only, not
  the internal control signals.
* Glitches between the two samples of a clock period are not seen.

Lock synchronizers at power-up
------------------------------

The release checks of commit ``27dfe5f`` ran ``make top-fourstate``. It
passed, but its summary read ``Ethernet frames started 0`` where the first
run had 14. The same count came from every commit from ``78dd609`` on, and
14 from ``84b7b41`` before it. Commit ``78dd609`` synchronized each PLL lock
alone in ``sync_bit`` instances without a reset, whose flops start unknown
in Icarus. The reset synchronizers read the unknown request as no request,
so the core, TX and oscillator resets were released at 0.3 to 0.5 us,
before any PLL of the model had locked, against 3.5 to 4.8 us before. The
design then ran on clocks that were still starting, and no frame left. In
the device every flip-flop starts at its configured value, so this is a
fault of the simulation only, but it hid the traffic that the run is meant
to carry.

Every ``sync_bit`` chain now starts at its reset value. The run then starts
14 Ethernet frames again, with no unknown on any of the nine ports::

  heartbeats 15, Ethernet frames started 14, leds 1111, ...
  PASS tb_fourstate: 9 of 9 ports never unknown after reset in 130 us

The run still passes when no frame leaves, because it checks for unknowns
only. Its frame count is read here by hand.

Frames, replies and a core reset
--------------------------------

On commit ``04af515`` the run also checks the traffic. The testbench takes in
every frame of the three TX ports as a PHY would, checks its preamble, SFD
and FCS, and sorts it by UDP source port into data packets and register
replies. Three requests are sent, each on its own port:

=======  ======  ====  ======================================  ==============================
Request  Time    Port  Command                                 Reply
=======  ======  ====  ======================================  ==============================
1        40 us   0     read ``ID``                             must come, port 0
2        110 us  1     write 4 to ``DOMAIN_RESET`` (core)      dropped with the core reset
3        150 us  2     read ``ID``                             must come, port 2
=======  ======  ====  ======================================  ==============================

The run is now 220 us long. It fails when a reply is missing or on another
port, when request 2 is answered or the core is not reset by it, when an
output is never sampled after the core reset, and when a heartbeat frame has
no packet although it ended at least 8 us before the end of the run. A frame
whose packet is not out when the core reset starts is left out of that
count, because the reset drops it. The clean run::

  44739000 ns: port 0 reply to request 1
  156739000 ns: port 2 reply to request 3
  heartbeats 27, Ethernet frames 25 (data packets 23, replies 2, bad 0), frames with a packet 23 of 23, leds 1111, ...
  core reset 116.3 to 116.6 us, samples after it: 16548 16548 16548 16548 16548 25856 25856 25856 4138
  PASS tb_fourstate: 9 of 9 ports never unknown after reset, 23 of 23 frames sent, every reply right in 220 us

Frame 13 (106 to 114 us) was the one left out. Its packet would have left at
about 119 us, and frames 14 on left 5.4 us after their end as before.

Each bad run must fail with its own message:

================================  =======  ===============================================
Bad input                         Length   Reported
================================  =======  ===============================================
``+bad_register``, toggle forced  20 us    ``ERROR 6038500 ns: asic_clk_out is unknown``
to x
``+bad_ports``, request 1 writes  100 us   ``ERROR no packet of heartbeat count 5``, 4 of
0 to ``PORT_ENABLE``                       10 frames sent
``+bad_request``, request 1 with  80 us    ``ERROR no reply to request 1 on port 0``
a wrong FCS
================================  =======  ===============================================

A first version of the disabled-port run was 130 us long and so included
the core reset, which set ``PORT_ENABLE`` back to 7, and the twelve held
frames then left at once between 117 and 119 us. Its length is now 100 us.

``make top-fourstate`` runs the four simulations side by side on three cores
in about 7 min of wall time, elaboration included.

Still not covered: the TX, RX and word clock domains are not reset alone, no
link, port or clock is lost, the content of the packets is not compared with
the model, and a frame late by more than 8 us still counts as missing only
when it never leaves within the run.
