Frame builder timing and size
=============================

Out of context the frame builder of commit ``ea7c87b`` missed the core
clock's aim of 106.7 MHz on every seed and 125 MHz on the TX clock on two of
three, and it took about 13,300 TRELLIS_COMB against the estimate of 3,500.
We read the worst paths of each seed, moved the late decisions off wide
enables and multiplexers, and put the frame records of the TX side into
distributed RAM. In the unit scenarios every word reaches the ports in the same
cycle as before. Tools were Yosys with ``read_slang``, nextpnr-ecp5 and Verilator
5.046.

Figures come from ``make fb-synth`` and ``make fb-timing-seeds``, which place
the builder alone with ``core_clk`` at 80 MHz and ``tx_clk`` at 125 MHz, and
from ``make fb-size``, which synthesizes with ``-nowidelut`` as the full flow
does. The aims of a third above the rates are read from the reports.

Worst paths before
------------------

The flattened net names are generated, so we traced each path through its
cells and the registers at its ends.

* Core clock, all seeds. A merge decision (``run``, the resolver results and
  the room in the merge queue) formed the pops of the current ASIC, and each
  pop steered all 164 bits of the four-word shift queue in every
  ``fb_prefetch``. The path had about a dozen LUTs and 8.3 to 9.2 ns of routing,
  because the eight prefetches spread over the device.
* TX clock, seeds 2 and 3. The round-robin port choice (``eligible``,
  ``chosen``, ``assign_now``) drove the enables of the 90 bits of
  ``slot_rec`` of every port.
* TX clock, seed 1. A sent report went through the frame compares of
  ``unsent_down`` into an 8-bit sum of at most four ones.

::

  core_clk seed 2, 89.77 MHz
    clk-to-q  0.40  0.40 Source tx_to_core.chain_TRELLIS_FF_DI_Q_LUT4_Z_2...
    routing   1.47  6.76 Net zs_take_LUT4_Z_5_D_LUT4_D_Z_LUT4_Z_B_...
    routing   2.28 10.20 Net zs_take_LUT4_Z_10_D_LUT4_C_Z_CCU2C_S1_...
    setup     0.00 11.14 Source write_side.res_match_LUT4_Z_5_D_...
    2.33 ns logic, 8.81 ns routing
  tx_clk seed 3, 118.96 MHz
    clk-to-q  0.40  0.40 Source pkt_ready_LUT4_D_Z_LUT4_D_Z_LUT4_Z_C_...
    logic     0.13  2.79 Source dispatch.chosen.OFX
    setup     0.00  8.41 Source dispatch.slot_rec[0]_TRELLIS_FF_Q_55.CE
    1.96 ns logic, 6.45 ns routing

Changes
-------

Core side:

* Each prefetch is a ring of four places, so a pop moves only the read
  place, the count and a few flags. The flags that the merge step needs
  (marker at the head, data words ahead of the next marker, marker after
  them, nothing after them) are registered, worked out for each pop count
  and picked by the pop. The cluster length in words is formed after the
  choice of ASIC instead of being stored in every entry.
* The prefetch shows the oldest word of each lane (places of one parity),
  and the reader puts the two in order inside choices it makes anyway. The
  two words then cost two LUT4 per bit instead of two 4:1 choices, which
  ``synth_ecp5`` maps to three LUT4 each with ``-nowidelut`` and to four LUT4,
  two PFUMX and an L6MUX21 without it. The merge queue reads its lanes the
  same way.
* The current ASIC is held one-hot, and each ASIC forms its own pop from its
  own flags.
* In the write step the room compare is made on each merge lane before the
  lanes are put in order, and it needs only six bits, because a cluster holds
  at most 33 words. The packet counts choose among sums formed from the
  registers. A refused write no longer gates the counts, the position and the
  write place of the descriptor buffer, because a refusal discards the frame,
  which restores all of them. The descriptor buffer entry at the write place
  is rewritten in every cycle and counts only when ``lbuf_wr`` moves on.
* A claimed row reaches ``used_rows`` a cycle late, and ``rows_ok`` adds it
  back, so the room check is exact as before.
* The derandomizer registers its write once more beside the 40 blocks.

TX side:

* Free slots of each port are loaded with the held packet in every cycle,
  and the held packet and stream registers follow their source while empty
  or idle, so the port choice reaches only the counts.
* ``unsent_down`` is three bits wide. The length of each candidate source is
  formed beside the choice, and the bytes left of the newest frame are taken
  from the held packet a cycle after its load, as before.
* The intake registers load whenever the store shows the descriptor of
  their stage, since the stage moves only when the intake step wins.
* The frame ring is split by reader (header fields for the stream, deadline
  for the newest frame, rows and overflow for retirement) into three
  distributed RAMs. A flag per entry marks rows lost with a core restart.

No block RAM was added. The builder keeps its 42 DP16KD (40 derandomizer, the
descriptor buffer and the descriptor store).

Behaviour
---------

``make fb-test`` passes (plain, tx-reset, core-reset, release-loss and
cut-cancel runs, and the bad run) with the same summary lines as the
committed RTL. For a stronger check the testbench can write every word handed
to a port with its time (``+trace=``). We ran the five scenarios on a build of
the committed RTL and on the final RTL. The traces are identical, between
54,162 and 82,660 words each.

The six top-level cases below ran in a worktree of commit ``ea7c87b`` with only
the frame builder files replaced (``make top-build TOP_JOBS=2``, then
``tb/top/run_cases.py``). Every payload matched the model's.

===================  ======  =======  =====  =======  ========  =======
Case                 Result  Packets  Wrong  Missing  Per port  Replies
===================  ======  =======  =====  =======  ========  =======
``dead_link``        PASS    18       0      0        8/7/8     1 of 1
``pulses_20_sigma``  PASS    18       0      0        8/7/8     1 of 1
``occupancy_20``     PASS    24       0      0        10/10/11  1 of 1
``full_hit_asic``    PASS    25       0      0        10/9/11   1 of 1
``port_down``        PASS    25       0      0        12/8/11   1 of 1
``register_writes``  PASS    28       0      0        12/12/12  4 of 4
===================  ======  =======  =====  =======  ========  =======

Results
-------

Synthesis figures are from ``stat``, TRELLIS_COMB from the nextpnr packer,
and the clocks from the routed design of each seed.

================================  ===========  ===========
Figure                            ``ea7c87b``  Final
================================  ===========  ===========
LUT4                              10,151       7,078
PFUMX                             2,205        714
L6MUX21                           52           53
CCU2C                             1,042        988
TRELLIS_FF                        4,320        3,913
TRELLIS_DPR16X4                   60           84
DP16KD                            42           42
TRELLIS_COMB                      13,307       10,206
LUT4, ``-nowidelut``              10,015       6,953
``core_clk``, seed 1              93.98 MHz    110.11 MHz
``core_clk``, seed 2              89.77 MHz    111.15 MHz
``core_clk``, seed 3              87.54 MHz    108.11 MHz
``tx_clk``, seed 1                132.40 MHz   134.08 MHz
``tx_clk``, seed 2                119.72 MHz   142.05 MHz
``tx_clk``, seed 3                118.96 MHz   139.86 MHz
================================  ===========  ===========

Both clocks now meet their rates on all three seeds, and the core clock meets
its aim of 106.7 MHz. The TX clock stays well below its aim of 166.7 MHz.

The order of the changes mattered. Narrower shift queues with the old pop
path took 2,100 LUT4 off but left the core at 83 and 98 MHz on seeds 1 and 2,
because the pop still steered every data bit of each prefetch. The core
reached 102 to 106 MHz once the queues were rings and the write step chose
among precomputed sums, and 108 to 111 MHz with the per-ASIC pops and the
always-written descriptor entry.

Registering the empty and full flags of the small FIFOs (the resend queue and
the frame and mask queues) was tried and dropped. The TX clock rose to 138.73
and 144.47 MHz on seeds 1 and 2, but the core clock fell to 102.63 and
103.56 MHz.

Worst paths after
-----------------

On the core clock the worst path on every seed now starts at a merge lane
front, runs through the room compare and the close decision, and ends at
``lbuf_wr``, ``ram_en`` or the descriptor buffer address. On the TX clock it
starts at the resend FIFO pointers and runs through ``resend_empty`` and the
candidate choice to the pop of the descriptor store or the held register.

::

  core_clk seed 3, 108.11 MHz
    routing   1.03   2.47 Net busy_sync.q_TRELLIS_FF_CE_Q_LUT4_D_Z_...
    logic     0.33   3.21 Source $nextpnr_CCU2C_310$CCU2_COMB0.F
    routing   1.23   7.04 Net busy_sync.q_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_Z_1_C[2]
    setup     0.00   9.25 Source write_side.lbuf_wr_TRELLIS_FF_Q_5.M
    2.41 ns logic, 6.84 ns routing
  tx_clk seed 1, 134.08 MHz
    clk-to-q  0.40   0.40 Source dispatch.resend_fifo.wr_ptr_TRELLIS_FF_Q_2.Q
    logic     0.18   2.76 Source dispatch.cand_resend_LUT4_Z.F
    logic     0.18   6.86 Source dispatch.store.move_LUT4_Z.F
    setup     0.00   7.46 Source dispatch.held_valid_TRELLIS_FF_Q_CE_...
    2.02 ns logic, 5.44 ns routing

Most of both paths is routing, about 0.5 to 1.2 ns per hop.

Not done
--------

* The TX clock misses its aim by 25 to 33 MHz. The next step would take the
  port choice off the intake step and the store pop, which changes the
  dispatcher's cycles, so the cycle model in ``model/murphi/dispatch_cycles.m``
  would have to follow. The cycle behaviour is unchanged here, and
  ``make murphi`` was not run again.
* The builder is still about 2.9 times the estimate in TRELLIS_COMB. The eight prefetches
  take about 300 LUT4 each, nearly half of it for the flags and the tagging.
* The port traces cover the five unit scenarios only. The comparison is a
  manual step, not a make target, because it needs a build of the committed
  RTL. A planted fault (the round-robin turn never advancing) passed
  ``make fb-test`` and was caught by the traces.
* Nothing was checked on the synthesized netlist or in a four-state run. The
  new write registers of the derandomizer have no reset, so they are unknown
  for one cycle after power-up.
* All figures are out of context, where the suppressor ports are not placed.
  The full device will move the prefetches towards the suppressors.
