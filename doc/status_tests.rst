Status register tests
=====================

The status registers, the build identification and ``RX_DELAY`` are tested at
the pins of the whole board. The top-level testbench sends register requests
of its own on a chosen port at a chosen data frame and sample, on top of an
ordinary case whose packets the model predicts as before. Every reply of such a
request is written out with the time its request ended at the pins and the
time the reply arrived, and ``tb/top/status_requests.py`` judges the replies
after the run. ``make status-top-test`` runs the four cases, apart from
``make top-test``, and ``make test`` runs it as one of its checks.

Timing of a read
----------------

The checks need the time at which each command executed. We take it from the
rules of Interface of the image (Timing of requests and replies):

* a request without a write and with none ahead of it executes within
  0.2 µs plus 25 ns a payload word of the end of its frame (2 µs at 35
  commands), unless its reply's heartbeat count shows that it waited
  behind a request with a write, and then it executes in that request's write window
* a request with a write executes in samples 1 to 10 of a processing frame,
  which starts ``SKEW_WINDOW`` samples after the board boundary, and the
  reply's heartbeat count names the frame after it
* the reply of a request leaves after the processing boundary that follows
  its execution, so a port takes at most one request a frame.

The checks allow 2 µs for the first rule whatever the length of the request,
and a further 0.5 µs for the boundary tick and the reply path. A request of
more than 45 commands can therefore be judged late although the board keeps
the rule. Each field gets the age of Interface of the image (Status updates
and coherence). The request times in the case table keep every read clear of a
boundary or a clock change it depends on, and the generator refuses a
schedule in which a request would start on a port that still has one open.
The model's own requests are not part of that check.

Cases
-----

=====================  ========================================================================
Case                   What is read
=====================  ========================================================================
``status_power_up``    every register during training (no link in service, invalid 0xFF) and
                       after it (``LINK_STATUS`` 0x00FF00FF, ``PORT_STATUS`` 0x5A0F, ``RX_DELAY``
                       90, ``BUILD_COMMIT`` 0, ``BUILD_FLAGS`` 0x2), all 32 lane words twice,
                       which must agree, and a write and a clear of every status register
``status_links``       ASIC 3 dead, ASIC 5 losing sync in data frame 1, link 6 retrained by
                       ``LINK_RESET``, with lane words and ``LINK_STATUS`` before, during and
                       after, and ``in service`` and ``invalid`` against the model's masks
``status_clock_loss``  ``CLOCK_STATUS`` and ``TIMING_COUNT`` on the reference, during the
                       outage, after the reference returns while the core is still on the
                       oscillator, and after the switch back
``status_ports``       ``RX_DELAY[2]`` written as 200 (clamped to 127), moved to 20 and timed,
                       written to 127 and to 10 in one request, and set back to 90, port 1
                       down for 20 µs and port 0 disabled by ``PORT_ENABLE``
=====================  ========================================================================

Expected values
---------------

Most values come from the interface text. Three come from the testbench's own
models:

* ``LANE_STATUS``. The ASIC model has ideal edges and bits of 2.5 ns, which
  is 100 settings of the simulated delay cell. A lane that locks at setting
  0 scans all 128 settings, where the bit is seen whole or split in two, so
  its eye must hold 62 to 100 settings and the delay must lie at its centre.
  A lane of a link that retrained after its ASIC went silent can lock late
  and scan from setting 97 at the most, so its eye must hold 15 to 100
  settings. The four lanes of a link share the sampling clock, so the lane
  skew of the ASIC model plus the chosen delay must put every sample inside
  its bit at one time, 1.1 ns from either edge for a lane whose eye is the
  whole bit, and 0.5 ns or half the eye, whichever is less, for a cut one.
  The slips must then differ by the whole bits between the lanes, a lane
  arriving one bit later showing a slip one higher.
* The dead ASIC of ``status_links`` answers the TRAIN command and sends
  nothing that locks afterwards, so its lanes keep the eye choice of their
  first training with ``aligned`` clear.
* ``CLOCK_STATUS``. The PLL model lets its VCO run on slightly slow when its
  input stops, so the reference PLL and the TX PLL behind it both lose lock.
  The TX PLL locks again 128 of its input cycles (3.2 µs) after the reference
  PLL, and a read within 4 µs of the return fails with a request to move it. The expected word
  is 0x31E on the reference, 0x315 in the outage and 0x31F between the
  return of the reference and the switch back.
* ``TIMING_COUNT`` is the count of the last message of the timing model's
  schedule before the read, or of one within 2 µs of it.

A move of the delay is checked read by read. Each value must lie between the
old and the new setting and never step back, ``moving`` must be set while the
value is short of the target, and the number of steps taken must fit one step
every 100 ns for the bounds of the write's and the read's execution times.
Commands run one per core cycle, so a read fewer than eight commands after
the write in its own request may still show the old setting with ``moving``
clear.
A value outside the move would also show a word mixed from two settings.

Not covered
-----------

* ``CLOCK_STATUS`` bit 9 clearing, which needs 3.28 ms without a message.
* ``RX clock`` of ``PORT_STATUS``, because the PHY model cannot stop RXC.
* A core reset while the delay cells move, and a frame received during a
  move, whose damage the interface leaves open.
* Two registers read in one request, whose order is free.
* The write window is not checked for a request whose writes are all
  refused, nor the clamping of a value with bit 31 set.
* ``slip`` right after a ``LINK_RESET`` is not read.
