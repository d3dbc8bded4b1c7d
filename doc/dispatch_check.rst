Packet dispatch model check
===========================

The TX side of the frame builder hands the packets of released frames to the
three Ethernet ports, keeps each packet in the derandomizer until its port
reports it sent, resends the packets of a port that goes down, and closes a
frame that can no longer meet its deadline with a cancel packet. We checked
this protocol with two Murphi models under rumur, before the frame builder
testbench covers it:

* ``model/murphi/dispatch_messages.m`` follows the specification at the level
  of messages between the dispatcher and the ports.
* ``model/murphi/dispatch_cycles.m`` follows ``packet_dispatch`` cycle by cycle,
  with its tables, its pipeline registers and the slots of each port.

``make murphi`` builds and runs both, and the planted faults below, outside CI.
The cycle model runs twice, once for every property but deadlock and once for
deadlock alone (see Results). Outputs go to ``build/murphi``.

Message model
-------------

The dispatcher, each port (``eth_tx`` reduced to its two data slots) and the
receiver are separate processes. A packet handed to a port travels as a
message, and the port can go down while it is on the way. Down and up events
of a port reach the dispatcher through a queue of two, so the dispatcher can
act on an old view of a port. The sent report reaches it in the same step, as
``pkt_sent`` does. A message that the receiving side does not expect in its
current state is an error: a packet for a port that already holds two, a sent
report with nothing outstanding or for another packet, a down report from a
port seen as down, an up report from a port seen as up.

Frames are full (three packets), empty (one packet without data) or discarded
at release (one overflow packet). The release check and the check after a
port loss are free choices of the model, so every outcome of the deadline
arithmetic is covered. A port can go down and up at any step, and a port with
a packet can finish it at any step. The port that is given a packet is any
eligible one, which covers every order the token buckets can produce.

Sizes are two ports, frames of three packets, two frames holding derandomizer
space, and two port losses between two empty rings. Ports form a scalarset,
and idle fields (empty queue entries, retired frames) are undefined.

Cycle model
-----------

Each rule firing is one ``tx_clk`` cycle. It computes the candidate packet,
``eligible``, ``recheck_go``, ``assign_now``, ``load_now``, ``discard_now``,
``cut_now``, ``held_kill``, the mover and ``retire_ready`` from the registers
exactly as ``packet_dispatch`` does, then updates the registers in the order
of the RTL. The model contains:

* the frame ring with ``unsent``, ``cancelled``, ``head`` and ``tail``;
* the newest frame (``active``, ``act``, ``taken``, ``data_left``,
  ``dispatched``, ``drain``, ``final_pending``, ``final_cancel``, ``recheck``,
  ``act_in_slots``);
* the dispatch and check state machines, with ``check_ok`` set in
  ``C_COMPARE`` and the port capacities sampled in ``C_PORTS``;
* the count changes (``unsent_down_q``, ``act_adjust_q``, ``act_q``), which
  reach ``unsent`` two cycles late, and ``retire_q``, which retires a frame
  found finished in the cycle before;
* ``slot_count``, ``slot_rec`` and ``lost`` per port, the resend FIFO, the held
  packet with ``held_settled`` and ``held_drop``, the stream and the output
  register. A stale or drained candidate is loaded into the held register
  and discarded from there a cycle later, as in the RTL;
* the descriptor store, which receives a frame's entries at once, or a frame
  cut after its first packet entry by a core restart;
* a full row release window (``order_room`` low), as a free input that keeps
  a packet entry from being loaded in any cycle in which it would be;
* each port's slots, which take the packet when its last word leaves the
  output register and drop everything while ``port_up`` is low.

The inputs of a cycle are ``port_up``, ``pkt_sent``, the ports whose tokens fall
short, the check result (in ``C_COMPARE`` only), the full release window and
the arrival of a frame.
The check result is free, except that it fails when no port was up in
``C_PORTS``.

Sizes are two ports, frames of two packets, two ring entries, a resend FIFO
of four, a stream of two cycles and one port loss between two empty rings.
``act_q`` is held at 0 while no count change is pending, and
``act_in_slots`` is low while no frame is active. Neither value is read in
those states.

Checks
------

Both models check the same properties. A frame "retires" when its ring entry
is released (``retire`` in the RTL). Derandomizer rows are given back apart
from this, packet by packet in write order (see Left out).

=======================================  ====================================================
Property                                 How it is checked
=======================================  ====================================================
No packet silently lost                  At retirement, every data packet of the frame was on
                                         the wire, or its final packet (empty, overflow or
                                         cancel) was.
Space released only when owed nothing    At retirement, no port slot, resend entry, held
                                         register or pending final holds a packet of the
                                         frame.
Unsent count exact                       Invariant: the count of packets owed equals the
                                         packets of the frame still held anywhere or still to
                                         be handed out.
At most one packet ahead per port        A port given a packet while it holds two is an
                                         error.
Duplicates only after a port loss        A second copy on the wire is an error unless a port
                                         that held a packet of that frame went down.
Cancel is the last packet of its count   No packet of a count goes on the wire after its
                                         cancel packet.
Port loss during the release check       A frame admitted after a port fell behind the
                                         ``C_PORTS`` sample must be rechecked (cycle model
                                         only).
No deadlock                              The ports can freeze at any point with at least one
                                         up, and no new frames arrive. A frozen state that
                                         cannot drain the ring is a stuttering deadlock in
                                         rumur. A drained frozen state is let go. In the
                                         cycle model this is a run of its own
                                         (``cycles_deadlock``), in which every frame is full
                                         or cut by a restart.
=======================================  ====================================================

Results
-------

Every run is generated with ``rumur --threads 2 --pack-state off``, compiled
with ``cc -O2 -mcx16`` and stopped after five minutes. States and times are
rumur's own summary from ``make murphi``.

======================================  ==========  ========  ==============================================
Run                                     States      Time      Result
======================================  ==========  ========  ==============================================
``messages``                            7,843,061   105 s     no error
``cycles``                              1,830,636   165 s     no error
``cycles_deadlock``                     1,614,420   110 s     no error
======================================  ==========  ========  ==============================================

The two cycle runs used the model of commit ``7dcc4dc`` before its planted
deadlock fault was added, which is off in both runs and changes no state. The
machine had a load average of about 20 on 15 cores. The ``messages`` figure is
from an earlier commit and was not run again. ``make murphi-selftest`` caught
all nine planted faults on ``7dcc4dc``.

The cycle model in one run, with the deadlock check and every kind of frame,
reached 3,604,700 states in 297 s on a loaded machine and 226 s on a quieter
one, too close to the limit. The frozen states of the deadlock check double
the state space (1,830,636 states without them), and empty frames more than
double it again (1,614,420 states with freezing but without empty frames).
The model is therefore run twice:

* ``cycles`` checks every property but deadlock, with empty, full and cut
  frames.
* ``cycles_deadlock`` (constant ``DEADLOCK_RUN``) adds the frozen ports and
  checks deadlock and every other property, but its frames are only full or
  cut by a restart.

We also tried a stream of one cycle (3,163,860 states), the multiply cycle
left out (3,550,248 states), both together (3,109,260 states) and freezing only
in idle dispatcher and check states (over 2,710,000 states when stopped), and
none of them saved enough.

The full release window added 62,952 states. Offered as an input of its own,
it doubled the rules of a cycle, and that run took 456 s on a loaded machine.
It is therefore carried by the check result input, which is unused outside
``C_COMPARE``.

Each planted fault must be reported with its own message, or
``murphi-selftest`` fails:

======================================  ==================================================
Planted fault                           Reported as
======================================  ==================================================
Lost port's packets forgotten           a packet or final packet lost
Cancel packet sent without waiting      packet follows the cancel packet of its count
Space released with a packet out        space released while a port holds a packet
Cycle model, slots not moved on loss    a packet or final packet lost
Cycle model, third packet per port      at most one packet ahead per port
Cycle model, recheck cleared at the     port lost during the release check is never
end of the release check                rechecked
Cycle model, cancel without waiting     packet follows the cancel packet of its count
Cycle model, recheck without data       the invariant that the unsent count matches the
left                                    packets still owed
Deadlock run, cancelled frame never     deadlock
retired
======================================  ==================================================

The three before the last put back, one at a time, the faults described
below. The last one shows that the deadlock run reports a ring that cannot
drain.

Findings
--------

The cycle model found three faults in ``packet_dispatch``. Each case below is
the shortest trace that rumur found with the faults before it already fixed. All three
are fixed in the RTL, and the model describes the fixed RTL. Each fault can be
put back in the model as a planted fault (see above).

**Loss during the release check.** Both ports are up and a frame of two
packets is taken in. Port 0 falls in the ``C_SUM``, ``C_COMPARE`` or
``C_DONE`` cycle of the release check and stays down. ``active`` was low
during the check and ``D_CHECK_IN`` cleared ``recheck`` when the check ended,
so the frame was admitted on the capacity of a port that is down and was
never checked again. With little margin the frame missed its deadline without
the overflow or cancel flag. The fix sets ``recheck`` on a fall at any point
of ``D_CHECK_IN`` and keeps it at the end of the check. ``recheck`` is now
cleared when the intake enters ``D_CHECK_IN``, because the check samples the
ports after that.

**Cancel overtaken by its own packet.** Both ports are up. A frame of two
packets is cut by a core restart after its first packet entry. Packet 0 goes
to port 1 and waits there. The dispatcher meets the restart marker, and the
cancel packet (index 1) went to port 0, which sent it before port 1 sent
packet 0. The same happened after a failed recheck while another port still
held a packet of the frame. The fix holds the cancel packet while a port slot
holds a packet of its frame. The slots are compared with ``act`` into a
register (``act_in_slots``), which is safe a cycle late because a packet that
enters a slot puts the dispatcher into ``D_STREAM`` for at least four cycles.

**Final packet counted twice.** Both ports are up. A frame of two packets is
cut by a core restart after its first packet entry, and packet 0 goes to port
0. Port 1 falls in the cycle in which the dispatcher meets the restart marker.
``recheck_go`` then won over loading the cancel packet, the recheck failed,
and ``D_CHECK_DOWN`` added one to ``unsent`` for a second final packet that
was never made. ``unsent`` ended at 1 with nothing owed, the entry never
retired, its rows were never freed, and once the four ring entries were used
no frame was taken in again. An empty frame whose packet waits behind a held
packet of the previous frame reached the same state. When the cancel packet
was already loaded, the same recheck sent a second cancel packet with the next
index. The fix rechecks a frame only while it still has data packets to hand
out. A register ``data_left`` (``active`` and ``taken`` below the packet
count) is kept beside ``taken``. It gates ``recheck_go`` and replaces the
count compare in the candidate and ``cut_now`` logic.

Directed cases
--------------

The frame builder testbench reaches the first two faults with two runs of
``make fb-test``. The third needs a port to fall in the cycle in which a cut
frame meets its restart marker, and a recheck that then fails with only a
packet or two owed. The testbench has no such case, so the third fault is
covered by the model only.

* ``release-loss`` takes port 0 down in ``C_SUM``, ``C_COMPARE`` and
  ``C_DONE`` of the release checks of counts 5001, 5004 and 5008, whose
  deadlines leave time for three ports but not for two. Each frame must be on
  the wire before its deadline or arrive empty with the overflow flag.
* ``cut-cancel`` resets the core side just after the first packet entry of
  count 5004 has left the crossing FIFO. The frame must arrive cancelled, and
  no packet of a count may arrive after its cancel packet.

Both runs fail on the RTL before the fixes (packets up to 35 us after their
deadline, and packet 0 of count 5004 after its cancel packet), and the plain
run then fails as well, because a frame cancelled after a port loss had
packet 8 arrive after its cancel packet. All five runs pass on the fixed RTL.

Rules decided
-------------

The specification is silent on the following points. The models use the
simplest rule that a receiver would expect:

* The cancel packet is the last packet of its count on every port. A
  receiver can close the count when it sees it.
* Packets of a cancelled frame that come back from a lost port, or wait in
  the resend queue, are dropped and not sent again.
* A frame is rechecked after a port loss only while it still has data packets
  to hand out. An empty frame, a frame discarded at release and a frame whose
  final packet is pending or out are sent as they are.
* A port loss seen at any point of the release check counts as a loss after
  release, so the new frame is rechecked.

Left out
--------

* Three ports. The message model with three ports did not finish in five
  minutes, so both models use two.
* A second port loss before the ring drains. The cycle model with two
  losses did not finish in five minutes, so it allows one.
* A deadlock that needs an empty frame. The deadlock run has only full frames
  and frames cut by a restart, and the run with empty frames has no frozen
  ports. An empty frame leaves as one final packet, as a cut frame's cancel
  packet does, so the deadlock run still has frames whose last packet is a
  final one, but an empty frame waiting behind a held packet of the frame
  before it (the third finding) is checked for deadlock only through the
  unsent-count invariant.
* Token arithmetic, the backlog and the deadline arithmetic. The check
  results are free choices, and tokens only hide ports from the choice.
* Rows and words. A packet is a frame entry and an index, so data
  corruption inside a packet is outside the models.
* The four cycles of intake and the eight of the multiply are one cycle each.
  The cycle between the intake step that takes the settings descriptor and
  the first cycle of ``D_CHECK_IN`` (``check_in_pending``) is merged into the
  check, because no other step runs in it and a port loss in it sets
  ``recheck`` as one in ``D_CHECK_IN`` does.
* The TX and core resets, other than the restart marker in the descriptor
  store.
* The row release itself. The RTL gives each packet entry the next of 32
  places in write order when it is first loaded, marks the place done on the
  same events that count the packet down in ``unsent`` (``sent_ok``,
  ``discard_now``, ``held_kill``), and returns the rows of the oldest done
  places through the free FIFO. The models see only the stall that a full
  window causes. That every packet entry is counted down exactly once is
  what the unsent-count invariant checks, and the frame builder testbench and
  the top-level cases check in simulation that the packets of each frame
  return exactly the rows that its writer claimed.
* ``PORT_ENABLE``. A port's ``port_up`` in the models is its link, with the
  enable bit always set. In the RTL a cleared bit makes the port down for the
  choice, the checks and the resend queue, while the stream to the port goes
  on and the port still sends what it holds. The port stays lost until its
  own count of those packets is zero, so no late sent report is taken for a
  new packet.
* The port choice. The cycle model takes the lowest eligible port, which
  covers every choice that ``turn`` and the token buckets make, so it cannot
  show a rotation that never offers a port.
