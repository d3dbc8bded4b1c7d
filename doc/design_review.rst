Design review
=============

The plan was reviewed twice before the RTL was written, by reading it against
the requirements and working concrete cases through it. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A test marked *not yet written* does not exist yet, and a
test marked *not yet passing* exists but fails.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference stops in mid-frame and loss is detected 1.6 to 3.2
       samples later, so the switch breaks the links at an unpredictable
       sample and the model cannot predict the rest of the frame.
     - high
     - Switch at once, within the detection bound of the specification. The
       frame of the switch and the frames of the training time are sent empty
       with the local-clock flag and every invalid-link bit set.
     - Scenario ``clock_loss_ahead`` compared with the model, and the
       detection time (at most 241 ns against the 275 ns bound) checked in
       the timing unit testbench.
   * - R2
     - After a 10 s outage on an oscillator 50 ppm off, the local count is
       about four heartbeats away from the timing system's, so counts are
       repeated or skipped.
     - high
     - One heartbeat generator realigned by every message. Skipped counts are
       sent as empty gap frames and counts already sent are never repeated.
     - Scenarios ``clock_loss_ahead``, ``clock_loss_behind`` and
       ``missing_heartbeats``, and the timing unit testbench (counts ahead,
       behind and missing).
   * - R3
     - A 30-count baseline step with a 10-count threshold leaves a pad hit on
       every sample, and hits never update the pedestal.
     - medium
     - Pedestals loadable by register, learning when a link enters service,
       and tracking of a pad that stays hit for ``STUCK_LIMIT`` samples.
     - Scenarios ``baseline_step`` and ``zero_pedestals``, and the model
       test of recovery from a 30-count step.
   * - R4
     - Pulling one port's cable loses the packet in flight and every packet
       queued behind it, with no overflow flag.
     - medium
     - At most one packet ahead per port, packets kept in the derandomizer
       until sent, and resend on another port.
     - Scenario ``port_down``, the frame builder unit testbench (port 1 down
       for 40 us, every frame whole, and a port lost during the release
       check), and the Murphi models of the dispatch protocol.
   * - R5
     - A threshold write crossing from an RX clock lands at a sample that
       moves with clock phase, so runs differ.
     - medium
     - Shadow registers loaded at the next heartbeat boundary, with the count
       in the reply. An increment that meets a clear is kept.
     - Scenario ``register_writes``, and the register block unit testbench
       (settings change only after a boundary tick, an increment meeting a
       clear).
   * - R6
     - The plan used more DCSC than the device has, and ECLKBRIDGECS cannot
       carry 125 MHz.
     - medium
     - The two DCSC switch the core and TX clocks. The ASIC clocks come from
       ODDRX1F on the core clock and the PHYs add the RGMII delays.
     - The first routed clocking build in ``runs/``.
   * - R7
     - A 32-bit derandomizer write port (2.56 Gb/s) is slower than the ports,
       so a fully hit ASIC backs up into the suppressors and clusters are lost
       without a flag.
     - medium
     - 64-bit derandomizer writes, and a suppressor overflow marks the frame
       for the overflow rule.
     - Scenarios ``full_hit_asic`` and ``occupancy_20`` in short and full
       length, the suppressor unit case of a fully hit ASIC for 512 samples
       and its overflow cases, and the frame builder unit testbench, which
       drops a pass after its pass marker in counts 100 and 110.
   * - R8
     - At a sustained 12.5% occupancy the ports run at 86% and nothing limits
       them to the 80% average load.
     - medium
     - A token bucket per port, filled at just under 80% of line rate.
     - Full-length run of ``sustained_occupancy`` at the top level against
       the model (port load 79.7 to 79.9% over the second half at a share of
       204/256, overflowed frames flagged).
   * - R9
     - The clock-capable pins of banks 3 and 6 are at mid-height, so the RGMII
       groups do not fit in the lower rows.
     - medium
     - Each RX group beside its RXC pin, TX groups and management below.
     - The pin plan check (``make flow-pins``) and its seven rejected bad
       plans (``make flow-pins-bad``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a clock switch one dead link never retrains, and the plan keeps
       every frame empty until all links are back, so the board sends only
       empty frames for ever.
     - high
     - The board-wide empty period ends at the first boundary after
       ``TRAIN_HEARTBEATS``. A link still not ready is flagged in the
       invalid-link mask and joins later.
     - Scenario ``clock_loss_dead_link``, the model test of a clock switch
       with a dead link, and the timing unit testbench (one link late).
   * - P2
     - Pedestals that follow the corrected value drift without limit when the
       mean weight exceeds one (1.05 gives an e-fold growth every 82,000
       samples), and do not restore a shared error when it equals one.
     - high
     - Pedestals follow the raw value before common-mode subtraction.
     - Model test of 20,000 samples with mean weight 1.05, and the engine unit
       testbench, which matches the model bit for bit.
   * - P3
     - The training pattern command reaches the four ASICs of a command pair,
       so retraining one link stops three healthy ones.
     - high
     - Training on ordinary frames by sync field and CRC, and commands that
       carry an ASIC address.
     - Link unit testbench, retraining one link beside a healthy one, and
       scenario ``retraining_link``.
   * - P4
     - A restarted timing system makes the board hold every frame for an hour,
       or a jump forward makes it send millions of gap frames.
     - high
     - Gap filling and holding only up to ``GAP_LIMIT``. Beyond it the count
       is adopted with the count-restart flag.
     - Model tests (restart at plus and minus 65), the timing unit testbench
       (100 ahead), and scenarios ``count_restart_ahead`` and
       ``count_restart_behind``.
   * - P5
     - With every pad excluded (all saturated, or every third pad hit in the
       neighbour-exclusion release) the estimate is zero, all pads stay above
       threshold and the loop locks with false hits.
     - high
     - Below ``MIN_PADS`` included pads the fallback set of every usable pad
       is used, and the estimate is zero only when no pad is usable.
     - Model test with every pad saturated, and the engine unit testbench
       (fallback with fewer than ``MIN_PADS`` pads).
   * - P6
     - A frame partly sent when two ports go down is replaced by an empty
       frame with the same count, and no rule says whether the packets
       already sent are void.
     - medium
     - The remaining time is checked again when a port goes down, and a
       cancel packet voids every earlier packet of the count.
     - Frame builder unit testbench (the cancel packet after 7 of 24 packets,
       and the ``release-loss`` and ``cut-cancel`` runs), and the Murphi
       models of the dispatch protocol, which found three faults in the first
       RTL, now fixed.

Architecture changes
--------------------

The later changes to the frame queue, the suppressor overflow marks, the
timing data sampling, the domain resets and the TX read path were reviewed in
the same way. Rows A1 to A4 and A7 are fixed, and A5 and A6 record what was
worked where no fault was found. A7 was found by the directed run written for
A2.

Rows A9 to A17 review three later specifications before their RTL: lost and
dropped frames (as of ``702665f``), blocking of crossings at domain resets
(``6fe31b6``) and moved boundaries (``a37dc80``). Their cases were worked by
hand against these texts and the present RTL, and nothing was simulated for
them. The fixes are proposals that the specification does not contain yet, and
every test named for them is not yet written. Rows A16 to A18 were revised
when the RTL of the moved-boundary window was written and its cases were run
(run record Moved boundaries on the present RTL), which found A18.

Rows A20 to A22 review that fix (as of ``5865419``) against the RTL of the
generator, the sequencer, the skew buffer and the link receiver, and against
the model. They were worked by hand. The fixes of A18, A20 and A21 are now in
the specification, the model and the RTL, and the tests named for them were
run (run record Moved behind).

Rows A24 to A33 are faults of the RTL found after the image was first laid
out, by cases worked through the RTL and the model. Each fix has a test that
failed before it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - ``HB_PERIOD`` of 16 and the chosen TX PLL out of lock for 300 us
       while ``core_clk`` runs. The TX reset holds the builder's flush for the
       whole time. The builder waits inside the frame it was copying, and both
       the pop of the frame queue and the drop of a crowded queue wait for the
       flush to end, so 75 frames start against 64 places. The frame builder
       run ``tx-hold-long`` (90 frames of 16 samples, a 300 us reset) stopped
       on the queue assertion 256 us into the reset. The bound in the
       specification held for the two ways it listed (240 samples of lag over
       6.1 samples per boundary is 40 frames), but a TX reset is a third. At
       the default ``HB_PERIOD`` the limit is 8.2 ms.
     - high
     - Fixed. While a flush meets a crowded queue the builder goes on, and
       the frame in progress, the gap frames and each frame it takes up are
       dropped and owed as in A2, so the queue stays at 60 frames. Allowing
       the drop in the pop alone would not have been enough, because the
       builder never reaches the pop during a flush. The specification lists
       the TX reset as the third way to fall behind.
     - Run ``tx-hold-long`` of ``make fb-test``: every frame leaves whole
       (50), empty with the overflow flag (57), cancelled (1) or cut by the
       reset (2).
   * - A2
     - ``HB_PERIOD`` of 16 and all three ports down. Once 60 frames wait,
       every further frame is dropped without a packet, and after the ports
       return the event builder sees these counts missing, with no packet and
       no overflow flag. This breaks the requirement that every frame leaves
       in time or goes out empty with the overflow flag, and the
       specification allowed it. In the frame builder testbench, at 5%
       occupancy, the TX side and the descriptor buffer take in about 830 us
       of frames, so the first drop comes 1.07 ms into the outage and not
       within 1 ms as first estimated. Run ``ports-down`` holds the ports down
       for 2 ms, and 236 of its 620 counts never left.
     - medium
     - Fixed. Dropped frames and gap frames are owed as one run of counts,
       sent as empty frames with the overflow flag ahead of the next frame,
       which needs no queue place. The run keeps its first count, so unlike
       the gap count of the next queued frame that was first proposed, it
       stays right when the next frame follows a count restart or a held
       count.
     - Run ``ports-down`` of ``make fb-test``: every count leaves (250 whole,
       368 empty with the overflow flag, 2 cancelled). Model test of every
       port down for 1 ms at an ``HB_PERIOD`` of 16, in which every count
       leaves and none with data after its deadline.
   * - A3
     - ``HB_PERIOD`` of 16 and a suppressor output buffer that stays full
       while the builder trails by 140 samples, well inside its own bound.
       Passes of frame 4 are dropped (the first two owed words), then passes
       of frame 5 (a third word), the ASIC has no cluster in frames 6 to 12,
       and a cluster of frame 13 is dropped. The owed words compare frames modulo 8,
       so frame 13 is taken for frame 5 and its pass replaces frame 5's word.
       Frame 5 lost clusters and goes out without the overflow flag. The
       suppressor testbench's mark check fails on this stimulus ("frame 5 lost
       clusters and carries no overflow mark").
     - high
     - Fixed. Every queued pass carries a bit that is set when a frame started
       after the pass queued before it, and a dropped pass opens a new owed
       place when its bit is set. The owed places keep no frame number.
     - Case ``owed_quiet`` of ``make zs-test``, which holds the reader for 256
       samples with every pad hit in samples 12 to 79 and pad 3 hit at
       sample 200. It failed with the message above before the fix.
   * - A4
     - The data edge at ball B5 lies within 0.5 ns of a rising ``core_clk``
       edge, which is fixed by the board's delays while the core is locked.
       With +-0.5 ns of edge jitter, the first high sample of each start bit
       falls on either side of that edge, so ``message_valid`` comes 50.0 ns
       or 62.5 ns after the last bit (116 and 124 of 240 messages in the
       receiver testbench with the phase held there). A tick one cycle early
       or late is a phase change to the heartbeat generator, so about every
       second message counts a realignment, broadcasts SYNC and stretches one
       sample to 39 or 21 core cycles. The margin table itself holds (3.82 ns
       and 10.07 ns recomputed).
     - medium
     - Fixed. Once started, the generator takes a boundary due one core cycle
       before or after its own tick at the own tick, with no realignment and
       no SYNC. The same run showed that a tick forced on an even core cycle
       put two ASIC clock edges in consecutive cycles, which merge into one at
       the pin, and a RESET command lost a bit. The odd edge before such a
       tick is now left out.
     - The ``+hold_phase`` run of ``make timing-test``, which puts the data
       edge 0.5 ns before and after a rising core edge on alternate messages
       and checks the tick position and the realignment pulse at every tick.
       Before the fix it failed with 31 errors ("realignment at the tick: got
       1, expected 0", and command ``c400`` with a bad parity bit). The check
       that no two ASIC clock edges fall in consecutive core cycles failed in
       the wide run and the ``+hold_phase`` run before the fix.
   * - A5
     - Domain resets. We worked the release of ``reset_domain`` (19 cycles
       after the request ends, clock stopped or not), a stopped reference (the
       lost-lock count reaches about 9 of its 16 cycles before the switch), the
       release order (tx, core and word clocks at least 150 ns apart), the far
       resets of ``reset_cross`` with a stopped clock, and the Gray-coded
       frame events from 125 MHz to 80 MHz (one event per two TX cycles at
       most, drained one per core cycle, far below 16 in flight). No fault was
       found.
     - none
     - None needed.
     - Reset control testbench (``make timing-test``) and the top-level cases
       ``reset_core``, ``reset_tx_clk``, ``reset_word_left``, the three
       ``reset_rx_clk`` cases and ``reset_link_5``.
   * - A6
     - Derandomizer and dispatcher. The read latency is four cycles in the
       blocks and in ``READ_DELAY``. With the late pop and two quiet cycles
       one packet takes ``11 + words`` TX cycles (12 for one data word, 11 for
       a header-only packet), against 84 byte times over three ports, 28
       cycles, at line rate. The stream moves 500 MB/s against 375 MB/s for
       the ports. After a late pop the store's head is new two cycles after
       the decision and first used in the third. No fault was found.
     - none
     - None needed.
     - Frame builder unit testbench (``make fb-test``).
   * - A7
     - ``HB_PERIOD`` of 16 and all three ports down for 2 ms. The TX side
       takes in one frame and waits for a port, so the descriptors of later
       frames wait in the core side's descriptor buffer. Their time left was
       computed when they closed, and the TX side counts it from its own
       intake, so once the ports return, 208 frames pass the release check
       and leave whole 0.9 to 1.5 ms after their deadline. The 275 us spent
       on them also makes later frames go out empty. The model sends them
       empty with the overflow flag.
     - high
     - Fixed. The descriptors wait in three places, and each must count. The
       core side's buffer and the TX side's store each keep a frame's
       deadline on their own count of 256 ns units and turn it back into the
       time left as the entry leaves. Entries that wait across two
       boundaries of 1.05 ms leave with no time left, which keeps the 16-bit
       deadline clear of wrapping. The crossing FIFO counts for neither
       side, so the core side forwards nothing while the store holds 480 of
       its 512 entries, and the FIFO then drains at once. With the wait taken
       off in the core side's buffer alone, frames still left 1.5 ms late,
       and without the hold, 1.1 ms late.
     - Run ``ports-down-deadline`` of ``make fb-test``: 100 whole, 518 empty
       with the overflow flag, 2 cancelled, none late. It failed before
       the fix ("count 00001771 index 0 on the wire 1509294 ns after its
       deadline"). Run ``ports-down-long`` (9.2 ms) sends none late either,
       and sends frames 8.7 ms late without the expiry. It stopped on the
       frame queue assertion after the ports returned until the fix of A8.
   * - A8
     - ``HB_PERIOD`` of 16 and all three ports down for 9.2 ms. The
       suppressors hold a backlog for the whole outage, so no prefetch runs
       empty and each keeps the done count of the pass where the backlog
       began. Once the builder's pass is 2^15 passes past it, the 16-bit
       compare reads the stale count as ahead, every pass counts as done
       with no word in sight, and the pass runs past the next frame's start
       tick, which it then never meets. The builder stays in one frame until
       the queue of 64 frames overflows, 0.3 ms after the ports return.
     - high
     - Fixed. A done count 2^14 or more ticks behind the tick count shows no
       pass as done, so the builder closes passes on the markers, as it does
       under any backlog, until the prefetch runs empty and takes a fresh
       count.
     - Run ``ports-down-long`` of ``make fb-test``: 289 whole, 2,479 empty
       with the overflow flag, 2 cancelled, none late (288 and 2,480 with
       the smaller builder of ``0c5c5c2``). It failed before the
       fix ("fb_write: frame queue overflow, a frame record is lost" at
       12.11 ms).
   * - A9
     - ``HB_PERIOD`` of 16 and every port down, so the TX store holds 480 of
       its 512 entries, about 120 frames (counts 2880 to 2999), and the
       crossing FIFO four more. A ``tx_clk`` reset then voids them. The
       specification owes only the entries still on the write side (3000 on),
       so 124 counts never leave, with no packet and no overflow flag. At
       2.1 Gb/s with the ports up, the same reset loses the two or three frames
       being handed out, and the one cut on the wire leaves its first packets
       with no last packet.
     - high
     - Fixed. The write side keeps every frame that it has committed and the
       TX side has not retired, as runs of counts in a table of 16 runs, and
       each retire event (X26) takes off the oldest count. Fifteen cycles into
       a ``tx_clk`` reset these counts are owed ahead of every other run. The
       counts forwarded to the TX side leave with the overflow, cancel and
       last flags, and those still on the write side with the overflow and
       last flags. The core side marks a cancel count with the restart and gap
       flags together, which the dispatcher turns into the cancel flag.
     - Frame builder run ``tx-reset-crowded``: every port down for 2 ms, then
       a ``tx_clk`` reset 20 us after they return, while the crowded store
       drains. It passes with 101 whole, 414 empty and 105 cancelled, and
       failed before the fix with 216 of its 620 counts never sent. Case
       ``reset_tx_owed`` of ``make frames-new`` went from 140 counts missing
       to 13 sent with the cancel flag where the model expected none, which
       the model's entry count caused. On the corrected model every packet
       matches, and it fails on a missing register reply alone (run record
       of the owed runs).
   * - A10
     - The release check now runs when a frame is complete, so several frames
       can have passed it while none of their packets has been handed out, but
       a port loss still rechecks only one frame. With no tokens and two
       packets held on each port, frame ``n - 1`` has 10 packets of 1,538
       bytes waiting, frame ``n`` 35 and frame ``n + 1`` five. Frame ``n``
       passes with ``R`` = 32,500 byte times (78,438 bytes against 87,303),
       and ``n + 1`` passes 0.5 us later (about 86,100 against 88,353). Port 2 is
       then lost. Whether the recheck takes ``n - 1`` (it fits) or ``n + 1``
       (it is emptied), frame ``n`` is never rechecked. The two ports left
       send 200 bytes per microsecond, so its last packet leaves about 100 us
       after its deadline. Before the change frame ``n`` would have been
       checked at its turn, with two ports, and emptied.
     - high
     - Fixed. Each check leaves its result and the mask of ports that were up
       in a queue of 128 entries of four bits, read when the intake takes the
       frame. A port loss marks every result up to the check in progress, and
       a frame whose mask holds a marked port is checked again when taken in,
       before its first packet is handed out. The recheck's backlog leaves out
       the frames checked behind it.
     - Frame builder run ``release-early-loss`` of ``make fb-test``. Its
       testbench sets the ports to a quarter of line rate, so that a backlog
       builds at 10% occupancy, with frames of 23, 11, 36 and 5 packets
       (5000 to 5003) and a deadline of 1,000 us. Frame 5002 passes with
       three ports, port 2 falls 12 us after 5003 closes, and 5002 is sent
       empty with the overflow flag and none late (``c33d32c``). With the
       recheck at intake taken out, 14 of its packets leave up to 337 us
       after its deadline.
   * - A11
     - The span marker's loss list costs 128 flip-flops in each suppressor,
       1,024 in all, with their set logic and a 32-bit output multiplexer,
       about 1,000 LUTs on a nearly full device, and four more words in the
       output format. The same outcome comes from a cheaper rule. In the
       specification's case (owed places for frames 10 to 13, passes of 15
       and 18 dropped, 14, 16 and 17 quiet), a dropped pass always belongs to
       a frame that the builder has not taken up, because the builder has not
       reached this ASIC's older words. A loss bit per frame in the builder,
       set by the suppressor at the drop, gives the same flags (10 to 13, 15
       and 18) and leaves 14, 16 and 17 whole.
     - low
     - Fixed, with no loss list and no format change. Each suppressor counts
       frame starts at its input and queues each pass with its frame number
       modulo 128 (three bits in the queue RAM, four in distributed RAM
       beside it). A drop of an owed run in a frame after that of the run's
       previous drop raises a registered loss strobe, held until taken, and
       frames that start while the input is stopped are named one by one.
       The assumption that an ASIC drops at most one pass per sample does
       not hold: while markers are owed the queue drains one entry per
       cycle, and in case ``owed_sparse`` (one pass per frame queued behind
       a cluster that waits for room) a suppressor without the hold below
       drops passes of different frames one cycle apart. A drop
       that must name a new frame therefore waits in the copy engine until
       the previous strobe is taken, at most ten cycles, and an owed marker
       after the first also waits, so the bit is set before the builder can
       pass that marker. The builder takes one strobe per cycle in turn into
       128 bits of distributed RAM (``fb_loss``), read and cleared as each
       frame is taken up and swept clear after a core reset.
     - Builder run ``span-marker`` of ``make fb-test``, its stimulus sending
       loss strobes for frames 7005 and 7008 in place of the list words,
       passes with the same expected frames (it failed before the fix on
       7004, 7006, 7007, 7009 and 5008). The suppressor cases of
       ``make zs-test`` check that every frame in a span range is named by
       a strobe and that every named frame lost a pass (42 strobes in
       ``owed_frames``, and 9 in ``owed_sparse`` with drops held 33 cycles
       in all and at least three cycles apart). ``make zs-loss-bad`` fails
       on a copy that never raises the strobe. ``make zs-equiv`` still
       passes on seeds 1 to 4.
   * - A12
     - A frame that would open a fifth owed run sends nothing. The
       specification bounds this by three restarts "within at most 60
       frames", but runs stay owed as long as there is no descriptor room,
       that is for the whole time that every port is down. With
       ``HB_PERIOD`` 16 and every port down for 9.2 ms (as in run
       ``ports-down-long``), a timing system that restarts its count every
       2 ms makes five runs, and the fifth, about 500 counts, never leaves. A
       ``tx_clk`` reset adds the runs of the write side's entries, which can
       span restarts too.
     - low
     - Fixed. The newest run stays in registers and 16 older ones in a
       table of distributed RAM (67 bits each), and the specification bounds
       the table by restarts during one outage. A frame that still finds it
       full sends nothing and counts once in counter 77, and a ``tx_clk``
       reset whose take-over finds no place for some committed frames counts
       once (interface specification, Counters). The simulation error is
       gone, since the case is now counted.
     - Frame builder run ``owed-restarts``: four count restarts among the
       frames dropped during a 2 ms outage. It passes with every count sent,
       and failed before the fix with 221 of its 620 counts never sent.
       Frame builder run ``owed-full``: twenty restarts in the same outage,
       86 frames refused, each sending nothing and each counted. It fails
       with none counted on a copy of ``fb_write`` whose counter pulse is held
       low, and every other run requires the counter to stay at zero. The
       register testbench reads and clears counter 77 and takes index 78 as
       missing. Model test of 4 and 16 restarts during a 1 ms outage, which
       passes on the model before and after, because the model has no run
       table.
   * - A13
     - Counts 2000 to 2011 are owed while every port is down, and link 5 loses
       sync in frame 2005. The board sends all twelve with mask bit 5, the
       union over the run that the specification gives. The model sends
       2000 to 2004 without it, so any case that combines a port outage with
       a link change or a clock switch fails the comparison bit for bit.
       Splitting a run wherever the mask or the local-clock flag changes
       would match the model, but a link that fails every few frames would
       then use up the four runs of A12.
     - medium
     - Fixed in the model, the RTL needs no change. The model keeps the
       builder's frame queue and owed runs, works out the descriptor room from
       the packets that wait for a port, and gives every count of a run the
       union of the masks and local-clock flags of the frames that joined the
       run before the count was written. A take-up close to the room limit is
       not predicted, and the counts that it could change are not compared
       (Bit-exact model, Frame queue and owed runs).
     - Model tests of a run with a link lost in its middle, of a run across a
       clock switch, of gap frames in a run and of a restart that finds the
       table full, each failing on the model before the change. Case
       ``ports_down_dead_link`` (``make owed-runs``, outside ``make test``)
       passes at the top level with every count of its run carrying mask
       bit 5.
   * - A14
     - The specification keeps a waiting ARP reply and a taken stored send
       across a port's own resets, but their handshake state sits in the
       domains being reset and the blocking does not save it. After a first
       ARP request is answered (``arp_toggle`` and ``arp_ack`` both 1), a
       second one flips ``arp_toggle`` to 0 and waits. A ``tx_clk`` reset
       clears ``arp_ack``, so both are 0 and the reply is forgotten. An RX reset
       after the first reply instead clears ``arp_toggle``, ``arp_mac`` and
       ``arp_ip``, so the TX side sees a new request and sends an ARP reply to
       MAC 00:00:00:00:00:00 and IP 0.0.0.0. A ``tx_clk`` reset also clears the
       ``pending`` mask of ``test_packet``, so a stored send that was taken
       1 us earlier is lost on all three ports, and nothing is counted.
     - medium
     - The ARP handshake (toggle, address and acknowledgement) and the TX
       side of ``test_packet`` (pending mask, busy flag, owner) follow the
       core reset only, through ``reset_cross`` copies on ``rx_clk`` and
       ``tx_clk``. They are cleared besides only when the send is done or the
       port is lost. A lost port drops a waiting ARP reply by setting
       ``arp_ack`` to the seen toggle, and each reply, ARP reply and stored
       send it drops counts once in counter ``74 + n`` (``drops_owed`` and
       ``drop_sync`` in ``eth_port``).
     - ``make eth-test``, run with ``+resets_new``: a ``tx_clk`` reset on a
       second ARP request waiting at toggle 0 and acknowledge 1, an RX reset
       after an answered request (no frame may leave), a ``tx_clk`` reset
       with a stored send taken by ``test_packet``, and a port lost with all
       three waiting (three counts). On the RTL before the fix the first and
       third fail. The second passes there too, because that RTL drops the
       invented reply at the port-down of the RX reset.
   * - A15
     - Domain reset blocking, worked with no fault found beyond A14. We
       recomputed the core reset sequence (assertion at 75 ns, request end
       87.5 ns, release 325 ns, flag cleared by 375 ns, far ends accepting by
       407 ns), the ``tx_clk`` reset (release 231.5 to 239.5 ns, the FIFOs'
       crossed reset ending by about 277 ns before the core ends accept at
       315 ns), the RX reset (322 ns), and the watchdog (about 0.6 us to
       ``E0``, a beat change every 8 TX cycles against 64 at 125 MHz). We
       also worked a register RX reset and the watchdog on one port at once
       (the blocks are ORed and both wait for the one release), a PHY linked
       at 10 or 100 Mb/s (the watchdog fires at 10 Mb/s, but the port is down
       at any speed other than 1 Gb/s and takes no request), the loss-of-lock
       windows (24, 30 and 37.5 ns), and a second request in the 32 ns
       between a reply's end and ``done_seen``.
     - none
     - None needed.
     - Top-level ``reset_*`` cases in ``make top-test``, whose reset checks
       now grant no far edge to a requested reset, and ``reset_control``'s
       sequencer (``BLOCK_LEAD`` of 6 cycles) built to these counts.
   * - A16
     - ``HB_PERIOD`` of 512 (the default), own boundary of count ``c`` at
       sample 5120, and a message at 5125 with count ``c + 1``. The frame is
       numbered from 5632, a jump of 507, which is -5 modulo 128. No command
       holds the line, so the SYNC starts at 5632 and the first record of the
       new numbering is 5635. When it and 5636 have a CRC error on one lane,
       the lane writes them with the good bit clear to the slots of its
       expected tags (the old 5128 and 5129). Slot 4 still holds the old
       record 5124, with tag 4, the good bit set and no mark, which matches
       sample 5636 exactly. The eight pads then carry data five samples old
       as valid, just after the four blank samples of ``STALE_SAMPLES``, in a
       frame that is sent, while the model has them invalid. The review first
       assumed the SYNC at ``n + 1`` and one bad record, which a move behind
       never has.
     - low
     - Fixed. Each tag record has an epoch bit and the lane check requires
       the epoch of the sample's frame (specification, Moved boundaries). The
       generator flips the epoch at every move whose jump is not a multiple
       of 128, and it crosses to the word clock as a level (X69). A lane
       counts the flips that it owes and takes one only at each good frame
       that breaks its tag sequence. Taking the level when it arrives, as
       first proposed, would not fix the case, because record 5124 is
       written about 2.5 samples after the boundary and would carry the new
       epoch. Taking the level at the first frame of the new numbering
       would skip the first of two moves closer than that frame (about six
       samples), and the first moved frame would lose its samples after the
       window on every lane whose frame comes after the second flip.
     - Case ``moved_behind_crc`` (``HB_PERIOD`` 512, and at 64 with a count
       step of two, jump 123), with CRC errors on every lane at samples 3
       and 4 of the moved frame and the pads of one lane at 1023 in the last
       sample before the move, compared with the model. Case
       ``moved_close`` for the lane's count of owed flips.
   * - A17
     - Moved boundaries, worked with no fault found beyond A16. Against
       ``asic_command`` we worked a command started in ``n - 1`` (the line is
       free again at cycle 7 of ``n + 1``, so the SYNC starts there at the
       latest and tags follow from ``n + 4``), a HEARTBEAT started at 636 with
       moves ahead by 1 to 4 (a mark on the old 640 always falls in the blank
       samples, and at a move by 4 the HEARTBEAT is not sent), and a forced
       tick on an even cycle (no ASIC clock edge is lost before the SYNC).
       A boundary 19 core cycles behind is taken at the own tick as a move
       behind by one, which matches the rule. Two moves at the smallest
       message spacing give frames of at least 4.5 samples, so the blank
       samples never overlap, and the builder's bound of 6.1 samples between
       frames still holds because a message that arrives while one is
       pending is ignored. A bad sync field is written like a CRC error, so
       a slot cannot be skipped. At ``HB_PERIOD`` 512 a message at the own
       boundary with another count moves the numbering by a multiple of 128,
       so no tag changes and the blank samples only cost data.
     - none
     - None needed.
     - Cases ``moved_ahead`` and ``moved_retrain`` of ``make top-test``.
   * - A18
     - Found by ``moved_behind`` on the RTL with the window. Own boundary of
       count ``c`` at 960 and a message at 965 with count ``c + 1``
       (``HB_PERIOD`` 64, jump 59, which is -5 modulo 64). The SYNC starts
       at 1024, so record 1027 is written to slot 3 about 2.5 samples later.
       Sample 963 of the cut frame, which is sent, is read from slot 3 eight
       samples after it was written, after or while 1027 takes the slot, and
       reads invalid or with the pads of 1027. The model reads it valid. Any
       move behind by ``d`` samples with a jump of ``-d`` modulo 64 loses the
       last ``d - 3`` samples of the cut frame in this way, for ``d`` from 4
       up to about ``SKEW_WINDOW - 2``.
     - low
     - Fixed (specification, Moved boundaries). The slot offset of a move is ``j = -jump mod 64``
       (5 here). When it is 4 to ``SKEW_WINDOW - 1``, the last ``j - 3``
       samples before the boundary (963 and 964) are invalid on every link
       and belong to the window of the move. Their reads come at least four
       samples after the boundary, so the sequencer flags them in its ring
       with 32 flip-flops and no block RAM, and the model places them by
       sample number. An offset of ``SKEW_WINDOW`` or more needs nothing,
       because a record of the new numbering spends a whole sample on the
       wire and cannot reach the slot before the read. Blanking a fixed
       count before every move was rejected because it costs data at moves
       that share no slot with a pending read, marking only the samples
       actually overwritten because it depends on the link latency, and a
       slot chosen by epoch and tag because it doubles the skew buffer
       (8 more block RAMs).
     - Case ``moved_behind`` (count ``3f7``) of ``make boundary-new``
       fails on ``f5ea738`` and passes with the tail. ``moved_behind_crc``
       now also blanks samples 3 and 4 of its cut frame, and
       ``moved_behind_step`` moves behind by 7 and by 8 with the count
       stepped on (4 samples blank, none blank). Both pass. The unit
       testbench ``tb_sequencer_tail`` of ``make timing-test`` checks the
       stale flag at windows 4 to 32.
   * - A19
     - Found by ``reset_tx_owed`` on the RTL. Every port returns after
       2.6 ms, and 34 us later empty frame 1287 passes its release check
       behind 123 header-only packets with ``R`` = 3,390 byte times and
       2 bytes to spare. The check counts three ports sending back to back,
       but the dispatcher hands out one header-only packet about every 28
       ``tx_clk`` cycles where the ports take one every 27.3, so the packet
       of 1287 reaches a port just before the deadline and is on the wire
       until 0.5 us after it. No recheck covers an empty frame, so nothing
       turns it into the empty frame with the overflow flag.
     - medium
     - Fixed. The one packet of an empty frame is held to ``LATE_MARGIN``
       on its first send as a resend is, and a late one leaves with the
       overflow flag. The frame then counts in counter 63, not 62. The data
       frame of the same kind is row A23.
     - Case ``reset_tx_owed`` of ``make frames-new`` passes with 1287 to 1290
       sent empty with the overflow flag, and failed before on 1287 and 1288.
       The case reads every latency 8 us high, so 1288 was in fact on time
       (run record of the empty frame deadline). Builder run
       ``tight-after-outage`` checks counters 62 and 63 on frame 6480.
   * - A20
     - Two moves close together at a period that is not a multiple of 64.
       ``SKEW_WINDOW`` 14, ``HB_PERIOD`` 16, own frame of count ``c`` from
       576. A message with count ``c + 7`` at 580 starts the next frame at
       688 (jump 108, offset 20), and one with count ``c + 8`` five samples
       later, at 693, starts the next at 704 (jump 11, offset 53). Neither
       offset is below the window, so nothing is blanked before either move.
       The ASICs send 580 to 582, 691 and 692, then 693 to 695, and 707 from
       board sample 707 on. Record 707 reaches slot 3 during board samples 708
       to 710 (1.8 to 3.7 samples after its start), and sample 579 of
       the cut frame, which is sent, is read from slot 3 at board sample 712.
       Both tags are 67 modulo 128 and the two flips give the epoch back, so
       579 reads valid with the pads of 707 on every link. With ``c + 3``
       for the first message (jump 44) the tags differ in bit 6 and 579
       reads invalid where the model has it valid. The second numbering is
       shifted by 16 modulo 64 from the first, so it takes slots of samples
       before the first move that the first numbering would have reached
       only after their reads. The offset of each move alone cannot see
       this. At a period that is a multiple of 64 (64 and the default 512)
       the numberings agree modulo 64 and the first move's tail covers every
       such slot. At ``SKEW_WINDOW`` 8 no read before the first move is late
       enough, because the hazard needs a window of 10 or more on the
       fastest links (a frame on the wire and the capture, 1.8 samples) and
       12 at the latencies of the table. The RTL cannot
       select such a window yet (interface, Disagreements).
     - low
     - Fixed as proposed here. State the rule by slot, which for one move
       is the offset rule. At a moved boundary ``N``, a sample ``s`` that is still to be
       read and was written ``m`` board samples before ``N`` is invalid on
       every link when ``(s - N) mod 64`` is 3 to ``SKEW_WINDOW - m - 1``.
       For one move ``s = t - m``, which gives ``m <= j - 3`` and
       ``j <= SKEW_WINDOW - 1`` as now. The window is then defined by the
       order in which samples are processed and not by their numbers, which
       also covers a tail that reaches past an earlier move. The sequencer
       scans the entries still to be read, one per core cycle, from a 32 x 6
       LUT RAM copy of the low sample bits, with one 6-bit subtraction and
       one compare, and sets the same 32 flags. A flagged read can only come
       four samples (80 cycles) after ``N`` or later, so the scan of at most
       31 entries finishes in time. A cheaper fix blanks every sample still
       to be read at a move that comes fewer than ``SKEW_WINDOW`` samples
       after the previous one.
     - ``tb_sequencer_tail`` (``make timing-test``) runs the two messages
       above at ``SKEW_WINDOW`` 14 and checks that 579 is stale. It fails
       on a copy of the sequencer with the offset rule alone and passes.
       Model test ``test_tail_of_two_close_moves``. The top-level case is
       not written, because the top-level testbench cannot set the skew
       window.
   * - A21
     - The model cannot place the tail at the step where it learns of the
       move. It runs the engines on every sample in the step that numbers
       it, so at the move the last ``j - 3`` samples have already updated
       pedestals, hit state and clusters. A match by sample number alone is
       also wrong in a move behind with the count repeated. Behind by 5 at
       645 with count ``c``, the old 643 and 644 are blank, but the new 644
       is the first valid sample of the held frame and carries the same
       number. The model further takes a message that comes more than half a
       sample late one sample later than the RTL (README, known issues), and
       this changes ``t`` and the tail. A message 4.6 samples behind with the
       count stepped on gives the RTL ``t`` = 644 and one blank sample (643),
       and the model ``t`` = 645 and two (643 and 644).
     - low
     - Fixed. The model holds the engine inputs of the last
       ``SKEW_WINDOW - 4`` steps in a queue and runs the engines as a sample
       leaves it. At a move it clears the valid bits of the queued samples by
       the rule of A20, by queue position and not by number. Frame release
       times stay on the board step. Cases keep placing messages on sample
       boundaries, as they do now.
     - Model tests ``test_tail_is_placed_by_step_not_number`` (the move
       behind by 5 with the count repeated) and
       ``test_tail_of_two_close_moves`` fail on the model without the queue
       and pass. The moved cases of ``make boundary-new`` pass bit for
       bit with the RTL.
   * - A22
     - The offset rule of A18, worked with no fault found beyond A20 and
       A21. We rechecked the ten moves of the specification's table
       (offsets 63, 61, 24, 1, 5, 30, 4, 5, 7 and 8). With the SYNC at
       ``n + 1`` the first new tag is ``N + 4``, so the rule blanks one
       sample more than needed and misses none. The records of the old
       numbering (``t`` to ``t + 3``) go to slots that no pending read
       uses, which would need a window of 60. A CRC error on ``N + 3`` puts
       that frame in the old slot ``t + 3``, so the blanked sample
       ``t - j + 3`` keeps its own record. The flags are in time, because
       tail entry ``m`` is read at ``N + SKEW_WINDOW - m``, at least four
       samples after ``N``, and the jump is formed about 14 cycles after the
       message, more than 10 cycles before the forced tick. At ``SKEW_WINDOW`` 32 an
       entry is read and rewritten at the same tick, so its flag must be
       registered with ``record_out`` in the cycle before the tick, ahead
       of the clearing write. We also worked ``SKEW_WINDOW`` 4 (no offset
       qualifies), 5 (offset 4 blanks ``t - 1``) and 32 (a move ahead by 40
       blanks 579 to 599, and a move behind by 31 with the count repeated
       blanks 28 samples, 7 us). At ``HB_PERIOD`` 16 and ``SKEW_WINDOW`` 8 a
       move ahead with a count step of 1 to 3 has an offset of at least 17,
       and one of 4 has the cut frame length as its offset. A count restart
       and moves by 64 and by 128 follow from the offset alone. Two moves at
       a period that is a multiple of 64 give the second move the length of
       the moved frame as its offset, so its tail stays inside that frame.
       An untrained lane takes the new epoch at once, and its old records go
       to the slots of ``N + j`` onward, which their own records rewrite
       ``SKEW_WINDOW - 4`` samples or more before the read. Injected links
       keep the pattern and their valid bits through the tail.
     - none
     - None needed, apart from the flag timing above.
     - Cases ``moved_ahead``, ``moved_retrain``, ``moved_behind``,
       ``moved_behind_crc`` and ``moved_behind_step`` of
       ``make boundary-new``, and the flag timing at windows 4, 5, 8, 14 and
       32 in ``tb_sequencer_tail``. The SYNC at ``n + 1``, the untrained
       lane and the injected links were only worked by hand.
   * - A23
     - Found by builder run ``tight-after-outage``. After a 2 ms outage of
       every port, data frame 6471 (one packet of 312 wire bytes) passes its
       release check behind 124 header-only packets with 431 bytes to spare
       by its deadline. The dispatcher hands those packets out at 28.7
       cycles each on average, and the frame's packet is then sent by one
       port alone, so it ends 2.3 us after the deadline. The estimate
       spreads a frame's last packet over three ports in any backlog, which
       is worth up to 1,410 cycles at the largest payload limit, but no run
       shows that part alone.
     - medium
     - Fixed. The release check counts ``R`` to ``RELEASE_MARGIN`` (1,824
       cycles) before the deadline, one packet at the largest payload limit
       plus 256 cycles (specification, Ports, tokens and the deadline).
       The rechecks keep the deadline itself.
     - Builder run ``tight-after-outage``: 6471 is refused at its check and
       leaves empty with the overflow flag, and data frame 6477, given 5,719
       bytes to spare, passes and ends 9.1 us before its deadline. Before
       the fix 6471 ended 2.3 us late. The model checks at the same point
       (``tests/model/test_release.py``).
   * - A24
     - Port 0 loses its link while it sends a data packet and port 2 is
       disabled. The held packet is resent on port 1 and ``turn`` becomes 2.
       The registered port choice forms ``j + turn`` in two bits, so the
       candidates are 2, 0 and 0, port 1 is never offered, and no packet
       leaves for the rest of the loss. Frames then miss their deadline or
       go out empty. With every port up, every large packet follows a port 1
       packet to port 0 and frames leave up to 4.7 us late.
     - high
     - Fixed. The sum is formed in three bits.
     - Cases ``port_turn_loss`` and ``port_turn_balance``.
   * - A25
     - ``PORT_ENABLE`` is cleared while the dispatcher streams a packet to
       that port. The dispatcher aborts the stream, the port keeps the 23
       words it took, and the next packet handed to the port after the bit is
       set again is appended to them and sent under the first header.
     - high
     - Fixed. The stream abort and the word gate follow the port's link
       alone, so a port only ever receives whole packets. The enable bit
       takes part only in the choice of ports and the resend rules, and a
       port whose bit was cleared counts as lost until it has reported
       every packet it held.
     - Case ``port_enable_stream``.
   * - A26
     - A port that carries data packets answers a request of 64 reads. The
       transmitter enables the read of its data slot RAM during the reply,
       while the dispatcher writes the next packet into the same slot, and
       ``sdp_ram`` reports a read and a write of one address in one cycle.
       The same happens beside ARP replies and the stored packet.
     - medium
     - Fixed. The slot read is enabled only during a data frame.
     - ``make eth-test``, run of data packets written beside replies, ARP
       replies and stored packets.
   * - A27
     - Lane 2 of ASIC 4 sends a wrong sync field on four consecutive frames,
       the fourth at position 14 of a frame. The sequencer takes the loss
       from ``link_ready`` during the board sample in which the receiver
       drops it, after the other lanes' records of the fourth frame's sample
       were written good. Three hit pads keep one sample too many and the
       frame has no bit in the invalid-link mask.
     - medium
     - Fixed. The link holds the slot of its fourth bad frame (X70, X71) and
       the sequencer reads every record from that slot on as not ready.
     - Case ``sync_loss_position``.
   * - A28
     - A core reset in mid-traffic. Both ASIC clock output cells take the
       core reset, which is asserted a few ns after a core edge, so on every
       other reset a high phase that has just begun is cut to a runt.
     - medium
     - Fixed. The output cells take no reset and the flops in front of them
       clear, so both clocks stop low on a core edge (interface, Pin
       behaviour).
     - The top-level testbench times every ASIC clock phase in every case.
       ``reset_core`` failed on a phase of 0 ns before the fix.
   * - A29
     - The stored packet's mask and length cross from ``core_clk`` to
       ``tx_clk`` on the core edge of the send request. They are taken
       correctly only while their paths are shorter than the request's
       synchronizer, which no bound holds.
     - medium
     - Fixed. The request leaves a core cycle after the mask, and the four
       crossings of the stored send are listed (X72 to X75) with their
       bounds in the crossing check.
     - ``make cdc-check`` on the routed result.
   * - A30
     - The reference stops at position 2 of a frame, so the frame before
       still has samples in the skew window. The RTL took every link out at
       the next processing tick after the switch, and the model at the board
       sample of the switch, so the frame before differed.
     - medium
     - Fixed. Every link leaves service ``SWITCH_SAMPLES`` (7) board samples
       before the first board sample after the switch, in the RTL and the
       model (specification, Clock loss and return). Keeping every sample
       received before the switch was not possible, because the link reset
       at the loss of lock cuts the samples still in flight lane by lane.
     - Case ``clock_loss_early``.
   * - A31
     - A lane loses sync more than 800 word cycles after its link last
       restarted. It clears ``trained`` on the edge that raises ``restart``,
       while the count of untrained cycles still holds 800, so for one cycle
       the sweep writes a cleared tag record at the free-running flush slot.
       When that slot holds one of the last good records still to be read,
       the lane's eight pads are invalid at that sample with no flag, and
       their clusters are split or cut short.
     - high
     - Fixed. No lane sweeps while ``restart`` is high, so no record is
       swept before the 800 word cycles after a loss.
     - Case ``sync_loss_sweep``: 64 losses over the eight links with ASIC
       latencies 10 ns apart. Before the fix three packets differed, where
       the sweep had cleared the last or the second last good sample of
       links 4, 5 and 6. The top-level testbench also stops any case in
       which a lane sweeps within 800 word cycles of its link's restart,
       which stopped ``sync_loss_position`` before the fix.
   * - A32
     - A sync loss whose fourth bad frame is the last sample of a frame,
       and a clock switch whose first out-of-service sample is the next
       one. The switch loaded the switch slot into the link's loss slot
       while the sync loss was still pending, so the record of the fourth
       bad frame read ready and the frame had no bit in the invalid-link
       mask.
     - medium
     - Fixed. A loss that comes while another is pending replaces its slot
       only when the new slot is earlier modulo 64, and a link loss and a
       switch in one cycle take the earlier of the two (specification,
       Clock loss and return).
     - Case ``switch_after_loss``: before the fix frame 0x419 carried the
       mask 0x10 where 0x12 was due.
   * - A33
     - Two moved boundaries 5 or 6 samples apart with the count repeated.
       The skew buffers read the pads of the stale samples of the first
       moved frame while the link wrote the repeated samples to the same
       slots, so the block RAM saw a read and a write of one address in
       one cycle, which its use rules out. The pads of a stale sample are
       discarded, so no packet was wrong.
     - low
     - Fixed. A skew buffer reads no pads of a stale sample.
     - Case ``moved_close_repeat``, twelve such pairs at ASIC latencies
       150 to 220 ns: before the fix the RAM check stopped the run on ASIC
       6 (latency 210 ns).
