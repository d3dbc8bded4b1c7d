TPC readout board specification
===============================

The board reads eight 32-pad front-end ASICs, corrects each ASIC's common mode,
zero-suppresses the corrected samples and sends one frame of clusters per
heartbeat over three gigabit Ethernet ports. The image runs on an LFE5U-85F,
speed grade 8, in the CABGA381 package. This note fixes every format and rule
that the RTL, the Python model (``model/``) and the testbenches are written
from. Numbers that verification needs are given once, here.

Rates and clocks
----------------

Each ASIC samples its 32 pads at 4 MS/s with 10 bits and sends them on four
LVDS lanes at 400 Mb/s. The board processes one ASIC's sample as eight groups
of four pads.

================================  =====================================  ==========
Quantity                          Derivation                             Value
================================  =====================================  ==========
Input payload                     256 pads x 10 bit x 4 MS/s             10.24 Gb/s
Line rate                         32 lanes x 400 Mb/s                    12.8 Gb/s
Bits per lane per sample          400 Mb/s / 4 MS/s                      100
Word-clock cycles per sample      100 MHz / 4 MS/s                       25
Core cycles per sample            80 MHz / 4 MS/s                        20
Reference cycles per sample       40 MHz / 4 MS/s                        10
Group slots used per sample       32 pads / 4 pads per cycle             8 of 20
================================  =====================================  ==========

==================  =========  ==============================================
Clock               Frequency  Source
==================  =========  ==============================================
``ref_clk``         40 MHz     timing reference, LVDS, upper-left PLL input
``osc_clk``         40 MHz     local oscillator, lower-left PLL input
``eclk_left``       200 MHz    PLL through ECLKSYNCB and ECLKBRIDGECS
``eclk_right``      200 MHz    bridged edge clock of the right side
``word_clk_left``   100 MHz    CLKDIVF (divide by 2) of ``eclk_left``
``word_clk_right``  100 MHz    CLKDIVF (divide by 2) of ``eclk_right``
``core_clk``        80 MHz     PLL of the selected reference through DCSC
``tx_clk``          125 MHz    cascaded PLL through the second DCSC
``rx_clk[0..2]``    125 MHz    each PHY's RXC on a PCLK pin
==================  =========  ==============================================

The ASIC clocks are 40 MHz. An ODDRX1F on ``core_clk`` drives both of its data
inputs from a toggle flop, so the pin changes once per core cycle. Every clock except the three RX
clocks is frequency locked to the selected 40 MHz source, so the ASICs, the
word clocks and the core keep exactly 10, 25 and 20 cycles per sample.

Front-end link
--------------

Lane frame
~~~~~~~~~~

Every lane sends one 100-bit frame per sample, most significant bit first.
Lane ``k`` (0 to 3) carries pads ``8k`` to ``8k+7``. There is no line code.

==========  ======  ==========================================================
Bits        Width   Field
==========  ======  ==========================================================
99:96       4       sync, ``1101``
95:89       7       sample tag, the ASIC's sample number modulo 128
88          1       heartbeat mark, set on the first sample of a heartbeat frame
87:8        80      pads ``8k`` (bits 87:78) to ``8k+7`` (bits 17:8), unsigned
7:0         8       CRC-8 over bits 95:8
==========  ======  ==========================================================

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
0xFF, no reflection and no final inversion, over the 88 bits 95 to 8 taken
most significant first. The same CRC is used on the timing link. As known
answers, 88 zero bits give 0xC3 and 88 one bits give 0xF5.

The training pattern is an ordinary frame with every pad at ``1010101010``.
The ASIC sends it while the TRAIN command is in force.

Link training and service
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane is captured by a DELAYF and an IDDRX2F (four bits per word-clock
cycle, Q0 the earliest). Training works on ordinary frames, so that retraining
one link never needs a command that the three other ASICs on the same command
pair would also obey. Each lane trains on its own in four steps:

* Lock. At delay settings 0, 16, up to 112 the receiver hunts the word
  boundary over all 100 bit positions, and locks on a position that gives a
  good sync field and CRC on two consecutive frames.
* Scan. From the lock setting minus 15 (or 0) up to 127, one frame per
  setting, it checks the current boundary and the boundary one bit later. A
  setting is clean when either passes, and a clean result one bit later moves
  the boundary.
* Choose. The eye is the widest run of clean settings at one boundary (the
  lowest on a tie), and the delay is set to its centre.
* Confirm. ``TRAIN_GOOD_FRAMES`` (8) good frames in a row at the centre end
  the training. A failure, or no clean setting, starts again from setting 0.

One attempt takes about 45 us, so one restart still fits in ``T_TRAIN_MAX``.
Lanes that are not trained clear the good bit of every one of their 64 skew
buffer records, so that a record written 128 samples earlier cannot alias as
valid.

The receiver of an ASIC declares the link ready when all four lanes are
trained. A ready link enters service at a heartbeat boundary, as given under
Service rules below. A lane that sees a wrong sync field on four consecutive
frames loses sync. The link then leaves service at once, all its pads are
invalid from that sample on, and its four lanes retrain.

A frame with a correct sync field but a wrong CRC marks that lane's eight pads
invalid for that sample and increments the lane's CRC error counter. A bad
frame is written to the slot of the expected tag (the last good tag plus one)
with its good bit clear. A lane is valid for a sample when the link is in
service, the sample lies outside the window of a moved boundary (see Moved
boundaries), the record is good, its tag equals the sample number modulo 128,
its epoch equals that of the sample's frame, and its heartbeat mark equals the
sample's frame start. A wrong mark on a
current record outside that window counts a heartbeat-mark error.

A training run of one lane (eye scan and alignment) must end within
``T_TRAIN_MAX`` = 100 us. The board-wide training time register must be set
above this.

ASIC commands
~~~~~~~~~~~~~

ASICs 0 to 3 share one clock pair and one command pair, and ASICs 4 to 7 share
the other two. Each command bit is put on the line by the falling core edge
6.25 ns after the ASIC clock rises, and is sampled by the ASIC on the next
rising edge of its clock, one bit per 40 MHz cycle. The line idles low. A
command is 16 bits, most significant first.

========  ======  ===========================================================
Bits      Width   Field
========  ======  ===========================================================
15        1       start, always 1
14:12     3       opcode
11:8      4       ASIC address, 0 to 7, or 15 for every ASIC on the pair
7:1       7       argument
0         1       even parity over bits 15:1
========  ======  ===========================================================

======  ==========  ===========================================================
Code    Name        Action
======  ==========  ===========================================================
1       SYNC        the sample that starts 10 clocks after the parity bit gets
                    the tag given in the argument
2       HEARTBEAT   the sample whose tag is the argument carries the mark
3       TRAIN       argument bit 0 set: send the training pattern, clear: data
4       RESET       reset the ASIC's digital logic, no argument
======  ==========  ===========================================================

Commands are separated by at least four idle bits. A command with a wrong
parity bit is ignored by the ASIC. Addresses 0 to 3 go on the first command
line, 4 to 7 on the second, and every other address on both.

The ASIC clock rises at the start of every even core cycle of a sample, and a
phase change can stretch an ASIC clock cycle but never shorten it. Commands
start at core cycle 8 of a board sample. A SYNC that starts in board sample
``n`` is latched by the ASICs at the start of sample ``n + 2``, and board sample
``n + 3``, ten ASIC clocks later, takes the tag ``(n + 3) mod 128``. The board
sends SYNC, broadcast, after the sample numbering starts, after each clock
switch and after each jump of the sample number or change of sample phase.
HEARTBEAT, broadcast, starts four samples before each boundary of the board's
own generator, so its parity bit is latched exactly two samples before the
boundary, and no other command starts in that window.

A boundary moved by a message comes only 1.6 samples after the message, too
late for a HEARTBEAT, so the ASICs do not mark its first sample. A HEARTBEAT
already sent for the generator's own boundary still marks the sample with its
tag. The model marks exactly the samples that a HEARTBEAT announces, which
are the own boundaries of every frame that reaches its fourth last sample, in
that frame's numbering. It does not mark sample 0 or a moved boundary. The
samples that follow a moved boundary with stale tags are dealt with under
Moved boundaries.

Timing link and heartbeats
--------------------------

The timing system sends a 40 MHz reference and a serial data pair. The data
bit is driven on the rising reference edge and sampled on the next rising
edge. The line idles low. A heartbeat message is 45 bits, most significant
first: a start bit (1), a 4-bit type (1 for heartbeat), a 32-bit heartbeat
count, and the CRC-8 of the link (over the 36 bits of type and count). The
frame with that count starts on the reference edge 16 cycles after the last
CRC bit. Messages with a wrong CRC or another type are dropped and counted.

One heartbeat generator runs at all times in the core domain. It divides the
sample clock by the heartbeat period (``HB_PERIOD`` samples). Every valid
message sets its next boundary, and without messages it free-runs. The first
sample of a heartbeat frame is the heartbeat boundary.

The data line is sampled in the I/O logic on both edges of ``core_clk``,
which is phase locked to the reference, so each bit gets four samples 6.25 ns
apart. A start bit must be seen on its first high sample and on the sample
after it, and every later bit of the message is taken at that second sample's
position. The board's boundary tick follows 30 core cycles after the first
rising core edge at or after the start of the last CRC bit at the ball, which
is the boundary's reference edge, or 12.5 ns later when that start falls in
the second half of the reference period. A realignment never makes a short
sample: the sample in progress is stretched, to at most 39 core cycles.

Once the numbering has started, a boundary tick that falls within one core
cycle of the generator's own tick is taken at the own tick. This is not a
realignment, so no SYNC is sent and the realignment counter does not count
it. A data edge within 0.5 ns of a core edge makes the receiver's sample choice
move from message to message, and without this rule every second message
would realign. The tick can therefore lie one core cycle from the position
given above. When a tick is forced on an even core cycle, the ASIC clock edge
of the cycle before it is left out, so that the two do not merge into one
pulse at the pin.
Messages are ignored while the core runs on the oscillator, including the
``RETURN_STABLE`` wait.

Sample numbering
~~~~~~~~~~~~~~~~

The board's sample number is set to 0 at the boundary given by the first
valid heartbeat message after reset, and counts samples from there. The frame
at which the numbering starts carries neither the gap nor the count-restart
flag. Sample phase and tags follow it, and the board sends SYNC so that the
ASICs' tags equal the board's sample number modulo 128. The model and the
testbench index every stimulus by this sample number.

Until the first message the board sends nothing. If no message arrives within
``FIRST_MESSAGE_TIMEOUT`` (80,000 core cycles, 1 ms), the board starts at
sample 0 and heartbeat count 0 on its own.

Heartbeat count rules
~~~~~~~~~~~~~~~~~~~~~

The generator's count is the count of the frame that starts at a boundary. A
message carries count ``c`` for the boundary it defines, and the generator
expects ``e``, the count of the current frame plus one, also when the message
cuts the current frame. Let ``d = c - e`` in 32-bit two's complement and
``G = GAP_LIMIT`` (default 64, at most 255).

* ``d = 0``: normal.
* ``0 < d <= G``: the frame gets count ``c``. Counts ``e`` to ``c - 1`` that are
  above the highest count already sent are sent as empty frames with the gap
  flag, ahead of frame ``c``.
* ``-G <= d < 0``: the frame gets count ``c``. No frame whose count is at or
  below the highest count already sent is sent again, so the board sends
  nothing until the count passes that value.
* ``|d| > G``: the frame gets count ``c`` and the count-restart flag, and every
  later frame is sent normally. No gap frames are sent and nothing is held
  back.

A message that arrives away from the generator's own boundary also restarts
the frame there. The cut frame is closed at that boundary and sent normally.
Sample numbers are tied to heartbeat counts: the first sample of a frame with
count ``c`` that follows a frame with count ``c'`` starting at sample ``s'``
gets the number ``s' + HB_PERIOD * (c - c')``. Without a realignment this is
ordinary counting. When a message moves the boundary the sample number jumps,
and the board sends SYNC so that the ASIC tags follow.

A realignment is a valid message whose boundary is moved (Moved boundaries) or
lies more than one core cycle from the generator's own tick. Counter 58 counts
each, and write requests wait 34 processing ticks after each.

Moved boundaries
~~~~~~~~~~~~~~~~

A boundary is moved when the first sample of its frame is not numbered one
above the sample before it. This happens when a message cuts a frame (the
boundary moves ahead), when its boundary comes one sample or more after the
own boundary (behind), and when a message at the own boundary carries a count
other than the expected one. A message whose boundary lies fewer than 19 core
cycles behind the own one only stretches the last sample and is not a move,
and neither is the start of the numbering.

The ASICs keep their old numbering until the SYNC takes effect. The SYNC
starts in the first sample ``n`` of the moved frame, or in ``n + 1`` when a
command that started in ``n - 1`` still holds the line, because a command and
its four idle bits take 20 ASIC clocks and the next command can start only two
samples after it. The tags therefore follow from ``n + 3`` or ``n + 4``. Until
then each ASIC sends the samples that continue its old numbering, and their
records can match by accident:

* after a move ahead by a few samples the old numbering reaches ``n`` inside
  the window, and that record is current when it is read,
* after a move behind the slots of ``n`` to ``n + 3`` still hold good records
  of the same numbers from the first time round, with matching tags and marks,
* after a large move most stale records fail the tag check, and which ones
  pass depends on the commands in flight and on the ASIC clock at the move.

The rule is that the pads of every link are invalid in the first
``STALE_SAMPLES`` = 4 samples of a frame that starts at a moved boundary,
whatever their records hold. Four is the latest start of the new tags derived
above. Nothing else changes:

* A link in service stays in service, and its bit of the invalid-link mask is
  not set for these samples, as for a sample with a wrong CRC.
* No heartbeat-mark error is counted for these samples. CRC errors and sync
  losses are counted on the frames as received, as at any other time.
* The engine and the suppressor treat the pads like any invalid pad
  (``v`` clear). A link that enters service at a moved boundary starts
  learning there, with these samples invalid.
* A link fed by the test-data injector keeps the pattern and its own valid
  bits.

We chose this rule because it costs almost nothing on a nearly full device.
The generator already forms the jump to decide on the SYNC. A moved bit is
kept with the frame and travels with each sample record through the
sequencer's ring. The sequencer raises a stale flag with the slot while the
bit is set and the sample in frame is below four, and every skew buffer
clears its lane checks for that slot and reads none of its pads, since the
link can be writing that slot again after a repeated count. The alternatives were worse:

* a window that ends when the SYNC takes effect depends on the register
  commands in flight, which the model does not follow cycle by cycle,
* a check of the tag alone cannot catch a move behind, where the stale record
  carries the right tag,
* blanking the whole moved frame loses up to a heartbeat period of data for a
  step of one sample.

The window alone does not cover every stale record. After a move behind
whose jump is a few samples short of a multiple of 128, the records of the
last samples before the move can carry the tags of samples after the window.
A record of the new numbering normally takes its slot first, but a bad frame
is written to the slot of the expected tag, and the first bad frames of the
new numbering therefore land elsewhere and leave the stale record in place.
Each tag record therefore also carries an epoch bit, and a lane is valid only
when the epoch of its record equals that of the sample's frame:

* The generator flips its epoch at every moved boundary whose jump is not a
  multiple of 128. A move by a multiple of 128 leaves every tag in step with
  the samples and does not flip it.
* The epoch travels with the sample record through the sequencer's ring to
  the skew buffers, and crosses to the word clock of every link as a level.
* A lane writes its own epoch into each record. It counts the flips of the
  core's epoch that it has not yet taken, and at each good frame whose tag
  is not the expected one, which is the first frame of a new numbering, it
  takes one of them by flipping its own epoch. The records of the old
  numbering that arrive after the flip, up to four samples of them, keep the
  old epoch.
* A lane that is not trained follows the core's epoch at once and owes no
  flip.

The epoch cannot be taken from the core at the flip itself, because the
records of the last samples before the move arrive up to four samples after
the boundary (Skew buffer, latency table) and would carry the new epoch. Nor
can a lane take the core's level at the first frame of the new numbering.
That frame arrives up to eight samples after the boundary, and two messages
45 reference cycles apart can flip the level again before it, so the lane
would skip the epoch of the first move and lose the samples of that moved
frame after its window.

The samples just before a move can lose their records too. They are read up
to ``SKEW_WINDOW - 1`` samples after the boundary, while the new numbering
already writes the skew buffers. Let ``N`` be the number of the first sample
of the moved frame and ``t`` the number one above the last sample before it,
so the jump is ``N - t``. We call ``j = (t - N) mod 64`` the slot offset of the
move. The record of ``N + k`` goes to slot ``(N + k) mod 64``, which is the
slot of sample ``t - j + k`` of the old numbering. The first record with a new
tag is that of ``N + 3``, so for ``3 <= k < j`` a record of the new numbering
takes the slot of a sample before the move. That sample is read
``SKEW_WINDOW - j`` samples after ``N + k`` starts.

* With ``j >= SKEW_WINDOW`` the read ends within the first 12 core cycles of
  the board sample in which ``N + k`` starts, or in an earlier sample. The frame of
  ``N + k`` alone takes a whole sample on the wire, so its record can never
  take the slot first, whatever the link latency.
* With ``j`` from 4 to ``SKEW_WINDOW - 1`` the record can take the slot
  before the read at the latencies of the latency table (Skew buffer).
  Whether it does depends on the link. A read during the write can also
  return the old tag with the new pads, because the tag is written after the
  data and read before it.

The rule is that, when the slot offset is 4 to ``SKEW_WINDOW - 1``, the pads of
every link are also invalid in the last ``j - 3`` samples before the boundary
(``t - j + 3`` to ``t - 1``), whatever their records hold and whichever frame
they belong to. These samples and the first ``STALE_SAMPLES`` samples of the
moved frame form the window of the moved boundary, and the list above applies
to the whole window.

The samples still to be read need not carry one numbering, because an earlier
move can lie among them. The rule is therefore stated by the order in which
samples are processed. At a moved boundary ``N``, a sample ``s`` that is still
to be read and was written ``m`` board samples before ``N`` (``m`` = 1 for the
sample just before the boundary) is invalid on every link when
``(s - N) mod 64`` is 3 to ``SKEW_WINDOW - m - 1``. For one move ``s = t - m``,
which gives the ``j - 3`` samples above. Every sample of the tail is read at
least four samples after the boundary, when the jump is known, so the board
applies the rule exactly. The model places the tail by processing step and not
by sample number, because a move behind with the count repeated numbers the
samples of its tail again.

The sequencer keeps a 32 x 6 LUT RAM copy of the low sample bits beside its
ring, and one flag per ring entry. At a moved boundary it scans the entries
still to be read, newest first and one per core cycle, with one 6-bit
subtraction and one compare, and sets the flag of every entry that the rule
names. The scan of at most 28 entries ends within 30 cycles, and the first
flagged read comes four samples (80 cycles) after ``N``. A flagged entry raises
the stale flag when it is read, and a write clears the flag. At a window of 32
an entry is read and rewritten at the same tick, so the flag is registered
with the record in the cycle before the tick. The tail adds 57 flip-flops and
four ``DPR16X4`` to the sequencer and no block RAM. We rejected these alternatives:

* Blanking every sample read after the boundary, or a fixed
  ``SKEW_WINDOW - 4`` samples before every move, saves only the offset
  compare. It costs data at every move, although most moves (every move
  ahead by a few samples, every move by a multiple of 64) share no slot with
  a pending read.
* Blanking only the samples whose slots are actually taken depends on the
  link latency, which the model does not follow.
* Choosing the slot by epoch and tag keeps every sample but doubles the skew
  buffers (8 more block RAMs), which the device does not have.

A move therefore costs every link the 4 samples (1 us) after it, and up to
``SKEW_WINDOW - 4`` samples (1 us at the default) before it when its slot
offset is 4 to ``SKEW_WINDOW - 1``. Two messages are at least 45 reference
cycles apart and the receiver takes no message while one is pending, so a
moved frame is at least four samples long and the first four samples of two
moves never overlap. The tail of a later move can reach past an earlier move.
At a period that is a multiple of 64 both numberings agree modulo 64, and the
tail stays inside the moved frame or clears valid bits that are already clear.
At other periods the second numbering can take the slot of a sample before
the first move, which the offset of neither move shows. With ``HB_PERIOD`` = 16
and ``SKEW_WINDOW`` = 14, an own frame from 576, a message with count ``c + 7``
at 580 (next frame from 688, offset 20) and one with count ``c + 8`` at 693
(next frame from 704, offset 53), record 707 goes to slot 3 before sample 579
is read from it at 712. Sample 579 was written six samples before 704 and
``(579 - 704) mod 64`` is 3, so the rule blanks it.

The cases below use ``HB_PERIOD`` = 64, ``SKEW_WINDOW`` = 8 and an own
boundary of count ``c`` at sample 640, after a frame of count ``c - 1`` from
sample 576. A boundary "at 639" is a message boundary at the time at which
sample 639 would have started. In every row samples 640 to 643 of the moved
frame are invalid on every link, and the tags follow from 644 at the latest.
The last column gives the slot offset and the samples before the move that
are invalid on every link.

=======================  ================================  ===========  ================
Move                     Frames                            Latest SYNC  Offset, blank
=======================  ================================  ===========  ================
Ahead by 1, at 639       ``c - 1`` 576 to 638 sent,        641          63, none
                         ``c`` from 640
Ahead by 3, at 637       ``c - 1`` 576 to 636 sent,        641          61, none
                         ``c`` from 640
Ahead by 40, at 600      ``c - 1`` 576 to 599 sent,        641          24, none
                         ``c`` from 640
Behind by 1, at 641      ``c`` 640 sent, ``c`` again       641          1, none
                         from 640 held
Behind by 5, at 645      ``c`` 640 to 644 sent, ``c``      641          5, 643 and 644
                         again from 640 held
Behind by 30, at 670     ``c`` 640 to 669 sent, ``c``      641          30, none
                         again from 640 held
Behind by 4, at 644,     ``c`` 640 to 643 sent,            705          4, 643
count ``c + 1``          ``c + 1`` from 704
Behind by 5, at 645,     ``c`` 640 to 644 sent,            705          5, 643 and 644
count ``c + 1``          ``c + 1`` from 704
Behind by 7, at 647,     ``c`` 640 to 646 sent,            705          7, 643 to 646
count ``c + 1``          ``c + 1`` from 704
Behind by 8, at 648,     ``c`` 640 to 647 sent,            705          8, none
count ``c + 1``          ``c + 1`` from 704
=======================  ================================  ===========  ================

In the second row the HEARTBEAT for 640 starts at 636, the last sample before
the move, and can hold the line through 640. In the other rows a register
command started in the sample before the move can do the same. Without the rule the stale
records read valid in some of the four samples and invalid in others, in a
pattern set by the move, the commands and the ASIC clock at the move. In the
rows behind with the count repeated, the held frame sends nothing, so the
window shows in the clusters of the frame before, whose pre-samples reach into
it, and in the engine state. The last four rows are moves behind whose count
steps on, so their frames are sent with their first four samples empty.

In the rows with a blank tail, the records of 707 onwards (643 onwards at the
count repeated) take the slots of the cut frame's last samples. In the row
behind by 5 with the count stepped on, record 707 goes to slot 3, and sample
643 is read from that slot at the start of 710, three samples after 707 starts.
Behind by 8, sample 643 is read at the start of 707 itself, before any record
of 707 can arrive. The offset does not depend on ``SKEW_WINDOW``, but the tail
does. At ``SKEW_WINDOW`` = 32 the move ahead by 40 blanks samples 579 to 599 of
frame ``c - 1``, because record 643 goes to slot 3 and sample 579 is read from
it eight samples after 643 starts.

A link that lost sync is out of service through a move, and its lanes train
on the stale samples like on any other frames. It counts a moved boundary for
``REJOIN_HEARTBEATS`` and can enter service at one, and then learns from the
fifth sample of that frame on.

Clock loss and return
~~~~~~~~~~~~~~~~~~~~~

Loss is detected in the ``osc_clk`` domain. A toggle flop divides the
reference by two, and a loss is declared when the synchronized toggle has not
changed for ``LOSS_CYCLES`` = 8 oscillator cycles. The detection bound is
therefore 8 + 2 (synchronizer) + 1 (half reference period) cycles of 25 ns,
275 ns, which is less than 1.1 samples after the last reference edge.

On detection the DCSC selectors switch ``core_clk`` and ``tx_clk`` to the
oscillator PLLs at once, and ECLKBRIDGECS moves the edge clocks. The ASIC
clocks follow ``core_clk``. Every link leaves service and retrains. The
heartbeat generator keeps its count and free-runs on the oscillator.

* The frame in which loss is detected, and every frame that starts before the
  end of the board-wide training time, is sent empty with the local-clock flag
  and every bit of the invalid-link mask set.
* The board-wide training time ends at the ``TRAIN_HEARTBEATS``-th frame start
  after the switch. Links that are ready then
  enter service there. A link still not ready is flagged in the invalid-link
  mask and enters service at the first later boundary after it is ready, so a
  dead link never holds back the others.
* Every frame while ``core_clk`` runs from the oscillator carries the
  local-clock flag.

As on a sync loss, the links leave service from a board sample, and not when
the processing timeline reaches the switch. That sample lies
``SWITCH_SAMPLES`` (7) samples before the first board sample that starts
after the switch, or ``SKEW_WINDOW - 1`` samples before it when the skew
window is smaller than 8. The link receivers can be reset as early as the
last reference edge, and the records of a sample are written up to 930 ns
after it starts (Skew buffer), so every sample whose records may still have
been in flight is out of service. The detection bound of 275 ns, 50 ns to
the switch pulse in ``core_clk``, up to 250 ns to the next board sample and
those 930 ns add up to 1505 ns, or 6.02 samples. The samples before the
first one out of service keep their pads, and a frame that ends before it
gets no mask bit for the switch. A link that lost sync at an earlier sample
stays out of service from that sample, whichever of the two reaches the
core first.

Return follows the same steps. The reference must have toggled without a gap
for ``RETURN_STABLE`` oscillator cycles (default 1 ms) before the board
switches back. A value of 0 acts as 1. The oscillator side takes a new
register value within a few cycles of the boundary that loads it, and the
new value also applies to a clean run already being counted. The frame
in which the board switches back is sent empty with the local-clock flag and
every invalid-link bit set, and so are the frames of the training time after
it. The first valid message after the return applies the count rules above.

The training time is counted in frame starts after the switch, frames cut by
a realignment included, and the training frames after a switch back also
carry the local-clock flag. Every clock switch resets all link receivers. The
reference counts as clean while its divided toggle changes at least every
three oscillator cycles.

The same board-wide training time follows a reset of the core domain, with
links entering service at the first boundary at least ``TRAIN_HEARTBEATS``
after sample 0.

Service rules
~~~~~~~~~~~~~

A link that lost sync alone, outside the board-wide training time, enters
service again at the first heartbeat boundary at least ``REJOIN_HEARTBEATS``
(default 2) boundaries after the loss, once it is ready. A boundary at the
sample of the loss does not count. After the training
time, a link that was not ready enters at the first boundary at which it is
ready. A link whose enable bit is clear is never in service, and one that
leaves because its enable bit was cleared rejoins without the wait. When a link
enters service its ASIC's common-mode engine starts learning (see below).
Service decisions are taken at boundaries of the processing timeline, which
runs ``SKEW_WINDOW`` samples behind the board's sample number.

Skew buffer
-----------

Each link writes the pads of sample ``s`` into slot ``s mod 64`` with the lane
tags, and the core reads sample ``s`` from all eight buffers when the board's
sample number reaches ``s + D``. ``D`` is the skew window (``SKEW_WINDOW``,
default 8 samples, 2 us). The window is latched when the sample numbering
starts, so a new value applies after the next core reset. ``HB_PERIOD`` must be
larger than ``SKEW_WINDOW + 1``. Every board sample is processed exactly once,
``SKEW_WINDOW`` board samples later, also across a jump of the sample
number.

=====================================================  ==========
Latency contribution                                   Worst case
=====================================================  ==========
ASIC, sample start to first bit of its frame           400 ns
Frame transmission (100 bits at 400 Mb/s)              250 ns
Cable, 10 m at 5 ns/m, and lane-to-lane skew           60 ns
Capture, alignment, CRC and buffer write (22 cycles)   220 ns
Read of one sample into the engine (8 core cycles)     100 ns
Total                                                  1030 ns
=====================================================  ==========

The total is 4.1 samples, so ``D = 8`` leaves 3.9 samples of margin. The
capture row was measured at 211 ns in the link testbench, with all four lanes
finishing together.
A slot is rewritten after 64 samples, 56 samples after its read at ``D = 8``.
The tag of a slot is written one word-clock cycle after the last data of that
slot and read before the data. Consecutive tags of one slot differ by 64, so
they differ in bit 6 alone, and a tag read during its write returns either the
old or the new value. A lane's pads are valid for the engine only when its
stored tag equals ``s mod 128``, its epoch is that of the sample's frame, its
CRC was good, the link is in service, and the sample lies outside the window
of a moved boundary.

Common-mode engine
------------------

The engine processes one sample of its ASIC in eight group slots. All
arithmetic below is exact integer arithmetic, ``>>`` is an arithmetic shift
(rounding toward minus infinity), and the model follows it bit for bit.

Per-pad settings and state:

=============  =======  ======================================================
Name           Width    Meaning
=============  =======  ======================================================
``threshold``  10       unsigned hit threshold in ADC counts (default 20)
``weight``     10       unsigned weight with 8 fractional bits (default 256)
``mask``       1        pad excluded from the estimate and never a hit
``pedestal``   24       unsigned, 14 fractional bits
``hit_run``    16       consecutive hit samples, saturating
``prev_hit``   1        hit in the previous sample
=============  =======  ======================================================

For every sample, with raw value ``x`` and pad-valid bit ``v``:

#. ``ped = (pedestal + 2**13) >> 14`` and ``e = x - ped`` (11-bit signed).
#. ``saturated = (x == 0) or (x == 1023)``.
#. ``usable = v and not mask and not saturated``.
#. ``include = usable and not prev_hit[p]``, and when ``NEIGHBOUR_EXCLUSION``
   is 1 also ``and not prev_hit[p - 1] and not prev_hit[p + 1]``. Pads are the
   ASIC's channels 0 to 31, and the missing neighbour of pad 0 and of pad 31
   counts as not hit. While the ASIC is learning, ``include = usable``.
#. ``n`` is the number of included pads. When ``n < MIN_PADS`` (default 8)
   the fallback set is used: ``include = usable`` for every pad, ``n`` is
   recounted, and the sample carries the fallback flag. With the neighbour
   exclusion a hit on every third pad already excludes every pad (see the
   design review, row P5).
#. ``S`` is the sum of ``e`` over included pads.
#. ``c = 0`` when ``n = 0``, else ``c = (S * R[n] + 2**10) >> 11``, where
   ``R[n] = (2**15 + n // 2) // n``. ``c`` has 4 fractional bits.
#. ``y = e - ((weight * c + 2**11) >> 12)``, clamped to -2048 to 2047. This is
   the corrected value.
#. ``hit = v and not mask and not learning and (y >= threshold or x == 1023)``.
#. ``prev_hit = hit`` for the next sample. ``hit_run`` counts up by one on a
   hit and down by one otherwise, saturating at 0 and 65535, so a noise dip
   below threshold does not stop the tracking of a stuck pad.
#. Pedestal update, only when ``v`` is set and the pad is not saturated:
   while learning ``pedestal += ((x << 14) - pedestal) >> LEARN_SHIFT``,
   otherwise, when ``hit`` is clear or ``hit_run >= STUCK_LIMIT``,
   ``pedestal += ((x << 14) - pedestal) >> PED_SHIFT``. The result is clamped
   to 0 to 2**24 - 1.

``NEIGHBOUR_EXCLUSION`` (default 1) is latched at a frame start like
``MIN_PADS``, and group 0 of that sample already uses the new value. With the
setting at 0 the engine behaves as it did before the neighbour exclusion.

Per-pad table writes take effect at the first frame start that reaches the
engine at least one cycle after the write. The last write to a pad wins. After
reset the tables hold the defaults above, pedestals, ``hit_run`` and
``prev_hit`` are zero and no ASIC is learning. ``LEARN_SAMPLES`` of zero means
no learning, and a new service start restarts the count.

The reciprocal table has 32 entries of 16 bits (``R[1] = 32768``,
``R[3] = 10923``, ``R[32] = 1024``).

The pedestal follows the raw value, before common-mode subtraction. A slow
filter averages the common mode out, and each pad has its own restoring term,
so an error shared by all pads cannot grow (see the design review, row P2).

Learning starts when a link enters service and lasts ``LEARN_SAMPLES``
samples (default 256, with ``LEARN_SHIFT`` 4). While learning, exclusion by
hits is off and no pad is a hit. ``PED_SHIFT`` defaults to 12 (a time
constant of 4096 samples, about 1 ms) and ``STUCK_LIMIT`` to 1024 samples.
After a baseline step of 30 counts with a threshold of 20 and no noise, a pad
is a hit on every sample, starts tracking after 1024 samples, and drops below
threshold after 4096 x ln(30 / 20), about 1660 more samples. With 2 counts of
noise some samples fall below threshold and count ``hit_run`` down, so the
tracking starts later. Recovery must end within 5000 samples (1.25 ms). The
model recovers in 3328 to 3584 samples in the full ``baseline_step`` case and
in up to 4576 samples in the short one (``runs/efficiency``).

Exclusion loop budget
~~~~~~~~~~~~~~~~~~~~~

Sample ``t`` enters in group slots 0 to 7 of its 20-cycle period. The hit bits
of group ``g`` of sample ``t`` must be ready when group ``g`` of sample
``t + 1`` enters, 20 cycles later. The last group leaves the reduction adder
in slot 7, so the adder tail, the reciprocal multiply, the weight multiply and
the compare of group 0 share the remaining 12 cycles. The RTL's loop latency
is a parameter, and an assertion checks it against this budget.

With the neighbour exclusion, group ``g`` also needs pad 3 of group ``g - 1``
and pad 0 of group ``g + 1``. Group ``g - 1`` of sample ``t`` was written one
cycle before group ``g``, and group ``g - 1`` of sample ``t + 1`` writes its
hits ``L`` cycles after it enters, so its old bits are still in place. Group
``g + 1`` is the hazard, because its hits are written one cycle after those of
group ``g``. We pick the four exclusion bits of a group in the cycle in which
it enters, so with a loop latency ``L`` (group in to hit bits readable):

* own pads, ``L <= 20`` cycles,
* pad 0 of group ``g + 1``, ``L + 1 <= 20`` cycles,
* pedestal, read one cycle ahead of its group, ``L + 1 <= 19`` cycles.

The pedestal loop stays the tightest, so the neighbour exclusion costs the
loop no cycle. The engine runs at ``L = 16``, and the unit testbench also runs
it at ``L = 18``, the longest that the budget allows. Elaboration refuses a
hit loop with ``L + 1 > 20``, and an assertion checks at every group entry
that the hit bits of the group and of the next group have been written.

Zero suppressor
---------------

A sample of pad ``p`` at sample number ``t`` is kept when the pad is valid at
``t`` and a hit of that pad lies at some ``u`` with
``u - pre(u) <= t <= u + post(u)``. ``pre`` (0 to 7, default 2) and ``post``
(0 to 15, default 3) are the values in force in the frame that contains ``u``.
A masked pad counts as not valid, so none of its samples is kept.
A cluster is a run of consecutive kept samples of one pad within one frame.
A run longer than ``MAX_CLUSTER`` samples (1 to 64, default 64) is split
into clusters of ``MAX_CLUSTER`` and a remainder. Clusters that touch after
extension are therefore merged. A cluster whose first sample directly follows
a kept sample of the same pad (a split at the frame boundary or at the length
limit) has the continued flag.

The suppressor decides sample ``t`` when it processes sample ``t + 7``. A
cluster whose last sample is ``t`` is closed in the pass that decides
``t + 1``, so a frame's clusters are complete eight samples after the frame's
last sample. Clusters are emitted in the order of their last sample and, for
one sample, by pad.

Each suppressor has an output buffer of 512 words. When a cluster does not
fit in time, the suppressor drops it with the rest of its pass and marks its
frame as overflowed. The frame builder then replaces the frame with an empty
frame carrying the overflow flag.

The buffer keeps even and odd words in two block RAMs and shows the frame
builder its oldest four words by bank, two of each, rather than in order.
Word ``n`` after a core reset is in bank ``n mod 2``, and the builder counts
the words it takes from the same reset, so it knows the bank of every word.
Each bank feeds the builder's local places of its own parity, and neither
side needs a multiplexer to put the words in order. This saved about 2,600
LUTs of the builder's eight local copies (``runs/zs-lanes/record.rst``).

The mark is an overflow marker in the suppressor's output, carrying the sample
number of a dropped pass. It takes the place of the pass marker, or follows the
pass's data when the pass marker has already gone out, and the frame builder
takes the second kind as a mark of the frame of the pass it has just finished.
A drop that finds no room even for the marker leaves the marker owed, and every
later pass is dropped until the owed markers are written. The suppressor keeps
one owed marker for the pass that started the run and one for each frame that
loses clusters after it, with the frame's latest dropped pass, in four places.
When a fifth frame loses clusters, the newest place becomes a span marker
(``ZS_OVERFLOW_SPAN``), and every later dropped pass moves it on. The span
covers the frames from the one after the previous marker's frame up to the
span marker's own frame.

Which frames of a span lost clusters is told to the frame builder by a loss
strobe, not by the output words. Each suppressor counts frame starts at its
input, modulo 128, in step with the frames that the builder takes up (both
count from the first frame start after a core reset), and every queued pass
carries the number of its frame. A dropped pass of an owed run whose frame
differs from that of the run's previous drop raises the strobe with its frame
number. The frame of the pass that started the run is never named, because
the builder may already have taken it up, and its own owed marker flags it.
The builder keeps one loss bit per frame number, sets the bit named by a
strobe, and reads and clears the bit of each frame as it takes the frame up.
A frame whose bit is set is overflowed. A span marker stands for no words of
its ASIC in the frames that the builder passes before the marker's own pass,
so a frame of the span in which this ASIC lost nothing goes out whole unless
another cause empties it.

A dropped pass always belongs to a frame that the builder has not taken up
yet. While markers are owed, the done count stays at the pass that started
the run, so the builder cannot pass that pass without the first marker, and
every frame named by a strobe comes after it. The strobe is held until the
builder takes it, and an owed marker after the first goes out only once no
strobe waits. The bit is therefore set before the marker that lets the builder
reach the frame enters the output buffer, at least six cycles before the
builder can see it.

Drops do not come at most one per sample. While markers are owed, the queue
drains at one entry per cycle, so two dropped passes can be one cycle apart,
and queued passes can belong to different frames, for example where one pass
per frame has queued behind a cluster that waits for room. A drop that must
name a new frame while the strobe still waits is held in the copy engine until
the strobe is taken. The builder looks at each suppressor every eight cycles, so a drop
waits at most ten cycles, and it waits only where the frame changes.

A span holds at most 81 frames. Markers are owed only while the ASIC's output
buffer has no room, that is while the frame builder takes none of its words.
The builder stops taking words only while it waits for descriptor room or for
the end of a ``tx_clk`` reset with fewer than 60 frames queued, so at most 60
frames start in that wait, and a pass can be held back by the suppressor's
age limit of 126 samples, in which at most 21 frames start 6.1 samples apart.
Frame numbers modulo 128 therefore name every frame of a span once. The
simulation reports an error when a strobe names one of the eight frames that
the builder took up last.

For example, with four places owed for frames 10, 11, 12 and 13, passes of
frames 15 and 18 are dropped while frames 14, 16 and 17 close no cluster of
this ASIC. The suppressor raises the strobe with frame numbers 15 and 18, and
the span marker carries the sample of the dropped pass of frame 18. Frames 10
to 13, 15 and 18 carry the overflow flag, and frames 14, 16 and 17 go out with
their clusters.

A dropped pass opens a new place when a frame started between it and the pass
queued before it, however many frames lie between them. The suppressor keeps
one bit per queued pass for this besides the frame number, because every pass
that reaches the copy engine during an owed run is dropped in queue order.
Frames that close no cluster put nothing in the queue, so a frame number
modulo 128 would take a pass 128 quiet frames later for one of the newest
place's frame and leave that frame without its marker.

Every sample must bring its eight groups in order. When a group arrives out
of turn (one missing, repeated or swapped), the suppressor stops taking input
from that group on and counts the samples that go by from their sample
numbers, so its pass count stays in step with the frame builder. Its earlier
passes are finished as usual. At the first frame start after they have all
been written and no marker is owed, it restarts with no history, as after a
reset. The first pass that was not decided (the pass of the sample that
brought the fault) gets an overflow marker, and a span marker follows up to
the pass of the sample before the restart. The frames after the frame of the
last decided pass, up to the frame before the restart, lost everything, and
the suppressor names each of them by its loss strobe in turn once the input
has stopped. The span marker waits for the last of them. Every frame from the one holding
the sample eight before the fault up to the frame before the restart is
therefore sent empty with the overflow flag, and the frame that starts at the
restart is sent normally. It lacks only what the history before it would have
added, so none of its clusters has the continued flag and no earlier hit
extends into it. Each restart also counts one suppressor overflow.

Output format
-------------

Sample word (16 bits)
~~~~~~~~~~~~~~~~~~~~~

=====  ======  =============================================================
Bits   Width   Field
=====  ======  =============================================================
15     1       saturated
14     1       hit (above threshold), clear for extension samples
13     1       fallback estimate used for this sample
12     1       zero
11:0   12      corrected value, two's complement
=====  ======  =============================================================

Cluster
~~~~~~~

A cluster is one header word followed by its samples two to a 32-bit word,
the earlier sample in bits 31:16. An odd last sample leaves bits 15:0 zero.

=====  ======  =============================================================
Bits   Width   Header field
=====  ======  =============================================================
31:24  8       pad, ``32 * asic + pad``
23:12  12      sample number of the first sample within its frame
11:4   8       length in samples, 1 to 64
3      1       zero
2      1       a sample of the cluster used the fallback estimate
1      1       a sample of the cluster is saturated
0      1       continued
=====  ======  =============================================================

Frame order and packets
~~~~~~~~~~~~~~~~~~~~~~~

The clusters of a frame are ordered by last sample, then ASIC, then pad. The
frame builder packs them whole, in this order, into UDP packets of at most
``PAYLOAD_LIMIT`` bytes (default 1472, minimum 1024). A new packet starts when
the next cluster would not fit. Every frame has at least one packet, so a
frame with no clusters is one packet with no data. All words are sent most
significant byte first.

The packet header is 16 bytes:

======  ======  ============================================================
Bytes   Width   Field
======  ======  ============================================================
0-1     16      magic, 0x5450
2       8       format version, 1
3       8       board address (straps)
4-7     32      heartbeat count
8-9     16      packet index within the frame, from 0
10      8       flags (below)
11      8       invalid-link mask, bit ``a`` for ASIC ``a``
12-13   16      number of 32-bit cluster words that follow
14-15   16      number of clusters that follow
======  ======  ============================================================

======  ==================================================================
Flag    Meaning
======  ==================================================================
0       last packet of the frame
1       overflow, the frame's data were discarded
2       local clock, the frame ran on the local oscillator
3       heartbeat gap, an empty frame for a skipped count
4       count restart, the count jumped by more than ``GAP_LIMIT``
5       cancel, every earlier packet of this count is void
======  ==================================================================

An ASIC's bit in the invalid-link mask is set when its link was out of service
for any sample of the frame. The window of a moved boundary sets no bit. Gap
frames carry the gap and last flags and an empty mask. Frames forced empty by a training time carry every mask bit, and
the local-clock flag when they follow a clock switch.

Ports, tokens and the deadline
------------------------------

A frame is released to the ports when it is complete in the derandomizer,
that is when its last descriptor entry has reached the TX side. Its release
check (below) runs then, also while packets of earlier frames still wait for
a port, and its packets follow those of the earlier frames. The check ends
within 64 ``tx_clk`` cycles (0.5 us) of the frame's last entry reaching the
TX side. That is one check of another frame ahead of it and its own, about
15 cycles each. The entries of the next frame after its heartbeat entry wait
on the crossing until the check has ended.
Packets are given to the ports in turn, skipping ports whose link is down,
and each port holds at most one packet ahead of the one it is sending. A
packet stays in the derandomizer until its port reports it sent. The packets
held by a port that goes down are given to another port, so a packet can
arrive twice. The order of packets of one frame across ports is free.

The derandomizer is written as a ring, and its space is given back in the
order in which it was written. A packet's space is released once it and every
packet written before it have been sent or dropped, so a packet that finishes
ahead of an older one on another port keeps its space until the older one is
done. A packet dropped by a deadline check counts as done when it is dropped.
At most 32 packets can lie between the oldest packet still holding space and
the newest one handed to a port, and the next packet waits while that many
do.

The port for the next packet is chosen round robin after the last port used,
skipping ports that are down, already hold two packets, or lack tokens.
Packets to be resent go before new ones.

Each port has a token bucket counted in bytes on the wire (payload plus 66
bytes of headers, FCS, preamble and gap). It fills by ``PORT_SHARE``/256 byte
per ``tx_clk`` cycle (default 204, 79.69% of line rate) up to 81,920 bytes, and
starts full. A port is given a packet only when its bucket holds the packet's
wire length, and the length is then taken from the bucket.

A frame must be on the wire within ``DEADLINE`` (500 us) of the slot tick of
its last sample. At release the backlog is compared with what the ports that
are up can send in the time left ``R``. The backlog is the wire bytes of every
packet that a port holds, of every packet of an earlier frame that waits for a
port, and of this frame. A packet that a port holds has already been charged
to that port's bucket, so its bytes are given back on the side of what can be
sent. With ``R`` counted in byte times (8 ns), the ports can send the sum over
the ports that are up of ``min(R, T + H + R * PORT_SHARE / 256)`` bytes,
where ``T`` is the port's tokens and ``H`` the wire bytes of the packets it
holds. When the backlog does not fit, the frame is discarded and sent as one header-only packet with the overflow and
last flags and the frame's own flags and mask. ``R`` runs from the release
to ``RELEASE_MARGIN`` before the deadline, so the time that the frame's
descriptors waited on either side, for example while every port was down, is
already spent. Each side holds the deadline in units of 256 ns and rounds
down, so ``R`` can be short by up to 1.6 us more.

``RELEASE_MARGIN`` is 57 units of 256 ns (1,824 ``tx_clk`` cycles,
14.6 us), one packet at the largest payload limit plus 256 cycles, rounded
up. We need it because the estimate shares the backlog among the ports byte
by byte, while the ports take whole packets:

* The frame's last packet is streamed to one port and then sent by it alone.
  It can end 11/12 of its wire time after the estimate, 1,410 cycles at the
  largest payload limit, plus about 12 cycles of pipeline.
* The dispatcher hands out a header-only packet every 28 to 29 cycles, where
  three ports take one every 27.3. Behind a full store of header-only frames
  (128 and the 4 of the frame ring) that costs up to about 190 cycles.

Without the margin, data frame 6471 of builder run ``tight-after-outage``
passes its check behind 124 header-only packets with 431 bytes to spare by
its deadline, and its one packet ends 2.3 us late. The rechecks below use the
deadline itself.

Two worked cases fix the check:

* Every port holds two packets of 1,538 wire bytes and has no tokens left,
  nothing else waits, and a frame of three such packets is released with
  ``R`` = 5,000 byte times (40 us). The backlog is 9 x 1,538 = 13,842 bytes.
  Each port can send ``min(5000, 0 + 3076 + 4003)`` = 5,000 bytes, 15,000 in
  all, so the frame is sent whole. Without ``H`` each port would give 4,003
  bytes, 12,009 in all, and the frame would be discarded.
* Frame ``n`` is complete while 40 packets of frame ``n - 1`` still wait for
  tokens. The check of frame ``n`` runs when frame ``n`` is complete and
  counts those 40 packets in its backlog, and does not wait until the last of
  them has been given to a port, which under token-limited load can take
  140 us.

The check is repeated for the newest frame still being handed out whenever a
port goes down:

* if none of its packets has left, it becomes the empty overflow frame;
* otherwise the rest are dropped and one header-only packet is sent with the
  overflow, cancel and last flags, with an index equal to the number of
  packets already handed out. A receiver voids every earlier packet of that
  count. Packets of that frame already on a live port still leave, and
  packets of it that come back from a lost port or wait for a resend are
  dropped. The cancel packet is handed to a port only when no port holds a
  packet of its frame, so it is the last packet of its count on the wire.

A port lost at any point of the release check counts as a loss after release.

Several frames can pass their release checks before any of their packets is
handed out, and a port loss rechecks only the frame being handed out. Each
released frame therefore keeps the set of ports that were up at its check.
When a port of that set is lost after the check, the frame is checked again
by the rule above when it becomes the frame being handed out, before its
first packet is handed to a port. The backlog of this check and of the
recheck at a loss leaves out the frames checked after the frame. For example,
with no tokens and a backlog ahead, frame ``n`` passes with three ports, frame
``n + 1`` passes behind it, and port 2 is then lost while frame ``n - 1`` is
being handed out. Frame ``n - 1`` is rechecked at the loss, and frame ``n``
when its turn comes, with two ports, and it is sent empty with the overflow
flag when its backlog no longer fits.
A frame is rechecked only while it still has data packets to hand out, so
empty frames, frames discarded at release and frames whose final packet is
pending or sent go out as they are.

A data packet waiting for a resend is checked on its own instead, because it
can wait for a port long after the frame's last check. It is given to a port
only while at least ``LATE_MARGIN`` = 3,332 ``tx_clk`` cycles (26.7 us) are
left to its frame's deadline. The margin is two packets at the largest payload
limit (2 x 1,538 wire bytes, one ahead on the port and the resend itself) plus
256 cycles for an ARP reply and the pipeline. A resend found late is dropped,
and its frame is cancelled as above, with the cancel packet's index equal to
the number of packets handed out. Later resends of that frame are dropped.
The one packet of an empty frame, when found late, is sent with the overflow
flag instead. Overflow and cancel packets may leave after the deadline and are
not checked.

The one packet of an empty frame is checked against the same margin when it is
first given to a port, because no recheck covers an empty frame.
``LATE_MARGIN`` is longer than ``RELEASE_MARGIN``, so an empty frame that
passes its release check behind a long run of header-only packets can still
reach a port within ``LATE_MARGIN`` of its deadline, and its packet then
leaves with the overflow flag. After an outage of every port the owed counts
and the frames discarded meanwhile leave as such a run. For example, empty
frame 6480 of builder run ``tight-after-outage`` passes its check with a
backlog of 11,006 bytes, most of them header-only packets, and 6,541 bytes to
spare by its deadline. Its packet leaves with the overflow flag 11.4 us before
the deadline.

Every frame that the TX side retires counts once, in counter 62 when its
packets left as built, or in counter 63 when it left as one header-only packet
with the overflow flag or was cancelled. An empty frame whose packet was given
the overflow flag at its send counts in counter 63 like the others.

A frame whose suppressor output overflowed (a ``ZS_OVERFLOW`` word in any of
its passes, or its loss bit set by a loss strobe), that does not fit in the free
derandomizer space, or that finds the descriptor buffer full, is sent as an
empty frame with the overflow flag.
Gap frames are sent after the previous frame and before the frame that
carries them. A held frame sends nothing.

A span marker (see Zero suppressor) at the head of an ASIC's output stands
for no words of this ASIC in every frame that the builder takes up before it
reaches the marker's own pass. Those of these frames that lost clusters have
their loss bits set and are overflowed. The builder takes one loss strobe per
cycle, from each suppressor in turn, and keeps the 128 loss bits in
distributed RAM with one write port. It clears them one per cycle for 128
cycles after a core reset, which ends before the first frame can be taken up
(seven ticks after the first frame start), and clears a frame's bit in the
cycle after it takes the frame up, while a waiting strobe is held for that
cycle.

The builder queues every frame that has started and that it has not yet taken
up, in a queue of 64 frames. It falls behind in two ways:

* The suppressors hold words. A pass is finished or dropped within the
  suppressor's age limit of 126 samples, and eight full output buffers take
  103 samples to read at two words per cycle, so the builder trails by at most
  about 240 samples. Two boundaries are at least 6.1 samples apart (a
  45-bit message and the 16 reference cycles before its boundary), so at most
  40 frames start in that time.
* No port takes packets, so the descriptor buffer (512 entries, four per
  frame and one per packet) stays full and the builder waits for room.
* A ``tx_clk`` reset holds the builder for as long as it lasts, because
  nothing can be handed to the TX side. At an ``HB_PERIOD`` of 16 a reset of
  300 us lets 75 frames start.

Once 60 frames wait, a frame or gap frame that finds no descriptor room, or
that meets a ``tx_clk`` reset, is dropped, and so is the frame in progress
when a ``tx_clk`` reset meets a crowded queue. The queue therefore never
overflows. The simulation reports an error if a frame start ever finds it
full.

A dropped frame is owed instead of lost. Owed counts are kept as runs of
consecutive counts, oldest first. A dropped frame whose count follows the last
count of the newest run joins that run, and any other dropped frame, the one
after a count restart for example, opens a new run behind it. The runs are
sent as soon as there is descriptor room, oldest first, ahead of the next
frame taken up and its gap frames. Each count goes out as one header-only
packet with the overflow and last flags and the union of the invalid-link
masks and local-clock flags of the frames in its run. The first count of a run
opened by a frame with the count-restart flag carries that flag too. A dropped
gap frame is sent in a run the same way, without the gap flag. A dropped frame
whose count was already sent sends nothing, as it would have. A run holds up
to 2^24 counts, 67 s of frames at an ``HB_PERIOD`` of 16.

The newest run is kept in registers and up to 16 older runs wait in a table
of distributed RAM. Runs stay owed for as long as the builder can send
nothing, which is the whole of an outage of every port, so the table covers 16
count restarts during one such outage. A frame that would open a run while the
table is full is not owed and sends nothing. Each such frame counts once in
counter 77 (frames refused by the owed run table).

For example, counts 2000 to 2011 are dropped while every port is down, and a
message then restarts the count at 1100, so counts 1100 to 1104 are dropped as
well. Two runs are owed: 2000 to 2011 and 1100 to 1104, with the restart flag
on 1100. Once there is room, the board sends 2000, 2001, up to 2011, then 1100
to 1104, each as one empty packet with the overflow and last flags, and then
frame 1105 and the later frames as usual.

The write side also keeps every frame whose entries it has committed, until
the TX side retires it (``frame_sent`` or ``frame_overflow``). These frames
form runs of consecutive counts that share a mask and local-clock flag, in a
second table of 16 runs. Each retire event, carried to ``core_clk`` as a
Gray-coded count, takes the oldest count off the oldest run. A count that the
write side has forwarded to the crossing FIFO is held by the TX side.

A ``tx_clk`` reset voids the TX side, the crossing FIFO and every entry that
the write side has not yet forwarded. Fifteen core cycles into the reset, when
the retire events in flight (three at most) have arrived, the write side puts
every count that it has committed and that was not retired in front of every
run already owed, oldest first:

* A count held by the TX side leaves as one header-only packet with the
  overflow, cancel and last flags, its mask and index 0, because some of its
  packets may have left before the reset. A receiver voids every earlier
  packet of that count. Such a packet carries no restart flag.
* A count whose entries were still on the write side, lost counts included,
  leaves as one header-only packet with the overflow and last flags and the
  mask, local-clock flag and restart flag of its entries. A gap frame among
  them goes without the gap flag.

Frames taken up during the reset are dropped and owed as before. The frame
still being collected goes out empty with the overflow flag, ahead of the
owed counts. If more than 16 runs of committed frames were needed, none of
them is owed at the reset, and a run of committed frames that finds the owed
run table full is not owed either. Either way counter 77 counts the reset
once.

For example, the TX store is crowded while every port is down and holds
frames 2880 to 2999, the write side holds the entries of frames 3000 to 3040,
and counts 3041 to 3050 are owed. A ``tx_clk`` reset then starts, and frames
3051 to 3055 close during it and are dropped. Once a port is up, counts 2880
to 2999 leave with the overflow, cancel and last flags, then counts 3000 to
3055 with the overflow and last flags, each as one empty packet.

Ethernet and registers
----------------------

Each port sends and receives Ethernet II frames on RGMII at 1 Gb/s. The PHYs
add the RX and TX clock delays. Each port answers ARP requests for its own
IPv4 address (``SOURCE_IP`` with the board address added to the last byte) and
sends data packets from UDP port 0x5450 to ``DEST_IP`` and ``DEST_PORT`` with
the MAC address ``DEST_MAC``. IPv4 headers carry no options, a TTL of 64, DF
set, and an identification that counts per port. The UDP checksum is zero.

The network settings (``DEST_IP``, ``DEST_MAC``, ``DEST_PORT``, ``SOURCE_IP``
and the board address) load at a heartbeat boundary like the data-path
settings and reach the ports within 0.2 us of the boundary tick. A frame whose
preamble starts at the pins 0.2 us or more after the tick carries the new
values. An earlier frame carries either the old or the new values, never a
mix of the two, and once a frame has carried the new values no later frame
carries the old ones. A received frame whose last byte arrives 0.2 us or more
after the tick is checked against the new address. A port leaving a
``tx_clk`` or ``rx_clk`` reset takes the values in force, and a receiver whose
clock has stopped takes them within 15 us of the clock's return. Until the
first processing boundary after power-up or a core reset, every port uses
board address 0 and the reset values of the network settings.

Register protocol
~~~~~~~~~~~~~~~~~

A request is a UDP datagram to port 0x5451. Its payload is a 32-bit sequence
number followed by up to 64 commands of 8 bytes: a 32-bit word with the opcode
in bits 31:24 (1 read, 2 write, 3 clear counter) and the register address in
bits 15:0, then a 32-bit data word. Commands are executed in order. The reply
goes from port 0x5451 to the sender's address and port, with the same
sequence number, then the heartbeat count at which the writes take effect,
then every command with its data word (the value read, or the value written)
and bit 23 of the first word set when the address does not exist.

Every data-path setting is held in a shadow register and loads at the next
heartbeat boundary, whose count the reply gives, so a write applies from the
first sample of that frame. A request that writes is executed only in samples
1 to 10 of a processing frame, at most 18 cycles after a slot tick, and never
within 34 slot ticks of a realignment, so all its writes land in one frame and
clear of the engines' table switch. It applies at the boundary after the
frame in which it executed. Every reply is sent after that boundary,
read-only requests included, and nothing is answered before the sample
numbering starts. The port passes the payload on at 24 ns a word, so a request
with none ahead of it is loaded whole, and can execute, within 0.2 us plus
25 ns for each 32-bit word of its payload after the end of its frame at the
pins (under 3.5 us at 64 commands). Requests are served in arrival order,
the lower port first on a tie. A payload whose length is a multiple of 4
bytes, up to 516 bytes, but not of the form 4 + 8n is not executed, and its
reply holds one pair, 0x00800000 and the length received in bytes. A payload
that is not a multiple of 4 bytes, shorter than 4 bytes or longer than 516
bytes is dropped by the port without a reply and counted as a dropped request.

Writes are clamped to each register's range and bit fields are masked, and
the reply and later reads return the value taken (``PEDESTAL`` reads are the
exception, see below). Bit 23 is also set for an unknown opcode, a write to a
read-only register and a clear of anything that is not a counter, and such a
command returns data 0. A clear returns the counter's value before the clear.
``LINK_RESET`` and ``DOMAIN_RESET`` act when the command executes, not at a
boundary. Each port takes one request at a time, and a request that arrives
while another is open is dropped and counted. Counters are read-only, and the clear command
zeroes one. An increment in the cycle of its clear is kept, so the counter
reads 1 after it.

A ``PEDESTAL`` read returns the tracked pedestal of its pad, rounded to whole
counts as in step 1 of the engine, ``(pedestal + 2**13) >> 14`` (0 to 1024).
The engine keeps a copy that is written one cycle after the pedestal update of
each group, and the read takes that copy while the command executes. It
therefore returns the pedestal after the last sample whose group the engine
had finished, which is the value that the pad's next sample uses, at most one
sample old. A pad that has not been processed since the engine's
reset reads 0.

A ``PEDESTAL`` write loads the pedestal at the frame start given in the reply,
like the other table writes, and replaces whatever tracking has done until
then. Reads before that boundary return the tracked value, not the written
one. The sample at the boundary uses ``data[9:0] << 14``, and its own update
is applied to that value, so a read after the boundary returns the written
value moved by at most one update step.

Board status
~~~~~~~~~~~~

The status registers are read through the register pipeline and never
reach back into the data path. A status unit in the core domain keeps them:

* Each link side has a word-clock snapshot that copies one lane's word
  (aligned, slip, chosen delay, eye width) at a time into a holding register
  and hands it to the core under a toggle handshake. The core writes it into
  a 32-word memory, which a read takes in stage D like the table copy.
* Single flags from other clocks (PLL locks, link ready, RX clock present,
  link up, port up) cross through their own two-flop synchronizers.
* Core-domain fields (settings in force, service, the invalid-link
  accumulation, the last good timing count) are registered once in the unit.

The read reaches the reply in stage W, two cycles after the memory read, so
the execution pipeline keeps its length. Every field of more than one bit
crosses whole, which gives the coherence rule of the interface. The build
commit is a parameter of ``tpc_top`` that the synthesis flow sets from the
checkout. ``RX_DELAY`` drives one controller per port on the core clock,
which steps the five DELAYF cells of the port towards the register value.

Register map
~~~~~~~~~~~~

=========  ===========================  ==========  ===========================
Address    Name                         Reset       Notes
=========  ===========================  ==========  ===========================
0x0000     ``ID``                       0x54504342  read only
0x0004     ``VERSION``                  1           read only
0x0008     ``BUILD_COMMIT``             build       read only, commit of the image
0x000C     ``BUILD_FLAGS``              build       read only
0x0010     ``HB_PERIOD``                512         samples, 16 to 4096
0x0014     ``TRAIN_HEARTBEATS``         8           board-wide training time
0x0018     ``REJOIN_HEARTBEATS``        2
0x001C     ``SKEW_WINDOW``              8           samples, 4 to 32
0x0020     ``LINK_ENABLE``              0xFF
0x0024     ``PRE_SAMPLES``              2           0 to 7
0x0028     ``POST_SAMPLES``             3           0 to 15
0x002C     ``MAX_CLUSTER``              64          1 to 64
0x0030     ``PAYLOAD_LIMIT``            1472        bytes, 1024 to 1472
0x0034     ``PORT_SHARE``               204         of 256
0x0038     ``DEADLINE``                 500         microseconds
0x003C     ``MIN_PADS``                 8           0 to 32
0x0040     ``PED_SHIFT``                12          0 to 15
0x0044     ``LEARN_SHIFT``              4           0 to 15
0x0048     ``LEARN_SAMPLES``            256
0x004C     ``STUCK_LIMIT``              1024
0x0050     ``GAP_LIMIT``                64
0x0054     ``RETURN_STABLE``            40000       oscillator cycles
0x0058     ``DEST_IP``                  10.0.0.1
0x005C     ``DEST_MAC_HIGH``            0x0200
0x0060     ``DEST_MAC_LOW``             0x00000001
0x0064     ``DEST_PORT``                0x5450
0x0068     ``SOURCE_IP``                10.0.0.16
0x006C     ``PORT_ENABLE``              0x7
0x0070     ``LINK_RESET``               0           write 1 to retrain a link
0x0074     ``DOMAIN_RESET``             0           write 1 to reset a domain, reads 0
0x0078     ``NEIGHBOUR_EXCLUSION``      1           bit 0
0x0080     ``RX_DELAY[3]``              90          RGMII data delay steps, 0 to 127
0x0800     ``LANE_STATUS[32]``          0           read only, Board status
0x0880     ``LINK_STATUS``                          read only
0x0884     ``CLOCK_STATUS``                         read only
0x0888     ``TIMING_COUNT``             0           read only
0x088C     ``PORT_STATUS[3]``                       read only
0x1000     ``THRESHOLD[256]``           20          one word per pad
0x1400     ``WEIGHT[256]``              256
0x1800     ``MASK[256]``                0
0x1C00     ``PEDESTAL[256]``            0           write loads, read tracks
0x2000     counters                                 see below
0x3000     ``INJECT_ENABLE``            0           bit ``a`` injects link ``a``
0x3004     ``INJECT_LENGTH``            64          samples, 1 to 64
0x3008     ``PACKET_LENGTH``            60          bytes, 1 to 1518
0x300C     ``PACKET_SEND``              0           port mask, write sends
0x4000     ``PATTERN[1024]``                        write only, two pads a word
0x5000     ``PACKET[380]``                          write only, four bytes a word
=========  ===========================  ==========  ===========================

Counters are 32 bits, saturating, at ``0x2000 + 4i``:

===========  =====================================================
Index        Counter
===========  =====================================================
0 to 31      CRC errors, lane ``4a + k``
32 to 39     sync losses, link ``a``
40 to 47     heartbeat-mark errors, link ``a``
48 to 55     suppressor overflows, ASIC ``a``
56           timing messages with a CRC error
57           timing messages of another type
58           realignments
59           gap events
60           count restarts
61           clock switches
62           frames sent
63           frames sent empty with overflow or cancelled
64           packets resent after a port went down
65 to 67     received frames, port ``n``
68 to 70     FCS errors, port ``n``
71 to 73     dropped register requests, port ``n``
74 to 76     replies or stored packets dropped at a port loss, port ``n``
77           frames refused by the owed run table
===========  =====================================================

The board's own MAC address is 02:00:00:00:``b``:``n`` for port ``n``, where
``b`` is the board address.

Test-data injection
~~~~~~~~~~~~~~~~~~~

Two injectors let us exercise the data path and the receiving computers
without a detector. The pattern injector replaces the pads of any set of links
with a stored pattern, and the packet injector sends one stored Ethernet frame
on any set of ports.

The pattern holds up to 64 samples of 32 pads and is shared by every injected
link. Word ``16s + i`` of the ``PATTERN`` window holds pad ``2i`` of pattern
sample ``s`` in bits 9:0 and pad ``2i + 1`` in bits 25:16, as unsigned ADC
counts, and the other bits are zero. Sample ``n`` of a frame, counted from 0 at
its boundary, takes pattern sample ``n mod INJECT_LENGTH``, so the pattern
restarts at every heartbeat boundary, cut frames included. The pattern goes
through the engine and the suppressor like real data, so 0 and 1023 count as
saturated.

``INJECT_ENABLE`` and ``INJECT_LENGTH`` are data-path settings. They load at
the next boundary like every other setting, and from the first sample of that
frame the pads of an injected link carry the pattern. The pads are valid
whenever the link is in service, whatever its lanes receive. CRC errors, mark
errors and sync losses of the real link are still counted.

An injected link counts as ready. Its readiness passes the skew window like
that of a real link, so it shows in the processing timeline
``SKEW_WINDOW + 2`` samples after the boundary at which injection takes force.

* A link in service stays in service and carries the pattern from that
  boundary on.
* A link that is untrained, retraining or dead enters service by the service
  rules at the first boundary at least ``SKEW_WINDOW + 2`` samples after the
  one at which injection took force. This is the next boundary unless a
  realignment cuts the frame. Its engine then learns for ``LEARN_SAMPLES``
  samples, so the pedestals follow the pattern. Until it enters, its pads are
  invalid and its bit of the invalid-link mask is set.
* A link whose ``LINK_ENABLE`` bit is clear is never in service, injected or
  not.
* When injection of a link ends, its own readiness applies again from the
  sample ``SKEW_WINDOW + 1`` after the boundary. A link that is not ready then
  leaves service at that sample as on a sync loss, and rejoins
  ``REJOIN_HEARTBEATS`` boundaries later once it is ready.

The packet memory holds one Ethernet frame from its destination address to the
end of its payload. Word ``w`` of the ``PACKET`` window holds bytes ``4w`` to
``4w + 3``, the first in bits 31:24. The memory holds 1518 bytes, the largest
VLAN-tagged frame without its FCS, and ``PACKET_LENGTH`` is clamped to it, so a
send never reads past the memory. A write of a nonzero mask to
``PACKET_SEND`` sends the first ``PACKET_LENGTH`` bytes once on each port of
the mask whose link is up when the TX side takes the request, a few TX cycles
after the write. The port adds the preamble, pads a frame shorter than 60 bytes
with zero bytes to 60, and appends the FCS. ``PORT_ENABLE`` does not apply.

* A busy port sends the stored packet when the frame on its wire ends, behind
  any ARP or register reply and ahead of its data packets, so the packet goes
  out between two data packets.
* A port whose link is down when the request arrives, or goes down before the
  packet has left, skips it and does not send it later.
* The ports take turns on the memory, the lowest port first. Each port can
  wait for the data packet on its wire and a register and an ARP reply, and
  then sends the stored packet. These take at most 12.3, 4.7, 0.7 and 12.3 us
  (1542 bytes with preamble and gap for the largest stored packet), so a send
  on three ports ends within 100 us of its write.
* The stored packet takes no tokens and the deadline check does not see it.

``PACKET_SEND`` reads the mask of the send under way, and 0 when none is. A
write of 0 sends nothing. The two windows are write only, because the
memories have no read path back to the register block, and a read of them
returns data 0 with bit 23 set.

A register write meets an injection in three ways:

* A write to the ``PATTERN`` window is refused while ``INJECT_ENABLE`` is
  nonzero, as written or in force, because the pattern is being read. To
  change the pattern, we write ``INJECT_ENABLE`` to 0 and write the pattern in
  a later request. The reply to the first request comes after the boundary at
  which injection stops, so the second one is accepted.
* A write to the ``PACKET`` window, ``PACKET_LENGTH`` or ``PACKET_SEND`` is
  refused while a send is under way, so every accepted send goes out once, with
  the memory as it was at the write.
* ``INJECT_ENABLE`` and ``INJECT_LENGTH`` can be written at any time, and a
  frame is always injected with one setting.

A refused write returns data 0 with bit 23 set and leaves the register or
memory unchanged. A core reset stops injection and drops a send that the TX
side has not yet taken. A ``tx_clk`` reset drops every send that has not
finished, and refuses new ones until it ends. No reset clears the two
memories, so they must be written after power-up before they are used.

The injectors take three EBR. The pattern is two memories of 512 words of 20
bits (pads 0 and 1 of every group in one, pads 2 and 3 in the other), read at
``{pattern sample, group}`` in step with the skew buffer reads, and the packet
is one memory of 512 words of 32 bits, written on ``core_clk`` and read on
``tx_clk``.

Resets
------

Each clock domain has its own reset, and each link can be reset alone. A
domain reset is asserted asynchronously and held until its clock has run for
at least 16 cycles after the last of its sources ended, and it is released on
an edge of that clock. An ``rx_clk`` reset of a port whose clock is stopped is
therefore held until 16 cycles after the clock returns. The ``osc_clk`` domain
of the clock monitor is reset at power-up alone, until both oscillator PLLs
have locked for the first time. The ``ref_clk`` domain holds only the
monitor's free-running toggle, which has no reset, because the oscillator side
looks at its changes and never at its value.

===============  ===========================================================
Reset            Effect
===============  ===========================================================
word clock side  its four link receivers retrain, their links leave service
core             sample numbering, engines, suppressors, the register block
                 and the frame builder's write side restart, and the
                 board-wide training time follows. Frames already handed to
                 the TX side still leave, the frame in progress and frames
                 not yet handed over send nothing, and a frame cut in
                 mid-transfer is cancelled. An open register request is
                 dropped with its reply. The ASIC clocks and command lines
                 stop low on a core edge and restart with the sample
                 timeline, and no clock pulse is cut short.
tx_clk           ports and the read side of the derandomizer restart. Frames
                 being sent are cut short. Every frame that the TX side
                 holds is owed and leaves as one cancel packet. Frames
                 whose descriptor entries the write side has not
                 forwarded, lost counts included, and frames that close
                 during the reset are owed and leave as empty frames with
                 the overflow flag, as in Ports, tokens and the deadline.
                 The frame still being collected goes out empty with the
                 overflow flag, and later frames are normal.
                 The receivers carry on, and an open register request keeps
                 its reply.
rx_clk ``n``     port ``n``'s receiver drops the frame in progress, and the
                 port is down until the PHY's next in-band status. An open
                 register request keeps its reply, which leaves once the
                 port is up.
one link         that link leaves service and retrains, the others carry on
===============  ===========================================================

A domain reset has these sources:

===================================  =========================================
Source                               Domains reset
===================================  =========================================
oscillator PLLs not yet locked       every domain (power-up)
PLL feeding a domain not locked      that domain, until the PLL is locked and
                                     the clock choice is stable
edge clock start after a switch      both word clock sides
``DOMAIN_RESET`` bit set             the domain of that bit
hold of the chosen TX PLL            the three ``rx_clk`` domains
RX clock watchdog of a port          that port's ``rx_clk`` domain
===================================  =========================================

``core_clk`` comes from the main PLL of the chosen chain, ``tx_clk`` from its
cascaded TX PLL, and the word clocks from the main PLL's edge clock. Loss of
lock of the chosen main PLL therefore resets the core, ``tx_clk``, word clock
and ``rx_clk`` domains, and loss of lock of the chosen TX PLL resets
``tx_clk`` and ``rx_clk`` alone. The ``rx_clk`` clocks come from the PHYs and
no PLL feeds them. Loss of lock of a PLL that is not chosen resets nothing,
and a clock switch to a locked chain resets no domain but the word clocks.
A loss of lock counts once it has lasted 16 oscillator cycles (0.4 us). A
reference that stops takes its PLLs out of lock at once, but the board
switches to the oscillator within the 275 ns loss detection bound, so that
loss resets nothing.

A domain held for its PLL is released only after the PLLs that feed it have
been locked, and ``use_local`` has not changed, for 32 oscillator cycles
(0.8 us). The core and word clock domains wait for the chosen main PLL alone,
and ``tx_clk`` and the ``rx_clk`` domains wait for both PLLs of the chosen
chain. When both PLLs are locked at the same time, the holds end 8 oscillator
cycles (200 ns) apart, and the domains leave reset in this order:

#. ``osc_clk``
#. ``tx_clk``, and each ``rx_clk`` whose clock runs
#. ``core_clk``
#. the left and right word clock sides together, each once its edge clock
   has started

Each later domain then leaves reset at least 50 ns after the one before it. A
TX PLL that locks later releases ``tx_clk`` and the ``rx_clk`` domains after
the core and word clocks, which is the state of a ``tx_clk`` reset alone.
The oscillator PLLs end the power-up reset once. A later loss of their lock
resets only the domains that they feed while the oscillator is chosen.

``DOMAIN_RESET`` (0x0074) resets one or more domains from a register write.
Its reset value is 0 and reads return 0. Writing 1 to a bit resets that
domain alone when the command executes, like ``LINK_RESET``, and the reply
shows the value written, masked to bits 6:0. Bits written together are
asserted together and each domain is released on its own count.

===  ==================  ===================================================
Bit  Domain              Notes
===  ==================  ===================================================
0    word clock, left    links 0 to 3 retrain and leave service
1    word clock, right   links 4 to 7 retrain and leave service
2    core                the open register request, this one included, is
                         dropped with its reply
3    ``tx_clk``          the receivers carry on
4    ``rx_clk`` 0
5    ``rx_clk`` 1
6    ``rx_clk`` 2
===  ==================  ===================================================

``LINK_RESET`` resets one link of a word clock side, and a clock switch
resets all eight. No interface accepts a transfer while the logic behind it is
in reset. A FIFO between two domains reports full to its writer and empty to
its reader while either side is in reset, and both sides restart empty.

Blocking of crossings
~~~~~~~~~~~~~~~~~~~~~

Every point where a domain hands a transfer to another clock has two ends:
the near end in the domain being reset and the far end on the other clock
(a FIFO's writer or reader, the RX side of the request path, a toggle
handshake). A reset that the board starts itself blocks every far end before
the reset is asserted and unblocks it only after the release. These resets
are started by the board:

* a ``DOMAIN_RESET`` bit
* ``LINK_RESET`` and the link reset of a clock switch, which share one
  request flop
* the RX clock watchdog of a port

Each of them runs through a sequencer that only the power-up reset resets.
Its steps are counted from the edge ``E0`` of the origin clock at which the
request is registered (``core_clk`` for the register and clock-switch
sources, ``tx_clk`` for the watchdog):

=====  =====================================  ==================================
Step   Origin clock                           Far end
=====  =====================================  ==================================
1      block flag set at ``E0``               an end on the origin clock refuses
                                              from ``E0`` + 2, an end on
                                              another clock through a two-flop
                                              synchronizer from its own fourth
                                              edge after ``E0`` at the latest
2      reset request asserted at ``E0`` + 6   refusing
       for one cycle
3      the domain's reset is released on its  refusing
       own edge ``R``, 16 or more of its
       cycles after the request ends
4      the release is seen through a two-     refusing
       flop synchronizer and the block flag
       is cleared at edge ``U``, at most 4
       origin edges after ``R``
5                                             an end on the origin clock accepts
                                              from ``U`` + 2, an end on another
                                              clock from its fourth edge after
                                              ``U`` at the latest
=====  =====================================  ==================================

The wait of step 2 covers four edges of the slowest far clock that the
sequence serves. Six core cycles are 75 ns against 40 ns for four word clock
edges, and the watchdog's far ends are on ``tx_clk`` itself. A far
end is never unblocked while the near end is in reset, and a transfer that
the far end offers in the first cycle after step 5 is taken. An end of the
reset domain itself refuses while its own reset is asserted, as before.

A request frame that ends at a port while its request path is blocked is
dropped without a reply and is not counted, since the counters restart with
the core.

Resets after a loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold for a PLL that lost lock, the power-up reset and the word clock reset
of an edge clock restart are asserted at once, because the clock of the
domain can no longer be trusted. The far ends are not blocked ahead. They see
the reset through their two-flop synchronizers, so a far end can take a
transfer at up to three of its own edges after the reset is asserted, at
most 24 ns for ``tx_clk`` and the RX clocks, 30 ns for the word clocks and
37.5 ns for the core. A word taken in that window is discarded, because
both sides of every crossing restart empty. A register request taken in
it is dropped without a reply, and a data packet taken by a port in it is
not reported sent, so the dispatcher gives it to another port.

RX clock watchdog
~~~~~~~~~~~~~~~~~

Each port counts ``tx_clk`` cycles without a change of a beat that divides
its RX clock by 16. The divider runs on the RX clock and no reset of the
port's RX domain stops it, so an RX reset of any length with a running clock
never looks like a stopped clock. When 64 TX cycles pass without a change,
the port is lost (interface specification, Domain resets) and the watchdog starts a reset of the
port's RX domain through the sequence above. That reset is held until 16 RX
cycles after the clock returns, and the receiver starts from idle.

Derived figures
---------------

Output and buffering come from the model (``runs/efficiency``, default
settings, pulses peaking four samples after their start, mean cluster of 10.1
samples).

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Output on the wire at 10% occupancy         2.147 Gb/s, port load 71.6%
Same with isolated 20 sigma pulses          2.269 Gb/s, port load 75.6%
Frame at 512 samples and 10%, mean          32.1 KB
Derandomizer peak at 512 samples and 10%    36.3 KB of 80 KB
Longest heartbeat period at 10%             1216 samples (304 us)
Sustained occupancy at the default share    about 11.2% of samples kept
Smallest deadline slack at 10%              400 us
==========================================  ===================================

At 10% a frame takes about 64 bytes per sample, so the 80 KB derandomizer
holds about 1280 samples, and the previous frame has left before the next one
closes. The token share of 204/256 gives 2.391 Gb/s on the three ports, and
scaling the 10% run gives the sustained limit of 10.02% x 0.7969 / 0.7157.

Block RAM and multipliers per unit, from the synthesis of the whole image
(``flow/unit_size.py``, see the README for the commit):

==========================  =====  ==========  ===========
Unit                        Count  DP16KD      MULT18X18D
==========================  =====  ==========  ===========
Link receiver               8      1 each      0
Skew buffer                 8      2 each      0
Common-mode engine          8      5 each      9 each
Zero suppressor             8      9 each      0
Frame builder               1      42          0
Ethernet port               3      4 each      0
Register block              1      4           0
Test-data injectors         1      3           0
Total                              197 of 208  72 of 156
==========================  =====  ==========  ===========

Internal streams
----------------

The units of one ASIC's chain pass samples as groups of four pads, one group
per core cycle, with the sample's frame position carried on group 0. The
types are in ``rtl/tpc_pkg.sv``.

Departures from the plan
------------------------

* Training uses ordinary frames instead of the training pattern, and commands
  carry an ASIC address. The plan's pattern command would reach all four
  ASICs on a command pair, so retraining one link would stop three healthy
  ones.
* Pedestals follow the raw value before common-mode subtraction, not the
  corrected value, because tracking the corrected value is unstable when the
  mean weight exceeds one.
* The board-wide empty period after a clock switch ends after a programmed
  training time, not when every link is back, because one dead link would
  otherwise keep the board empty.
* The pattern replaces the output of the skew buffer, not its input. At the
  input, the pattern would have to be written into both word-clock domains
  with tags of its own. At the output it is one memory in the core domain,
  read in step with the skew buffer reads, and the injected link's readiness
  decides whether its samples count.
