Frame builder and transmitter margins, commit 233f13e
=====================================================

The routed run of ``a462b98`` (``runs/full-fourteenth``) met every clock,
but with little to spare on ``tx_clk`` and on the builder's share of
``core_clk``. We took its worst paths one at a time, traced them through the
``src`` attributes of the synthesized cells, and changed each at its cause.
No change alters a packet, and none adds a wait that the specification
would see.

Causes and fixes
----------------

* Descriptor buffer to crossing FIFO (``core_clk``, 9.2 and 10.2 ns on
  seeds 2 and 3 out of context). The block RAM's clock-to-output (about
  4.2 ns) ran through the budget subtraction into the crossing FIFO's LUT
  RAM. The read now lands in a register (``fwd_entry``) first. The budget
  is still taken off in the cycle of the push, so it stays exact, and an
  entry leaves a cycle later.
* Crossing FIFO to descriptor store (``tx_clk``, 6.6 to 7.0 ns). The FIFO's
  LUT RAM read, the deadline stamp and the route to the store's block RAM
  lay in one cycle. ``fb_store`` writes its RAM a cycle late from
  registers, and a ``ready`` flag leaves the late entry out of the read. A
  testbench assertion checks ``ready`` against the fill level and the late
  write.
* Free FIFO to ``rows_owed`` (``tx_clk``, 7.23 ns routed). The FIFO's full
  flag cleared an adder input, so it sat in front of the 14-bit carry
  chain. Both sums are now formed and the push picks one.
* Token bucket (``tx_clk``, 7.29 ns routed). The level update had two carry
  chains in series, the fill and then the take. A take is a whole number of
  bytes, so the negated take and the fill share one 25-bit add. The take
  and ``CAPACITY`` less the take are formed a cycle early, from
  ``take_bytes`` alone, so the take flag drives no adder.
* Capacity sum of the deadline check (``tx_clk``, 6.6 ns on seeds 2 and 3
  after the above). Three 18-bit capacities were added by two chained
  adders. They are now added in carry-save form.
* Transmitter ``count`` (``tx_clk``, 7.38 to 7.49 ns routed on ports 1 and
  2). The clear of ``count`` and the state change took the 11-bit compare
  of ``count`` with ``body_last``. The compare is made a byte ahead into
  ``body_end``, and an assertion checks it against the compare in every
  body byte.
* Late-overflow resolver (``core_clk``, 11.1 to 11.7 ns routed). The
  prefetch's ``overflow`` and ``span`` flags are now qualified by a word at
  the head, so ``res_late``, ``res_wait`` and ``res_ovf`` lose the marker
  input. This takes off one input, not a level that we could count, and the
  resolver cone is still the deepest core path on seed 2.

Results
-------

``make fb-timing`` (seeds 1 to 3, the frame builder alone, aim 106.7 and
166.7 MHz) and ``make eth-pnr`` (seed 1, aim 166.7 MHz on ``tx_clk``):

============================  =====================  =====================
Out of context (MHz)          8bcd520                233f13e
============================  =====================  =====================
Builder ``core_clk``, s1-s3   102.2 / 109.3 / 98.4   105.4 / 110.8 / 107.2
Builder ``tx_clk``, s1-s3     155.1 / 149.6 / 142.1  143.2 / 148.2 / 134.2
Ethernet port ``tx_clk``      183.9                  190.0
Ethernet port ``rgmii_rxc``   168.0                  169.2
============================  =====================  =====================

The Ethernet port's worst ``tx_clk`` path is now the slot RAM's
clock-to-output (4.26 ns) and its route into ``slot_word_q`` (5.26 ns in
all), with no LUT on it.

The builder's ``core_clk`` now reaches the aim on seeds 2 and 3 and falls
short by 1.2% on seed 1. Its ``tx_clk`` is lower on every seed, and the aim
is missed by 11 to 19%. The paths named above are gone from the reports;
what limits ``tx_clk`` now is the dispatcher's candidate and release logic::

  resend_fifo.wr_ptr -> resend FIFO head -> cand_final, cand_drop -> cand -> cand_q   7.45 ns (s3)
  in_board -> cand_valid -> held_kill -> backlog_add -> add_bytes_q                   6.75 ns (s2)

These lie in the candidate choice and the release check, which are not
changed here. Between the run without the dispatcher commit (``ab7f3c7``:
137.3 / 151.6 / 144.4 MHz) and the run with it, seed 3 fell by 7% on the
candidate path, which neither touched, so a single seed says little about a
change of a few percent.

Size
----

Out of context, after packing (``make fb-timing`` seed 1 and ``make eth-pnr``):

=====================  ===========  ===========
Unit                   8bcd520      233f13e
=====================  ===========  ===========
Builder logic cells    13,638       13,563
Builder flip-flops     5,936        6,037
Ethernet port LUT4     2,072        2,072
Ethernet port FF       1,561        1,573
=====================  ===========  ===========

The builder loses 75 logic cells and gains 101 flip-flops, most of them the
store's write register and the registered descriptor.

In the whole image (``flow/unit_size.py`` on the ``make flow-synth``
netlist, LUT equivalents count a CCU2C as two LUTs and a DPR16X4 as four)
the builder grows instead:

======================  ==========  ==========  ======  ======
Unit                    LUT equiv.  LUT equiv.  FF      FF
                        8bcd520     233f13e     before  after
======================  ==========  ==========  ======  ======
Link receiver           12,836      12,846      10,616  10,602
Skew buffer             1,521       1,565       1,104   1,118
Common-mode engine      19,744      19,727      16,631  16,623
Zero suppressor         12,364      12,246      13,243  13,238
Frame builder           13,284      13,437      5,797   5,893
Ethernet ports          6,850       6,836       5,041   5,105
Register block          1,942       2,030       1,206   1,212
Timing core             2,037       2,054       1,474   1,463
Top level and clocking  835         838         1,580   1,575
Total                   71,413      71,579      56,692  56,829
======================  ==========  ==========  ======  ======

The carry-save sum and the second ``rows_owed`` sum account for part of the
builder's growth of 153 LUT equivalents, and units whose RTL did not change
moved by up to 118 between the two syntheses. After packing the image takes 79,296 of
83,640 logic cells (94.8%), against 79,126 on ``a462b98``.

Checks
------

On ``233f13e``: ``make fb-test`` (13 runs), ``make eth-test``,
``make fb-netlist`` (5 runs, every port word as in the RTL) and
``make test CHECK_JOBS=3`` ran. The last gave 21 of 22 checks passed. In
``top-test`` three long cases (``baseline_step``, ``clock_loss_ahead``,
``clock_loss_behind``) hit the 900 s wall-clock limit on a machine loaded by
other runs, and were run again alone (see below).

Run again alone (``tb/top/run_cases.py --jobs 3``), all three pass, in 226
to 324 s each::

  PASS baseline_step: case baseline_step: 130 packets matched, 0 wrong or unexpected, 0 missing, ...
  PASS clock_loss_ahead: case clock_loss_ahead: 58 packets matched, 0 wrong or unexpected, 0 missing, ...
  PASS clock_loss_behind: case clock_loss_behind: 54 packets matched, 0 wrong or unexpected, 0 missing, ...
  top: 3 passed, 0 failed

So every top-level case passes on this commit, but not within one
``make test``. The time limit was not raised.

What was not run
----------------

* No full image was placed and routed, so the routed figures of the
  release table (four seeds) are not remeasured on this commit, and the
  crossing check was not rerun.
* The eight prefetch units and the 8-way merge choice were left as they
  are. On seed 3 the merge choice (``a_sel`` over ``lq_data`` into
  ``m_in_data`` and the cluster count) is the core path at 9.33 ns.
