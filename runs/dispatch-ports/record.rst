Port choice, a cleared port enable and the slot reads
=====================================================

Three faults of the packet path were mended together: the round-robin port
choice, the stream to a port whose ``PORT_ENABLE`` bit is cleared, and the
transmitter's slot reads during frames that are not data frames. Before is
``886515d`` in a scratch copy, after is the branch with the three commits
(``da5680e``, ``9101c9f`` and ``08de384``). The scratch runs below use a
copy of the frame builder testbench that can clear an enable bit instead of
taking a port's link down, and a scratch top-level case. Neither is
committed.

Port choice
-----------

The registered choice formed ``j + turn`` in two bits, so with ``turn`` 2
the candidates were ports 2, 0 and 0. Port 1 was not offered again until
another port took a packet. The sum is now formed in three bits. We ran
builder run ``plain`` with port 2 disabled for the whole run and port 0's
link down for 200 us (25,000 TX cycles) from cycle 207,812:

=========================================  =======  =======
Sent reports                               before   after
=========================================  =======  =======
port 1 while port 0 is down                2        17
port 0 / port 1 over the run               90 / 87  82 / 95
=========================================  =======  =======

Frame 0x1390 goes out empty with the overflow flag in both runs, while port 1
carries the load alone, so the run fails on that frame before and after.

Cleared enable bit
------------------

The dispatcher used ``port_up & PORT_ENABLE`` for the stream abort and the
word gate. A bit cleared in mid-stream left the port with the first words of
a packet, and the next packet handed to it was appended. The abort and the
gate now use the link alone. We replaced the 82 port events of builder run
``plain`` by enable clears of 3 to 48 us on random ports:

.. code-block:: text

   before:
   ERROR: count 0000138b index 5: 653 words for a header of 362
   ERROR: count 00001390 index 19: 668 words for a header of 359
   ERROR: count 0000138b: 23 of 24 packets, overflow 0
   after:
   frames: 16 whole, 4 empty with overflow, 0 cancelled, 0 cut by a reset, 0 sent nothing; packets: 219 delivered, 215 matched, 20 duplicates

A disabled port still reports sent the packets that it held, after their
records have moved to the resend queue. With the abort mended alone, two runs
of short clears (1.6 to 12 us) took 70 and 96 of those late reports for
packets handed to the port after its bit was set again, counted by a
simulation probe in a scratch copy. Both runs still passed, because no link
loss followed, but a loss after such a report drops a packet that the
dispatcher counts as sent. The dispatcher now counts the packets that each
port holds until its link goes down, and a lost port stays lost until that
count is zero. The same two runs pass with it, and the late reports can no
longer reach a slot record.

Slot reads
----------

A scratch top-level case at 1.2% of samples hit sends read requests of 64
commands to the three ports in every frame. Before, the run stopped on the
first collision:

.. code-block:: text

   [460713000] %Error: sdp_ram.sv:26: Assertion failed in tb_top.board.g_port[2].port_unit.transmitter.g_slot[1].slot_ram: sdp_ram: read and write of address 20 in one cycle

After, the run ends with 54 packets matched and no collision. Its requests
overlap on the register block, so 19 of them got no reply in both runs,
which is a fault of the scratch case and not of the board.

Size and timing
---------------

=============================================  ===============  ===============
Frame builder, out of context                  before           after
=============================================  ===============  ===============
``make fb-size`` LUT4 / TRELLIS_FF             9,399 / 6,815    9,442 / 6,824
``make fb-timing`` ``tx_clk``, seeds 1 / 2     156.3 / 135.0    149.5 / 149.6
``make fb-timing`` ``core_clk``, seeds 1 / 2   106.0 / 105.2    111.4 / 98.0
=============================================  ===============  ===============

The worst ``tx_clk`` path of seed 1 runs through the dispatcher's intake and
candidate logic (``held_drop``, ``cut_ready``, ``cand_valid``) before and
after, and touches none of the changed signals. ``make eth-pnr`` gives
``tx_clk`` 165.5 MHz on seed 1 after the change, on the reply RAM output
into ``reply_word`` as before. The whole image was not placed.

Tests run after the change
--------------------------

==========================================  ======================================
Check                                       Result
==========================================  ======================================
``make lint-verilator`` and ``lint-yosys``  pass
``make fb-test``                            21 passed (20 runs and the bad run)
``make eth-test``                           passes, both planted faults caught
``make top-trace-bad``                      the renamed state stops the build
top-level cases                             20 of 20 pass, and the second request
==========================================  ======================================

The committed tests of the three faults fail on ``886515d`` and pass after
the mends:

======================  ================================  ================================
Test                    before                            after
======================  ================================  ================================
``port_turn_loss``      fails: 74 matched, 8 wrong,       passes: 82 matched, ports
                        8 missing, ports 40/40/14         30/50/14
``port_turn_balance``   fails: 76 matched, 2 wrong,       passes: 80 matched, ports
                        4 missing, ports 40/35/7          37/41/7
``port_enable_stream``  fails: 78 matched, 4 wrong,       passes: 82 matched, 22 of 22
                        4 missing                         replies
``make eth-test``       stops on the slot RAM check       passes, 36,631 and 36,160 checks
                        (address 4 of slot 1)             on seeds 1 and 2
======================  ================================  ================================

The first version of the builder's new enable input had a default of all
ones, which the synthesized netlist drops. ``make fb-netlist`` then saw every
port disabled and no packet left (``count 00001388: 0 of 23 packets``). The
input now has no default and the builder testbench ties it high, and
``make fb-netlist`` passes its five runs with the port words of the RTL.

The top-level cases were ``status_ports`` (clears ``PORT_ENABLE`` bit 0 for
two frames), ``port_down``, ``ports_down_dead_link``,
``short_frames_link_loss``, ``register_ports`` with and without the second
request, ``register_writes``, ``test_injection``, ``reset_tx_clk``,
``reset_core``, ``reset_rx_clk_0`` to ``reset_rx_clk_2``, ``reset_link_5``,
``sustained_occupancy``, ``occupancy_20``, ``full_hit_asic``, ``dead_link``,
``crc_errors``, ``missing_heartbeats`` and ``saturated_pads``. The other
short cases, the full-length cases, the model tests and ``make model`` were
not run. The model checks of the dispatch carry no enable bit (Model
checking of the packet dispatch, Left out).
