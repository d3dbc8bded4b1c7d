Bit-exact model
===============

The Python package ``model/tpcmodel`` reproduces the board at sample level. It
takes a scenario (ASIC signals, link faults, timing messages, register writes
and PHY events) and computes every packet that the board sends, bit for bit,
together with the time at which each packet leaves its port. The same package
writes the files that the top-level testbench plays and compares against. It
needs Python 3, numpy and PyYAML.

Organisation
------------

=====================  ==============================================================
Module                 Contents
=====================  ==============================================================
``crc``                CRC-8 of the lanes and the timing link
``lane``               100-bit lane frames, encode and decode
``commands``           16-bit ASIC commands with parity
``timing``             45-bit heartbeat messages
``settings``           register-map settings, defaults and register addresses
``cm``                 common-mode engine, one ASIC (``CommonModeEngine``) or several
                       side by side (``EngineBank``)
``zs``                 zero suppressor, sample words and clusters
``packets``            packing of a frame into UDP payloads, and parsing
``ports``              timing model of the three ports, token buckets and the
                       derandomizer read side
``owed``               owed runs of the frame builder and their table
``board``              the whole board: links, service, heartbeat generator, clock
                       switches, frames, flags, derandomizer and deadline
``physics``            pedestals, noise, pickup and pulses of the simulated ASICs
``scenario``           scenario files, testbench files and expected packets
``run``                command-line entry point for one case
``efficiency``         command-line entry point for the efficiency run
=====================  ==============================================================

The engine and the suppressor hold their state in numpy arrays of 32 pads per
ASIC, and the board runs all eight ASICs as one array of 8 x 32 pads. The
single-ASIC classes wrap the same code with one row, so unit tests and the
board exercise one implementation.

Every integer rule of the specification is followed exactly (pedestal, estimate,
correction, hit, extension, merging, splitting, packing). Nothing in the data
path uses floating point.

Timing and what is approximated
-------------------------------

The board model advances one sample period per step. A step lasts 250 ns on
the timing reference and 250 ns / (1 + ppm x 1e-6) on the local oscillator.
The contents of a frame depend only on the step sequence, so they are exact as
long as every asynchronous event lands clear of the boundaries that it could
move. The generator places events with that margin. The following parts are
timing models, and their results can differ from the RTL by a few cycles:

* The suppressor output buffers hold 512 words each, as in the RTL, and drain
  into the derandomizer at 40 words per sample period (64 bits per core
  cycle), in frame order. A cluster that finds its buffer full is dropped and
  overflows its frame.
* The derandomizer holds 80 KB of cluster words. A frame claims space as its
  words are written. Space is given back in the order in which it was written,
  so a packet's space is freed when it and every packet written before it have
  been sent or dropped. Packet headers are not stored.
* A frame is released ``SKEW_WINDOW`` samples after the pass that closes its
  last cluster.
* Each port sends its packet in (payload + 28, at least 46) + 38 byte times of
  8 ns and charges payload + 66 bytes of tokens. Tokens fill continuously at
  ``PORT_SHARE``/256 byte per 8 ns up to 80 KB. As in the specification, a
  packet is given to the first port after the last one used that is up, holds
  fewer than two packets and has the packet's wire length in its bucket, and
  the length is charged then. A port sends the packets it holds back to back.
* Loss of the reference is taken 275 ns after the first missing edge. The
  board's switch pulse comes 225 to 262.5 ns after that edge, by the
  oscillator's phase, so the cases stop the reference 100 ns into a sample,
  and both fall in the same board sample. Return is taken after
  ``RETURN_STABLE`` oscillator cycles plus 100 ns, and a register write 2 us
  after its request is sent. Sent to an idle port, a request of up to 11
  commands has reached the register block by then (Interface of the image,
  Timing of requests and replies), and one of 64 commands within 8 us.
* A link is taken to be ready 400 samples (``T_TRAIN_MAX``) after its last bad
  frame or after a clock switch.
* A stored test packet is only checked for its content and its order on each
  port. Its wire time is not charged to the port, and the model rejects a
  scenario in which two sends, a packet write after a send, or a port change
  come within 100 us of a send.

A decision that depends on these models is flagged when it is close. A frame
whose deadline slack or buffer fill comes within 10% of its limit is listed
under ``may_overflow``, and the testbench accepts either the whole frame or the
empty frame with the overflow flag. The release check ends ``RELEASE_MARGIN``
(14.6 us) before the deadline, as in the RTL, and the 10% band is taken around
that point. The rechecks at a port loss use the deadline itself, and the
smallest slack of the efficiency figures is also counted to the deadline.
``tests/model/test_release.py`` releases an empty frame on idle ports at
several distances from its deadline and checks which side of the margin it
falls on.

A close decision also sets the room and port time left to the frames after
it. When the model drops a close frame, it keeps the frame's derandomizer and
wire bytes as a surplus, the state that the other outcome would have. A later
frame that would not fit, or would miss its deadline, with the surplus added
is listed under ``may_overflow`` too, and its own bytes are then taken off the
surplus. The surplus drains only through ports that the model leaves idle, at
their token rate. One turned decision is followed at a time, so two close
decisions in a row that both go the other way are not covered. A model test
turns decisions with a derandomizer 512 and 1024 bytes larger and smaller,
and ``tests/model/test_surplus.py`` checks the queued wire bytes of the
surplus alone: the drain through idle ports, the hold while packets wait or
ports are busy, and a frame that fits alone but is listed once the surplus is
queued ahead of it.

A frame released while every port is down is discarded by the model, but the
board releases it only when its entries reach the TX side, which can be after
a port is back. Such a frame is listed under ``may_overflow`` when a port
comes back before its deadline.

A frame whose contents cannot be predicted
at all is listed in ``free_counts`` and not compared. This covers a cancelled
frame, and every frame from the point where a link could have entered service
at more than one boundary or a register write came within 4 us of a boundary.

Frame queue and owed runs
~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps the frame builder's queue of frame records and its owed runs.
It still releases every frame at its own time, so a frame that the board
drops has already been released into the port queue when the model drops it.
Its packets there are then replaced by its one owed packet, which has the
length of an empty frame, so the port timing of an empty frame is unchanged.

At every frame start the model works out the room on the write side from the
packets that wait for a port, in frame order. A frame of which a port holds a
packet is on the TX side, and so is the first of the others, which is being
handed out. The frames behind fill the TX store up to its crowded level of
480 entries and then the write side's descriptor buffer of 512 entries, four
entries per frame and one per data packet, four in all for an owed count, an
empty frame or a frame discarded on the write side. A frame record is taken
up, and an owed count is written, while at most 507 entries are held ahead of
it, which leaves room for its four and the margin of one. Once 60 records
wait, the oldest one is dropped, together with the gap frames that its record
carries. The runs then follow the specification (Ports, tokens and the
deadline), with the newest run in registers, 16 older runs in the table and
2^24 counts to a run. A frame that would open a run while the table is full
sends nothing, and a run that would grow past its limit makes the model
refuse the scenario.

The room is a timing model too, and the following decisions are not
predicted:

* A take-up or a drop within 8 entries of the limit, widened by 10% of the
  entries handed out since every port was last down. A record taken up is
  counted only while every port is down or while 30 or more records wait,
  because otherwise room comes before the queue is crowded.
* After a ``tx_clk`` reset, until the packets waiting for a port have
  drained, the margin grows by 64 entries while every port is down and by the
  entries of the counts that the TX side held once a port is up. The model
  does not send those cancel packets, but counts their entries until a port
  takes a packet.
* A count written within the margin while a frame with a new mask bit or
  local-clock flag joins its run.

A frame whose own packets and owed packet differ is listed in
``free_counts`` when its take-up or drop is not predicted, unless it is
already listed under ``may_overflow``. When such a frame could add a mask bit
or the local-clock flag to a run, every count of the run is free. A core reset
ends the owed runs, and their counts not yet written are free.

The entries of a frame with data are those of its whole packets. The board's
derandomizer fills with the rows of the frames held in the store during a
long outage, and later frames are then discarded on the write side with four
entries, so for frames with data the room is less exact than for empty
frames. Every case with an outage of every port carries noise alone.

Rules the model fixes
---------------------

The specification leaves the following open, except the ``hit_run`` rule,
where its own rule fails. The model implements the simplest rule we could find,
and the RTL must do the same.

* A cluster is closed by the pass that decides the sample after its last
  sample, whether it ends because the pad is no longer kept, because a frame
  starts, or because it reached ``MAX_CLUSTER``. The pass at sample ``t``
  therefore returns clusters whose last sample is ``t - 8``, the frame order
  (last sample, ASIC, pad) is the order of the passes, and a frame is
  complete eight samples after its last sample.
* A link leaves service from the sample of the fourth consecutive frame with a
  wrong sync field. The earlier bad frames only invalidate their own lane.
* Heartbeat messages are ignored while ``core_clk`` runs from the oscillator,
  including the ``RETURN_STABLE`` wait.
* The count that a message is compared with is the count after the current
  frame, whether or not the message falls on the generator's own boundary.
  The new frame's first sample number is computed with the period of the frame
  that the message ends.
* The board-wide training time ends at the first frame start at which the
  count of frame starts since sample 0 or since the switch, cut frames
  included, reaches ``TRAIN_HEARTBEATS``. The count is compared with the
  value in force before the loads of that boundary, as the generator does.
* Gap frames carry the gap and last flags and an invalid-link mask of zero.
  Held frames send no packet at all. Forced-empty frames carry the local-clock
  flag and a mask of 0xFF.
* ``hit_run`` counts down by one on a sample without a hit instead of
  clearing, and saturates at 0 and 65535. With the clearing rule a pad
  30 counts off never recovers, because once the stuck-pad tracking has
  brought it near the threshold, a noise dip every few dozen samples clears
  the run and stops the tracking again. With 2 counts of noise the recovery
  then takes about 1024 + 4096 ln(30 / 15.3), 3800 samples, where 15.3 counts
  is the error at which 1% of samples are still hits.
* A pedestal write loads ``data[9:0] << 14``. Table writes take effect at the
  next boundary and leave ``hit_run`` and ``prev_hit`` alone.
* The deadline estimate is the smallest time ``x`` for which the ports that
  are up can send the backlog, where port ``i`` can send
  ``min(125 x, tokens_i + refill x)`` bytes in ``x`` us. The backlog is
  everything the ports hold, every packet waiting ahead and the frame itself.
  A packet that a port holds has already been charged to its bucket, so its
  bytes are added back to that port's tokens (the specification, Ports,
  tokens and the deadline). The RTL of this revision still counts them twice.
* A cancel packet takes the index after the last packet of the frame as
  packed. Packets of the frame that no port holds yet are dropped.
* An owed count carries the union of the masks and local-clock flags of the
  frames that had joined its run when the count was written to the descriptor
  buffer. A frame that joins later does not change the counts already
  written. A dropped frame joins the newest run only while that run still has
  counts to write, so a frame that follows a run already written opens a new
  one.

Domain resets
-------------

A write to ``DOMAIN_RESET`` (0x0074) or ``LINK_RESET`` (0x0070) acts when
the request executes, at the start of the first write window (sample 1 of a
processing frame) after the request has arrived, and not at a boundary. The
request must leave after the end of one window and 2 us before the start of
the next, or the model refuses the scenario, because the real arrival lies
between the send and the model's time (at most 0.9 us after the send for a
request of one command). A reset therefore acts nine samples into a frame,
before the previous frame is handed to the TX side. The model follows the specification's reset table as
below. Wherever the exact sample or cycle of the reset decides a packet, the
frame is listed in ``free_counts`` and is not compared.

=====================  ========================================================
Reset                  Effect on the packets
=====================  ========================================================
word clock side,       the links leave service, retrain and rejoin by the
one link               service rules. The frame in which they leave is free,
                       because the sample at which their pads turn invalid is
                       known to a few samples only.
core                   every frame not yet handed to the TX side sends
                       nothing (the frame of the reset and the one before),
                       and a frame handed within 4 us before the reset is
                       free. Settings, engines, suppressors and the write
                       side restart. The numbering restarts at sample 0 at the
                       first boundary whose message starts after the reset,
                       the training time and learning follow, and the reply
                       of the request is dropped (``replies_dropped`` in
                       ``scenario.json``).
``tx_clk``             ports, tokens and the derandomizer restart. The closed
                       frame still being collected goes out empty with the
                       overflow flag. The open frame may have had a cluster of
                       its first samples written, so it is listed under
                       ``may_overflow``. Frames waiting for a port are split
                       at the TX store's crowded level of 480 entries, four
                       per frame and one per packet, counted in the order
                       handed out. Frames past it wait on the write side and
                       leave as empty frames with the overflow flag. Frames
                       within 64 entries of the level, frames held by a port
                       or below the level, and frames handed or finished
                       within 4 us before the reset, are free, since they may
                       be cut on the wire or lost with the TX side.
``rgmii_rxc`` ``n``    no change to the packets, and every open register request
                       keeps its reply
=====================  ========================================================

A core reset must end at least 4 us from the start of the next heartbeat
message, and a frame whose release lies within 1 us of a reset is free. The stimulus keeps its own sample
numbering across a core reset (``offset`` of a frame), so the ASIC tags, which
follow the board's numbering through SYNC, agree with it only when the restart
falls on a multiple of 128 samples. The model refuses any other restart, and
the short case resets in data frame 1, so that it restarts at sample 896.

Scenarios
---------

Scenario files are YAML in ``tests/cases``. They are written by
``tests/cases/generate.py`` from its case table, and every case comes in a
short version (``Settings.short()``, a few frames after training and
learning) and a full-length version (``_full``, reset defaults). Positions are
given as a data frame and a sample within it, where data frame 0 is the first
frame after the board-wide training time and learning.

=====================  ========================================================
Event                  Effect
=====================  ========================================================
``crc_error``          one lane frame with a payload bit flipped
``dead_link``          all four lanes of an ASIC send zeros for the whole case
``link_drop``          all four lanes send zeros for a number of samples
``sync_error``         one lane sends zeros, so a wrong sync field, for a
                       number of samples
``saturate``           pads held at a value for a number of samples
``baseline_step``      pads shifted by a number of counts from a sample on
``rate``               pulse rate changed for a number of frames
``missing_heartbeat``  no message for the listed frames
``register``           a register write over UDP, and for ``DOMAIN_RESET`` or
                       ``LINK_RESET`` a reset (see Domain resets)
``port_down``          one port's link down for a time
``clock_loss``         reference and timing data stop and return, with the
                       returning count offset from the board's own
``watch``              pads whose hits are tracked for the recovery figure
``move_boundary``      the timing system's phase steps by ``shift`` samples
                       (later when positive) and its count by
                       ``count_offset``, from the message of the frame's
                       boundary on
=====================  ========================================================

The simulated ASICs have pedestals drawn between 100 and 200 counts, 2 counts
of noise, pickup weights of 1.0 with a spread of 0.05 and semi-Gaussian
(CR-RC4) pulses. The default pulse peaks two samples after its start.

A case may give ``asic_latency_ns``, eight latencies from an ASIC's sample
start to the first bit of its frame, 100 to 460 ns (specification, Skew
buffer, latency table). The model does not read it, since no packet may
depend on the latency; the testbench uses 150 ns for an ASIC when the case
gives none. ``sync_loss_sweep`` and ``moved_close_repeat`` set 150 to 220 ns
in steps of one word-clock cycle, so that the links meet the word clock and
the core's reads at eight phases.

Testbench files
---------------

``python3 -m tpcmodel.run CASE.yaml OUTDIR`` writes these files. It runs with
``PYTHONPATH=model``, as ``model/run_case.py CASE.yaml OUTDIR`` from any
directory, or for every short case through ``make model-short``.

=================  ========================================================
File               Contents
=================  ========================================================
``asic<a>.hex``    line ``s`` holds board sample ``s`` as four lane frames
                   of 25 hex digits, zeros for a silent lane
``timing.txt``     ``osc_ppm PPM``, then ``boundary CYCLE COUNT``, ``stop
                   CYCLE`` and ``start CYCLE`` by reference cycle, decimal
``phy.txt``        ``down PORT TIME_NS`` and ``up PORT TIME_NS``
``registers.txt``  ``write TIME_NS ADDRESS DATA``, time decimal, address and
                   data as eight hex digits
``resets.txt``     ``domain_reset TIME_NS DATA EXECUTED_NS`` and
                   ``link_reset TIME_NS DATA EXECUTED_NS`` for the reset
                   writes among them, with the model's time of execution,
                   empty in most cases
``expected.txt``   ``COUNT INDEX PAYLOAD`` sorted by count and index
``scenario.json``  settings, samples to run, the sample number of data
                   frame 0, compared counts, free and held counts,
                   tolerances and the model's own figures
``frames.txt``     one line per compared frame (first sample in the stimulus
                   numbering, flags, mask, clusters, packets, state), for
                   reading failures
=================  ========================================================

Settings that differ from the reset values are written as register writes
from 50 us on, before the first boundary (4000 reference cycles). Like any
other write they execute in the first processing frame and load at the
second boundary, so the first frame runs with the values that the
testbench's board resets to (``HB_PERIOD`` 64 for the short cases, 512 for
the full-length ones). A case with a shorter period then has the message of
count 1001 cut the first frame, and the board numbers frame 1001 from the
reset period. At ``HB_PERIOD`` 16 frame 1001 starts at sample 64 where the
timing system's count gives 16, so every later sample is numbered 48 higher
than its time from the first boundary. The scenario places the events of a
data frame in that numbering and at the board's time, and the testbench
unwraps the ASIC tags with the same lead. A period longer than the reset
value is refused, because the board's own second boundary would come before
its message. The efficiency runs, which the testbench does not play, use a
board built with their own settings as reset values.

Before sample 0 the ASIC model may send any valid frames, because no link is
in service before the training time ends. The heartbeat mark is set on the
samples that a HEARTBEAT command announces, that is on the sample after every
frame of the model's run that reaches its fourth last sample, numbered as in
that frame. Sample 0 and a boundary moved by a message are not marked.

A frame whose first sample is not numbered one above the sample before it is
moved, and the model clears the valid bits of every link in its first four
samples, as the specification gives under Moved boundaries. In those samples
the ASICs still send the lines that follow the last sample before the move,
while the model takes lane faults from the board's numbering. The model
therefore refuses a case with a CRC error or a sync fault on a link that is not
dead on either set of four lines, except a CRC error on a line of the new
numbering. Whether or not the lanes receive that line, it only marks a blank
sample invalid, and a bad frame takes the slot of the expected tag, so it
moves no record. ``move_boundary`` cannot be combined with
``clock_loss`` in one case.

The samples just before a move can be blanked as well (the tail of the move).
The model learns of a move only at the step that opens the moved frame, so the
engines and the suppressor run ``SKEW_WINDOW - 4`` steps behind the board
step. Each step's engine input (raw pads, valid bits, service starts and, at a
frame start, the latched settings and table writes) waits in a queue of that
depth. At a moved boundary ``N`` the model clears the valid bits of a queued
sample ``s`` on every link that is not injected when ``(s - N) mod 64`` is 3
to ``SKEW_WINDOW - m - 1``, where ``m`` is the sample's place in the queue
counted from the newest (1). The tail is thereby placed by step and not by
number, which matters when a move behind repeats the numbers that it blanks.
Frames are released from the processed step with the release time that the
board step would give, so packets and their times do not change with the
queue. A core reset first runs the queue empty.

The model takes a message at the sample nearest to its boundary, whereas the
RTL stretches the last sample for a boundary up to 18 core cycles behind its
own one. The two disagree for a message 10 to 18 core cycles late, so every
case places its messages on whole samples.

A case can also list register reads under ``reads``, each with a frame, a
sample, a table and its pads. The model ignores them. The top-level
testbench sends them as one request at that time, and expects every
``PEDESTAL`` read to return the pedestal that the model tracks, rounded to
whole counts, within one count of its value at the end of the run. The
sample at which a read takes the live value is left open, because a settled
pedestal moves by far less than a count over a few frames. Every register
reply must also leave on the port that received its request.

The counts compared are those of frames that close at least
``SKEW_WINDOW`` + 8 samples before the end of the run. Duplicated packets
(after a port goes down) are allowed.

``model/check_case.py`` checks a case directory: every file present and
parsed, lane sync and tags, the number of wrong CRCs, sorted timing events,
and every expected packet parsed with a consistent header. ``make
model-selftest`` shows that it rejects a corrupted copy, and ``make
model-crc`` compares the model's CRC with the package function under
Verilator.

For a ``baseline_step`` or ``watch`` event the model reports, per watched pad,
how many samples after the event the pad recovered. A pad has recovered from
the first block of 256 samples after which no complete block has more than
5% hits.

Efficiency measurement
----------------------

``python3 -m tpcmodel.efficiency OUTDIR`` (or ``model/run_efficiency.py``,
or ``make model-efficiency``) runs the engines and suppressors of
eight ASICs on 40,000 samples with a common mode of 5 sigma RMS (10 counts,
drawn per sample and ASIC) and pulses peaking at 20 sigma. The first 1024
samples are left out so that the pedestals have settled.

* A pulse sample is a sample in which the injected pulse is at least 1 sigma
  (2 counts).
* A noise-only sample is a sample with no injected pulse signal within
  ``POST_SAMPLES`` before it or ``PRE_SAMPLES`` after it, so that it can only
  be kept through a noise hit.

It then runs the board for the output figures. The results and their commands
are in the efficiency run record.

Make targets
------------

==========================  ============================================================
Target                      Action
==========================  ============================================================
``model-cases``             checks that ``tests/cases`` matches its generator
``model-short``             stimulus and expected packets of every short case
``model-check``             ``model-short``, then ``check_case.py`` on every case
``model-selftest``          ``check_case.py`` must reject two corrupted copies
``model-crc``               model CRC against ``crc8_lane`` of the package, Verilator
``model-full``              the full-length cases, for a release
``model-efficiency``        the efficiency run, about five minutes
``model-efficiency-quick``  the same with short runs, as a smoke test
==========================  ============================================================

The first five take about a minute together on two cores and are meant for CI.
