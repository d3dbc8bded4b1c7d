Full image, commit a462b98
==========================

``make flow-full FLOW_JOBS=4`` and ``make cdc-check`` ran on commit
``a462b98`` in a clean clone with an empty ``build/``, beside the release
checks of the same commit. Beyond ``ccf834f`` it holds two dispatcher
changes aimed at the seed-1 path of that run:

* the free FIFO push takes a registered flag that rows are owed, instead of
  the zero compare of ``rows_owed``, so the push no longer runs through four
  LUTs into the 14-bit sum;
* each port's filling flag, the deepest input of the port choice, is
  registered. A testbench assertion shows that no choice made while the flag
  lags a rise is used.

The image packs into 79,126 of 83,640 logic cells (94.6%), 56,692
flip-flops and 198 of 208 block RAMs. Router1 took 3,512 to 5,764 s.

================  ======  ======  ======  ======  ======
Clock (MHz)       Target  Seed 1  Seed 2  Seed 3  Seed 4
================  ======  ======  ======  ======  ======
``core_clk``      80      85.2    88.5    90.0    80.2
``tx_clk``        125     135.6   138.2   137.2   133.5
word clock        100     109.3   103.8   115.0   111.9
``rgmii_rxc[0]``  125     151.3   138.7   136.9   139.4
``rgmii_rxc[1]``  125     168.9   167.2   133.8   164.0
``rgmii_rxc[2]``  125     156.4   154.1   160.8   138.2
``osc_clk_in``    40      165.5   165.4   164.7   159.9
hold              -       met     met     met     met
================  ======  ======  ======  ======  ======

Every seed meets every clock with hold, without an allow-fail or
allow-unconstrained option, and ecppack packed all four bitstreams
(2,386,689 bytes each, not committed). The release rule (the committed
seed 1 and one of three others) is met for the first time.

::

  4 passed, 0 failed
  check_crossings: PASS, 32 routed pairs within bound over 4 runs, least margin 2.71 ns

The worst paths:

==========  ==================================================================  =========
Clock       Path                                                                ns
==========  ==================================================================  =========
tx_clk      port 1 and 2 transmitter ``stage_en`` to ``count`` (s1, s4)         7.38-7.49
tx_clk      free FIFO pointer to ``rows_owed`` (s2)                             7.23
tx_clk      token bucket take to another bucket's enable (s3)                   7.29
core_clk    engine 2 ``table_request`` to its pad table RAM (s4)                12.47
core_clk    builder prefetch ``take`` to ``res_late`` (s1 to s3)                11.11-11.73
word clock  lane ``word_now`` or ``word_prev`` to ``word_a`` (s1, s2, s4)       8.94-9.64
==========  ==================================================================  =========

The margins are thin on ``core_clk`` (seed 4, 0.03 ns on the engine's
pad table write, which reads and writes its LUT RAM in one cycle) and on
the word clock (seed 2, 0.36 ns on the bit-slip word). No change was made
for them in this run.

``placement.png`` is seed 1.
