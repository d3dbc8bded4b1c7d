Interface timing budgets
========================

Every external interface of the image is source synchronous, trained or
sampled by a clock locked to its source, so its budget is a window at the
capture cell and not a path that nextpnr times. nextpnr-ecp5 reports neither the delay from a pin into its I/O cell
nor the insertion delay of a clock to an I/O cell, so the budgets below are
built from three kinds of figures:

* cell delays of speed grade 8 from the Trellis timing database, taken at
  the worst of its three corners
* device and interface limits from the ECP5 and ECP5-5G Family Data Sheet,
  the ECP5 and ECP5-5G High-Speed I/O Interface application note and the
  RGMII v2.0 specification, each cited by section
* board, cable, far-end and clock-tree figures that no document of ours
  gives, each marked (assumed).

Routed figures are named by their run record. No record holds a pin-to-cell
figure, for the reason above, so the routed figures are those of the fabric
paths on either side of the I/O cells.

Device figures
--------------

From the Trellis database for speed grade 8 (cells ``IOLOGIC`` and ``PIO``):

================================================  ===============
Figure                                            Value
================================================  ===============
LVDS input buffer, pad to fabric                  0.437 ns
LVDS output buffer, fabric to pad                 0.957-0.959 ns
LVCMOS25 input buffer, pad to fabric              0.826-0.876 ns
LVCMOS25 output buffer, fabric to pad             1.736-1.766 ns
IDDRX2F data setup and hold to ECLK               0.284 / 0.098 ns
IDDRX1F data setup and hold to SCLK               0.305 / 0.197 ns
ODDRX1F clock to output                           0.739-0.743 ns
Input register (IREG) setup and hold              0.317 / 0.258 ns
Fabric flop setup and hold (``SLOGICB``)          0 / 0.232 ns
================================================  ===============

The database holds no figure for the DELAYF step, the global clock network
or the edge clock tree. The data sheet, as quoted by the application note
(sections Receive Centered Interface and Transmit Aligned Interfaces), gives
0.32 ns of setup and 0.32 ns of hold at the pins for a centred GDDRX2
receiver at 800 Mb/s, and ±0.16 ns of data-to-clock skew for an aligned
GDDRX2 transmitter at 800 Mb/s.

Front-end LVDS inputs
---------------------

Each lane runs at 400 Mb/s (2.5 ns per bit) into a DELAYF and an IDDRX2F on
the 200 MHz edge clock. Training sets each lane's delay on its own and finds
its own word boundary, so lane-to-lane skew, the ASIC clock phase and the
insertion of the edge clock at each I/O cell take nothing from the eye. What
is left is the eye of one lane at its capture cell:

===================================================  ========  ==================================
Item                                                 ps        Source
===================================================  ========  ==================================
Bit at 400 Mb/s                                      2500      Rates and clocks
ASIC transmit jitter, peak to peak                   −300      assumed, as the link testbench
Cable and pair ISI over 10 m                         −200      assumed
Edge clock jitter, peak to peak                      −150      assumed
Capture window of the IDDRX2F                        −640      data sheet, GDDRX2 centred
Open eye at the capture cell                         1210
Delay step                                           25        assumed, as the DELAYF model
Setting error, half a step each way                  −25
Delay drift after training, ±80 ps                   −160      assumed
Margin, both sides together                          1025
===================================================  ========  ==================================

The capture window uses the data sheet's pin-level figure, which is wider
than the 0.382 ns of the cell alone. The clean run at one boundary is
therefore about 1210 / 25 = 48 settings wide, so the delay is centred with
about 24 settings (600 ps) on each side, and 512 ps each side remain after
the step error and the drift.

Alignment range
~~~~~~~~~~~~~~~

The 128 settings span 3.175 ns, which is 1.27 bits. The scan covers every
setting from 15 below the lock setting to 127, and a lock setting lies
within 16 settings of the start of any clean run, so the training sees all
clean settings of the range. When one eye lies whole inside the range, the
chosen run is that eye. Otherwise one eye is cut at setting 0 and the next,
one bit later, at setting 127, and the two runs hold 48 + 28 = 76 settings
together. In the worst case they are 38 settings each, and the centre of the
chosen run lies 19 settings (475 ps) from the eye edge on its visible side.
After the step error and the drift, 382 ps remain. The word boundary is
searched over all 100 bit positions of the frame, and the skew buffer takes
each lane by its tag, so a lane can lag its neighbours by any amount within
the latency budget of Skew buffer.

The link testbench (``make link-test``) trains two links with random lane
skews of up to 70 ns, ±150 ps of jitter on every edge and the 25 ps DELAYF
model, and every lane trains within ``T_TRAIN_MAX``. The word clock met
100 MHz on all four seeds at 103.5 to 110.5 MHz
(``runs/full-sixth/record.rst``), which covers the fabric side of the link
receivers only.

Not budgeted
~~~~~~~~~~~~

* The word clock of both sides comes from one CLKDIVF over the primary
  network (Pin and bank plan). The IDDRX2F moves its four bits from the edge
  clock to the word clock inside the I/O cell, and the skew between the word
  clock and the edge clock of the far side is neither reported nor measured
  (``runs/clocking-first/record.rst``, Not checked). This is a finding. A
  CLKDIVF per side would remove it, once the nextpnr packer places two
  dividers of one edge clock on separate sites.
* The delay is set once per training. A drift of more than about 0.5 ns
  after training (assumed above as 80 ps) costs the lane its sync and the
  link a retrain.

Timing reference and timing data
--------------------------------

``ref_clk_in`` feeds the upper-left PLL through its dedicated input. Its
40 MHz lies inside the PLL input range of 8 to 400 MHz (ECP5 and ECP5-5G
Family Data Sheet, sysCLOCK PLL Timing), and the reference also clocks the
toggle of the clock monitor. The loss of the reference is detected within
the 275 ns of Clock loss and return, which ``make timing-test`` checks in
simulation.

``timing_data_in`` changes on the rising reference edge at the timing
system, one bit per 25 ns. It is sampled in the I/O logic by an IDDRX1F on
both edges of ``core_clk``, four samples per bit 6.25 ns apart, and each bit
is read one sample after the first sample that shows the start bit. The
choice is made again at every message, so the board delays and the routed
clock insertion do not enter. The budget is in the clock and reset plan
(Timing data sampling): 3.82 ns of margin at the leading edge of a bit and
10.07 ns at its trailing edge, on assumed duty cycle, jitter and input
register window. ``make timing-rx-test`` runs 240 messages whose phase
drifts over 6.7 bit periods with up to ±1.6 ns of edge jitter.

RGMII receive
-------------

Each PHY adds the RX clock delay (RGMII-ID), so at the board's pins the
clock edge lies inside the data eye. RXC enters on a PCLK pin and reaches
the IDDRX1F of RXD and RX_CTL over the primary clock network. Each data pad
goes through a DELAYF into the IDDRX1F of the same I/O tile. Its setting is
``RX_DELAY[n]`` (Interface of the image, Receive delay), 90 steps after
reset, 2.25 ns at the nominal 25 ps a step (assumed). Without the delay the
budget is:

================================================  ==============  ============================
Item                                              ns              Source
================================================  ==============  ============================
Data valid before RXC at the receiver (TsetupR)   1.0             RGMII v2.0, Timing Specifics
Data valid after RXC at the receiver (TholdR)     1.0             RGMII v2.0, Timing Specifics
Input buffer difference, clock against data       0.05            Trellis, 0.826-0.876
RXC insertion from its buffer to the IDDRX1F (Δ)  1.5 to 3.0      assumed, reported by no tool
IDDRX1F setup / hold                              0.305 / 0.197   Trellis
Setup margin, 1.0 + Δ − 0.05 − 0.305              2.15 to 3.65
Hold margin, 1.0 − Δ − 0.05 − 0.197               −0.75 to −2.25
================================================  ==============  ============================

The clock reaches the capture cell later than the data by its insertion
delay, and the PHY's own delay already centres the clock at the pins. The
hold is met only if Δ is below 0.75 ns, which no primary clock from a pin
achieves. This budget has no margin and is a finding. The application note
expects a centred receiver to balance the clock and data delays inside the
device (External Interface Description), and the image does not.

The fix is built. A DELAYF on each RXD and RX_CTL input delays the data
by ``D``, set per port by register, so the margins become:

================================================  ==============  ============================
Item                                              ns              Source
================================================  ==============  ============================
Data delay ``D``, ``RX_DELAY`` times the step     0 to 3.175      128 settings, step assumed
Setup margin, 1.0 + Δ − D − 0.05 − 0.305          0.645 + Δ − D
Hold margin, 1.0 − Δ + D − 0.05 − 0.197           0.753 − Δ + D
Setup and hold with ``D`` equal to Δ              0.645 / 0.753
================================================  ==============  ============================

Both margins are positive when ``D`` lies between Δ − 0.753 and Δ + 0.645.
The 128 settings therefore cover every insertion Δ from 0 to 3.93 ns, and
for Δ up to 3.175 ns the data can be delayed by Δ exactly, which leaves
0.645 ns of setup and 0.753 ns of hold. The assumed range of Δ (1.5 to
3.0 ns) lies well inside. The eye at the capture cell is 1.40 ns wide, or
56 settings at the nominal step, so a sweep sees it whole.

The reset value keeps the earlier fixed setting of 2.25 ns. Over the assumed
range of Δ it gives −0.11 to 1.39 ns of setup and 0.0 to 1.50 ns of hold, so
it is 0.11 ns short of setup at the low end. A board is tuned without a rebuild:

* write ``RX_DELAY[n]``, wait for ``moving`` of ``PORT_STATUS[n]`` to clear
* send a fixed number of frames to the port and read its FCS error and
  frame counters
* repeat over the settings and keep the centre of the run of settings
  without errors.

The step of the DELAYF is not in the Trellis database and varies with
process, voltage and temperature, so the sweep should be made on the board
at its working temperature. A second way is to clear the PHY's RX delay over MDIO. The clock then arrives aligned with the data
(±0.5 ns, RGMII v2.0, TskewT), and the insertion alone places it inside the
bit when Δ lies between 0.75 and 3.1 ns, with as little as 0.1 ns of setup.
The delay cells are controlled from core-clock flops: ``LOADN`` is held low
in a core reset, and each step sets ``DIRECTION`` two cycles ahead of a
``MOVE`` pulse two cycles long, followed by six cycles low. The simulation
gives the delay cells their nominal 25 ps a step, and the testbench PHY
models add 2.25 ns of RXC insertion, which matches the reset value.

The fabric side of each receiver met 125 MHz on seeds 1, 2 and 4, at 130.0
to 163.9 MHz, and missed by 0.05 MHz on seed 3 for port 1
(``runs/full-sixth/record.rst``).

RGMII transmit
--------------

Each PHY adds the TX clock delay, so the image must send TXC edge aligned
with TXD and TX_CTL. TXC leaves an ODDRX1F with constant data (1 then 0) and
the data leave ODDRX1F cells on the same ``tx_clk`` edges, all in one bank.

=========================================================  ============  ===============================
Item                                                       ns            Source
=========================================================  ============  ===============================
Allowed data-to-clock skew at the MAC pins (TskewT)        ±0.5          RGMII v2.0, Timing Specifics
ODDRX1F and output buffer spread between two pins          ±0.034        Trellis
``tx_clk`` arrival difference between I/O sites of a bank  ±0.1          assumed
Board trace mismatch                                       ±0.05         assumed
Worst skew at the PHY pins                                 ±0.184
Margin                                                     0.316
=========================================================  ============  ===============================

The data sheet's ±0.16 ns for the faster GDDRX2 aligned transmitter is in
line with the ±0.184 ns above. The period is 8 ns, inside the 7.2 to 8.8 ns
of RGMII v2.0. The duty cycle of TXC is that of ``tx_clk``, which comes from
an odd output divider (5) of the cascaded PLL through a DCSC. RGMII v2.0
asks for 45 to 55%, and no figure of ours gives the duty cycle of that
divider (assumed 50 ± 3%). It must be measured on the board.

``tx_clk`` missed 125 MHz on every routed seed, at 99.4 to 109.3 MHz
(``runs/full-sixth/record.rst``). The failing paths are in the dispatcher
and do not reach the output cells, which sit behind two register stages of
``rgmii_io``, but the image has no valid TX timing until that clock closes.

MDC and MDIO
------------

``mdc`` is held low and ``mdio`` is never driven and is pulled up, so there
is no timing to budget. The second fix of the RGMII receive path would
use MDIO, and the management interface would then need a budget of its
own.

ASIC clock and command outputs
------------------------------

``asic_clk_out`` and ``asic_cmd_out`` of one group leave ODDRX1F cells on
``core_clk`` in one bank (rows 83 and 86 of bank 6, rows 50 and 53 of
bank 3). The clock pin changes on rising core edges. The command cell takes
the bit already on the line on its first data input and the next bit on its
second, so the command pin changes on the falling core edge, 6.25 ns after
the ASIC clock rises. The ASIC takes each bit on the next rising edge of its
clock, 18.75 ns after the change. A phase change only stretches an ASIC clock
cycle, which adds to the setup margin. The 0.306 ns below is the spread of the
clock-to-pin delays plus the two skews.

=========================================================  ============  ===============================
Item                                                       ns            Source
=========================================================  ============  ===============================
Clock to pin, both outputs                                 1.696-1.702   Trellis
``core_clk`` arrival difference between the two sites      ±0.1          assumed
Skew between the clock and command pairs to the ASIC       ±0.2          assumed
ASIC setup / hold                                          1.0 / 0.5     assumed
Command change after the ASIC clock edge                   6.25          half a core cycle
Setup margin, 25 − 6.25 − 0.306 − 1.0                      17.4
Hold margin, 6.25 − 0.306 − 0.5                            5.4
=========================================================  ============  ===============================

The lane budget does not depend on the ASIC clock's phase, because training
centres each lane on its own.

``core_clk`` met 80 MHz on all four routed seeds, at 80.5 to 87.7 MHz
(``runs/full-sixth/record.rst``).

Summary
-------

=========================  ======================  ==================================================
Interface                  Worst margin            State
=========================  ======================  ==================================================
Front-end LVDS lanes       382 ps each side        met on assumed figures, word clock skew not budgeted
Timing reference           inside the PLL range    met
Timing data                3.82 ns                 four samples per bit in the I/O logic
RGMII receive              0.645 ns setup          at a tuned ``RX_DELAY``, Δ to measure
RGMII transmit             0.32 ns                 met on assumed figures, duty cycle to measure
MDC and MDIO               not used                none
ASIC command               5.4 ns hold             met on assumed figures
=========================  ======================  ==================================================

None of these budgets has been measured on a board.
