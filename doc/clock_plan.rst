Clock and reset plan
====================

Every clock of the image except the three Ethernet receive clocks comes from
one of two 40 MHz sources, the timing reference or the local oscillator. Each
source has its own pair of PLLs, and two DCSC, one ECLKBRIDGECS and one
CLKDIVF choose between the pairs. The clock monitor in the oscillator domain
drives the choice (``use_local``), as the specification's Clock loss and
return section describes. Every clock domain has its own reset, asserted
asynchronously and released on its own clock.

PLLs
----

Feedback is taken from CLKOP in every PLL. A CPHASE of the output divider minus
one gives each output zero phase to the VCO edge that CLKOP follows.

=============  =====  ==================  =========================  ======  =======  ====================
PLL            Site   Input               Dividers                   PFD     VCO      Outputs
=============  =====  ==================  =========================  ======  =======  ====================
Reference      UL     ``ref_clk_in`` A4   CLKI 1, CLKFB 5, OP 2,     40 MHz  400 MHz  200 MHz (OP),
main                                      OS 5, OS2 10                                80 MHz (OS),
                                                                                      40 MHz (OS2)
Oscillator     LL     ``osc_clk_in`` P3   as the reference main      40 MHz  400 MHz  as the reference main
main
Reference TX   UR     40 MHz of UL        CLKI 8, CLKFB 25, OP 5     5 MHz   625 MHz  125 MHz (OP)
Oscillator TX  LR     40 MHz of LL        as the reference TX        5 MHz   625 MHz  125 MHz (OP)
=============  =====  ==================  =========================  ======  =======  ====================

The sysCLOCK PLL Timing table in the DC and Switching Characteristics section
of the ECP5 and ECP5-5G Family Data Sheet gives these ranges:

=====================  ================
Quantity               Range
=====================  ================
Input clock            8 to 400 MHz
Phase detector input   3.125 to 400 MHz
VCO                    400 to 800 MHz
Output clock           3.125 to 400 MHz
=====================  ================

We assume a tolerance of +-100 ppm for both the timing reference and the
oscillator (assumed figure, neither part is chosen yet). Every PLL multiplies
its source by a fixed ratio, so the VCO moves by the same 100 ppm.

=============  ==============  ==================  ==================  ===========
PLL            VCO / source    VCO at -100 ppm     VCO at +100 ppm     In range
=============  ==============  ==================  ==================  ===========
Both main      10              399.960 MHz         400.040 MHz         no, 40 kHz
                                                                       below
Both TX        15.625          624.938 MHz         625.063 MHz         yes
=============  ==============  ==================  ==================  ===========

The PFD, input and output frequencies of all four PLLs are inside their
ranges with a wide margin.

No main PLL configuration inside the VCO range exists for the outputs that the
design needs. With zero-phase outputs the VCO must be a whole multiple of
every output, and the least common multiple of 200 and 80 MHz is 400 MHz. In
the range of 400 to 800 MHz only 400 and 800 MHz qualify, one at each limit,
and 800 MHz x (1 + 100 ppm) = 800.08 MHz is just as far outside as 400 MHz x
(1 - 100 ppm). Splitting the outputs differently does not help: the TX PLL's
125 MHz shares no VCO in range with 80 MHz (least common multiple 2 GHz) or
with 200 MHz (1 GHz), and all four PLLs of the device are in use. We keep
400 MHz, which the clocking-only build has placed, routed and packed. The
excursion is listed as a weakness in the note on clock crossings.

Clock selection
---------------

The DCSC ``clocks.core_select`` and ``clocks.tx_select`` (DCSMODE ``POS``)
switch ``core_clk`` and ``tx_clk`` between the chains. Both select inputs of
each DCSC carry ``use_local``, so 00 selects the reference chain and 11 the
oscillator chain. ``clocks.bridge`` (ECLKBRIDGECS) chooses between the two
200 MHz outputs on the same level, and its ECLKSYNCB ``clocks.bridge_sync``
drives ECLK1 of the lane banks on both sides. The ASIC clocks are made from
``core_clk`` by an ODDRX1F and follow it.

Edge and word clocks
--------------------

One CLKDIVF (``clocks.divider``, divide by 2) makes the 100 MHz word clock of
both sides from the bridged edge clock. ``word_clk_left`` and
``word_clk_right`` are the same net. The gearing clock rules of the ECP5 and
ECP5-5G High-Speed I/O Interface application note (section High-Speed I/O
Interface Building Blocks) have the slow clock of an IDDRX2F divided by a
CLKDIVF from the edge clock that the same IDDRX2F uses. Both sides use the
bridged edge clock, but the divider sits on one side, so the far side's edge
clock tree and its word clock on the primary network take different routes.
A divider per side, and a bridge, synchronizer and divider per side, both
stop in the nextpnr 0.11.1 packer, which puts the second copy of each cell on
the site of the first whatever site the RTL asks for (run record
clocking-dividers). nextpnr models the edge and primary clock routes with zero
delay, so the routed design gives no figure for this skew either. It stays a
weakness, listed in the note on clock crossings.

After lock, and after every change of ``use_local``, the edge clock is
restarted from the ``core_clk`` domain: STOP of the ECLKSYNCB is asserted
from start count 8 to 31, the divider is reset from count 16 to 23, and
``word_clk_ready`` is set at count 63. The divider is reset only while the
edge clock is stopped, so the word clock starts on a known edge clock phase
and never gives a runt pulse.

The count runs while the chosen main PLL is locked. Each main PLL lock has its
own synchronizer into ``core_clk`` (``clocks.g_lock[c].lock_sync``), and the
synchronized ``use_local`` picks one of them behind the synchronizers. A
multiplexer in front of one synchronizer would glitch while its select moves
and restart the sequence a second time.

Timing data sampling
--------------------

The timing data line (``timing_data_in``, ball B5, bank 7) carries one bit per
reference cycle, 25 ns. It is sampled in the I/O logic by an IDDRX1F on both
edges of ``core_clk``, which gives four samples per bit 6.25 ns apart at a
fixed phase to the pin, with no fabric route in front of the sampling flops.
A register in the fabric behind each output gives the falling-edge sample a
full core period to settle.

Each message begins with a rising edge out of the idle level. The receiver
finds the first sample that shows the start bit high, so that sample lies 0
to 6.25 ns after the edge. Every bit of the message is then read one sample
later, 6.25 to 12.5 ns after its leading edge and 12.5 to 18.75 ns before its
trailing edge. The choice is made again at every start bit, so no board delay
enters, only its change within one message. The core is frequency locked to
the reference while messages are accepted, and a message lasts 1.1 us, so that
change is well under the jitter below.

=====================================================  ==========  ==========
Term                                                   Leading     Trailing
=====================================================  ==========  ==========
Distance of the chosen sample from the edge, worst     6.25 ns     12.5 ns
``core_clk`` duty cycle 45 to 55% (assumed)            -0.63 ns    -0.63 ns
``core_clk`` jitter, peak to peak (assumed)            -0.30 ns    -0.30 ns
Data edge jitter at the ball, peak to peak (assumed)   -1.00 ns    -1.00 ns
Input register setup and hold window (assumed)         -0.50 ns    -0.50 ns
Margin                                                 3.82 ns     10.07 ns
=====================================================  ==========  ==========

The duty cycle term counts once because only the falling-edge sample moves
with it. A sample taken in the setup and hold window of the first edge can
resolve either way, which only moves the choice by one sample inside the
window above.

The first sample after the edge is the tempting choice and the wrong one: with
jittered edges it fails, and ``make timing-rx-test`` shows that. Its
testbench drives 240 messages whose phase drifts by about 0.7 ns per message,
6.7 bit periods in all, with every edge moved at random by up to +-1.6 ns, and
checks every count, every flagged CRC error and the latency from the start
bit to ``message_valid``. The run that forces the rising-edge sample must fail.
The latency is that of the synchronizer used before, so the boundary tick
keeps the timing that the specification gives. The full image has not yet
been placed and routed with the IDDRX1F on ball B5.

Clock domains
-------------

==================  ========  ==================================  ===================================
Domain              Freq.     Source                              Reset sources
==================  ========  ==================================  ===================================
``ref_clk``         40 MHz    ball A4, LVDS                       none, one free-running toggle
``osc_clk``         40 MHz    ball P3, LVCMOS25                   first lock of the oscillator chain
``eclk``            200 MHz   main PLL CLKOP, ECLKBRIDGECS,       none, stopped during the start
                              ECLKSYNCB                           sequence
word clock, left    100 MHz   CLKDIVF of ``eclk``                 main lock, ``word_clk_ready``,
                                                                  DOMAIN_RESET bit 0, LINK_RESET
word clock, right   100 MHz   same net as the left side           main lock, ``word_clk_ready``,
                                                                  DOMAIN_RESET bit 1, LINK_RESET
``core_clk``        80 MHz    main PLL CLKOS through DCSC         main lock, DOMAIN_RESET bit 2
``tx_clk``          125 MHz   TX PLL CLKOP through DCSC           chain lock, DOMAIN_RESET bit 3
``rx_clk[n]``       125 MHz   PHY RXC on a PCLK ball              chain lock, DOMAIN_RESET bit 4 + n
==================  ========  ==================================  ===================================

Resets
------

Each domain reset is asserted asynchronously and released in step with its
clock, and its effect on the logic is given in the specification's Resets
section. The sources are:

* the power-up reset, which holds every domain that has a reset until both
  oscillator PLLs have locked for the first time
* loss of lock of a PLL, which resets every domain that the PLL feeds until
  it is locked again and the clock choice is stable
* a bit of the DOMAIN_RESET register, which resets that domain alone
* ``LINK_RESET``, which resets one link in its side's word clock domain

=================  ==========================================================
PLL                Domains it feeds
=================  ==========================================================
Reference main     ``core_clk`` and both word clocks while the reference is
                   selected, and the reference TX PLL
Reference TX       ``tx_clk`` while the reference is selected
Oscillator main    ``core_clk`` and both word clocks while the oscillator is
                   selected, and the oscillator TX PLL
Oscillator TX      ``tx_clk`` while the oscillator is selected
=================  ==========================================================

``ref_clk``, ``osc_clk`` and the RX clocks come from balls, and no PLL feeds
them. The RX domains are held with ``tx_clk`` all the same, as the
specification's reset sources require. "Main lock" in the domain table is the
chosen main PLL alone, "chain lock" both PLLs of the chosen chain. The
``ref_clk`` domain has no reset. Its only flop is the clock monitor's toggle,
whose changes are read and never its value.

Every lock is taken through its own synchronizer into ``osc_clk``, and every
choice or combination of locks is made in a flop behind the synchronizers.
The power-up reset is such a flop. It is set once, when both oscillator locks
are seen together, and is never cleared afterwards, so a later loss of
oscillator lock is left to the holds and resets nothing while the reference
is chosen.

Register 0x0074 ``DOMAIN_RESET`` has the reset value 0 and reads return 0.
Writing 1 to a bit resets that domain alone when the command executes, as
``LINK_RESET`` does, and not at a heartbeat boundary. The reply shows the
value written, masked to bits 6:0.

===  ===================  ==================================================
Bit  Domain               Effect
===  ===================  ==================================================
0    word clock, left     its four link receivers retrain, their links
                          leave service
1    word clock, right    as bit 0, for the right side
2    ``core_clk``         as the specification's reset table. The open
                          register request, this one included, is dropped
                          with its reply.
3    ``tx_clk``           as the specification's reset table
4    ``rx_clk[0]``        as the specification's reset table
5    ``rx_clk[1]``        as bit 4, for port 1
6    ``rx_clk[2]``        as bit 4, for port 2
===  ===================  ==================================================

A register reset is held for at least 16 cycles of the domain's own clock,
then released in step with that clock. The reset of an RX domain whose clock
is stopped is held until 16 cycles after the clock returns.

Release order
~~~~~~~~~~~~~

At power-up the resets leave in this order:

#. The oscillator main PLL and its TX PLL lock. The reference chain is not
   waited for, so that the clock monitor runs when the reference is absent.
#. The ``osc_clk`` reset is released 16 cycles of its own clock later.
#. Once the chosen chain has been locked under one choice for 32 oscillator
   cycles, ``tx_clk`` and every RX domain whose PHY clock runs leave reset,
   and ``core_clk`` follows 8 oscillator cycles later. Each domain is
   released 16 cycles of its own clock after its hold ends. The core waits
   for the main PLL alone, so a TX PLL that locks late releases ``tx_clk``
   and the RX domains after the core and the word clocks.
#. The edge clock start sequence runs in the ``core_clk`` domain and sets
   ``word_clk_ready`` 63 core cycles after the selected chain's lock is seen.
#. Both word clock sides leave reset 16 word cycles after
   ``word_clk_ready`` and their own hold, which ends 8 oscillator cycles
   after the core's, and the link receivers start training.
#. The PHY reset ball is released 2^19 oscillator cycles (13 ms) after the
   oscillator domain reset.
#. The core waits for the first heartbeat message or for
   ``FIRST_MESSAGE_TIMEOUT``, and the board-wide training time follows.

A clock switch does not reset the core or TX domains. It restarts the edge
clock sequence, and every link receiver is reset and retrains.

Sequence of a reset started by the board
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``DOMAIN_RESET`` bit, ``LINK_RESET`` and the RX clock watchdog block the
far ends of the domain's crossings before the reset and unblock them after
it (the specification's Resets section, Blocking of crossings). The sequencer
sits in ``reset_control`` beside the request flops and, like them, is reset
by the power-up reset alone, so a core reset that it starts cannot cut it
short. We work the sequence through at the nominal clocks, with ``E0`` the
core edge at which the command registers its request and 0 ns at ``E0``.
The release takes 19 edges of the domain's clock after the request ends: two
for the chain of ``reset_domain``, 16 for its count and one for the output
flop.

Core reset (bit 2). The far ends are the TX reader of the reply FIFO and
the TX ends of the descriptor and free-row FIFOs (``tx_clk``), and the RX
side of each port's request path (``rx_clk``).

=====================================  =========  ===========  ===================
Step                                   Time (ns)  Core edges   TX or RX edges
=====================================  =========  ===========  ===================
block flag set                         0          ``E0``
TX and RX ends refuse                  32 or      ``E0`` + 3   4th after ``E0``
                                       earlier
core reset asserted                    75         ``E0`` + 6
request ends                           87.5       ``E0`` + 7
core reset released (``R``)            325        ``E0`` + 26
block flag cleared (``U``)             375 or     ``E0`` + 30
                                       earlier    at most
TX and RX ends accept                  407 or     ``U`` + 3    4th after ``U``
                                       earlier
=====================================  =========  ===========  ===================

``tx_clk`` reset (bit 3). The far ends are core ends: the writer of the
descriptor and reply FIFOs and the reader of the free-row FIFO. They refuse
from ``E0`` + 2 (25 ns). The TX reset is asserted at 75 ns, and its request
ends at 87.5 ns, so the release falls on the 19th TX edge after that, between
231.5 and 239.5 ns. The release reaches the core through a two-flop
synchronizer, the flag is cleared at most 4 core edges after it (290 ns) and
the core ends accept from 2 core edges later (315 ns).

``rx_clk[n]`` reset (bits 4 to 6). The request path follows the core reset
alone, so the far ends are the TX ends of the port's ARP handshake and link
status. They refuse from the fourth TX edge after ``E0`` (32 ns). The RX
reset is asserted at 75 ns and released on the 19th RX edge after 87.5 ns,
between 231.5 and 239.5 ns at 125 MHz, and the TX ends accept again at most
4 core and 4 TX edges later (322 ns at the latest).

Link reset (``LINK_RESET`` or a clock switch). The far ends are the core
ends of the link's crossings. They refuse from ``E0`` + 2, the link reset is
asserted at 75 ns, and they accept at most 6 core edges after the link's
release.

RX clock watchdog. Here ``E0`` is the TX edge at which the count of TX cycles
without a beat reaches 64, about 0.6 us after the RX clock stops. The far
ends are the TX ends of the port's ARP handshake and link status, as for
bits 4 to 6, and they refuse from ``E0`` + 2. The RX reset is asserted at
``E0`` + 6 TX cycles (48 ns) and released on the 19th RX edge after the clock
returns. The TX ends accept again at most 6 TX edges after the release.

The wait before the assertion is set by the slowest far clock. Four word
clock edges take 40 ns, against the 75 ns wait of a register source. The bound does not hold for an RX clock slower than
53 MHz, which only a PHY linked below 1 Gb/s gives, and a stopped RX clock
takes no transfer at all.
