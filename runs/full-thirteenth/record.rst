Full image, commit ccf834f
==========================

``make flow-full FLOW_JOBS=4`` ran on commit ``ccf834f`` in a clean clone
with an empty ``build/``, beside the release checks of the same commit (load
13 to 24 on 15 cores). Beyond ``5c35363`` it holds the registered request
acknowledge and three changes aimed at the two failing paths of that run:

* the Ethernet receiver takes its preamble, SFD and in-band status compares
  registered from the pin stage, and its payload word limit as a flag;
* the crossing FIFO's full and empty flags no longer take the reset net as
  data, since the synchronized far reset is set by the own reset as well;
* the dispatcher starts the release check a cycle after the intake step,
  from a flag of its own, compares the stream end a word ahead, and its
  store level takes the store write from a register.

The seed-1 path of ``5c35363`` was traced again before these changes. Its
source flip-flop carries a name made up from port 2's ``pkt_sent`` by the
synthesis, but it lies in the dispatcher's state block. A LUT-level depth
count of the dispatcher alone found two paths of six levels into the state
register: the intake step through the action flags, and the 10-bit compare
of the stream end.

The image packs into 79,288 of 83,640 logic cells (94.8%), 56,688
flip-flops and 198 of 208 block RAMs. Router1 took 5,235 to 6,151 s.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      87.69   84.42   86.30   84.20
``tx_clk``        125     121.76  129.32  130.11  135.72
word clock        100     108.75  118.81  106.61  118.12
``rgmii_rxc[0]``  125     130.28  128.62  128.34  130.23
``rgmii_rxc[1]``  125     151.98  163.83  173.01  164.37
``rgmii_rxc[2]``  125     150.47  169.61  166.64  166.39
``osc_clk_in``    40      164.37  164.04  162.47  167.76
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

Seeds 2, 3 and 4 meet every clock with hold, and ecppack packed their
bitstreams (2,386,689 bytes each, not committed). ``rgmii_rxc[0]`` now
meets on every seed (128.3 to 130.3 MHz, from 119.1 to 140.0). The
committed seed 1 misses ``tx_clk`` by 2.6%, so the release rule is still
not met on this commit.

::

  Info: Max frequency for clock 'tx_clk': 135.72 MHz (PASS at 125.00 MHz)
  ERROR: Max frequency for clock 'tx_clk': 121.76 MHz (FAIL at 125.00 MHz)
  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 1.84 ns

The failing path, 8.21 ns with 5.57 ns of routing, is the row release of
the dispatcher::

  rows_owed (23,84) -> zero compare of rows_owed, four LUTs -> free FIFO push
  (25,83) -> 14-bit sum at (21,84) -> rows_owed

The zero compare ran through the push into the sum in one cycle. Commit
``a462b98`` gives the push a registered flag instead, and registers each
port's filling flag, the deepest input of the port choice
(``runs/full-fourteenth/record.rst``).

The worst paths of the seeds that met:

==========  ==========================================================  =======
Clock       Path                                                        ns
==========  ==========================================================  =======
tx_clk      port 2 transmitter ``stage_en`` to its stage enable (s3)    7.69
tx_clk      dispatcher ``check_state`` to port 2 ``pkt_ready`` (s4)     7.37
core_clk    engine 2 ``table_request`` to its pad table RAM (s4)        11.88
core_clk    builder write side ``lbuf_waddr`` to ``step_pass`` (s3)      11.59
rxc[0]      receiver offset compare to the ``sender_port`` enable       7.68-7.79
word clock  lane ``word_now`` to the bit-slip word ``word_a``           8.47-9.38
==========  ==========================================================  =======

``placement.png`` is seed 1.
