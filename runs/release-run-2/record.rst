Release checks of commit 27dfe5f
================================

Every check of a release ran on commit ``27dfe5f``, from a clean clone with
an empty ``build/``, with Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046
and Icarus Verilog 13.0. The steps of ``make release`` and ``make test``
ran as separate targets side by side on one machine of 15 cores (load 19 to
21). The place-and-route results are in ``runs/full-eleventh/record.rst``:
seed 2 meets every clock and was packed, seeds 1, 3 and 4 miss ``tx_clk`` or
``rgmii_rxc[0]``, so the release rule is not met and this commit is not a
release.

=============================  ==========================================
Check                          Result on ``27dfe5f``
=============================  ==========================================
``make test``                  22 of 22 checks, 31 of 31 short cases
``make flow-full``             seed 2 meets every clock, release rule not met
``make cdc-check``             failed on the format of row X57; every pair within bound
Full-length cases              30 of 31 pass bit for bit
``make top-coverage``          94.6% (3,817 of 4,037 lines), 31 of 31 cases
Netlist smoke test             2 of 2 whole cases pass
``make top-fourstate``         passes, but no Ethernet frame left (below)
=============================  ==========================================

Full-length cases
-----------------

Every case takes 10.24 Gb/s of samples (32 lanes at 400 Mb/s). The port
load is taken over the data frames only, so a burst from a full token bucket
can read above 100%.

=============================  ======  ==================  =====  ==========
Case                           Result  Port load, %        Gb/s   Latest, us
=============================  ======  ==================  =====  ==========
baseline_step_full             pass    24.5/25.6/24.2      0.742  54.9
clock_loss_ahead_full          pass    12.2/12.0/12.0      0.363  46.7
clock_loss_behind_full         pass    12.6/12.1/12.5      0.372  44.9
clock_loss_dead_link_full      pass    10.4/10.6/10.5      0.314  38.7
common_mode_swing_full         pass    24.2/22.3/22.8      0.693  44.5
count_restart_ahead_full       pass    12.2/12.2/12.2      0.366  44.4
count_restart_behind_full      pass    13.9/13.1/13.2      0.401  44.3
crc_errors_full                pass    105.5/106.5/105.5   3.175  194.0
dead_link_full                 pass    30.8/29.2/30.1      0.901  56.8
full_hit_asic_full             pass    57.3/57.4/53.6      1.683  108.5
missing_heartbeats_full        pass    34.2/33.0/34.2      1.015  59.5
neighbour_exclusion_full       pass    25.0/23.1/22.4      0.704  44.3
occupancy_20_full              pass    83.5/82.3/85.9      2.518  188.5
pad_noise_full                 pass    0.2/0.1/0.1         0.005  5.0
pedestal_read_full             pass    12.7/12.6/11.2      0.364  31.5
port_down_full                 pass    82.1/51.5/84.4      2.180  153.3
pulses_20_sigma_full           pass    33.1/33.7/34.5      1.013  58.8
register_ports_full            pass    33.0/33.9/34.3      1.012  59.5
register_writes_full           pass    67.2/62.9/68.6      1.987  133.6
reset_core_full                pass    8.5/8.7/8.8         0.259  86.3
reset_link_5_full              pass    32.5/30.7/34.4      0.977  58.8
reset_rx_clk_0_full            pass    73.1/70.4/73.1      2.166  108.8
reset_rx_clk_1_full            pass    69.8/69.6/73.2      2.126  105.7
reset_rx_clk_2_full            pass    70.5/69.7/73.0      2.132  108.9
reset_tx_clk_full              pass    35.9/38.3/36.4      1.106  108.8
reset_word_left_full           pass    25.0/27.3/28.2      0.805  59.8
retraining_link_full           pass    31.9/30.9/33.0      0.959  59.2
saturated_pads_full            pass    25.0/22.4/23.5      0.709  46.2
sustained_occupancy_full       fail    83.5/83.6/83.5      2.506  286.5
test_injection_full            pass    47.4/47.9/47.8      1.431  114.7
zero_pedestals_full            pass    0.2/0.2/0.2         0.005  5.0
=============================  ======  ==================  =====  ==========

The three ``reset_rx_clk`` cases carry the 10% occupancy signal of the
efficiency runs: 2.126 to 2.166 Gb/s, 69.6 to 73.2% of each port, against
the model's 2.147 Gb/s. No frame of any case left later than 286.5 us after
its last sample, against 500 us. ``sustained_occupancy_full`` (80% share,
second half 79.8/79.9/79.8%) fails as on ``892d97a``: six frames sent empty
with the overflow flag where the model sends them whole. The cause was the
model's port choice, which did not skip a port short of tokens as the
specification does (``runs/top-sustained/record.rst``). The model is fixed
on ``1babc97``, after this commit, where the case passes.

Coverage, netlist and four-state run
------------------------------------

``make top-coverage`` ran all 31 short cases on the coverage build::

  total                          3817     4037   94.6%
  line coverage: PASS, 94.6% against the limit of 90%

The netlist smoke test ran the synthesized netlist of this commit on two
whole full-length cases, every frame compared with the model:

=====================  ==========  =========  ========  ============
Case                   Simulated   Wall time  Packets   Latest frame
=====================  ==========  =========  ========  ============
zero_pedestals_full    1.90 ms     935 s      12 of 12  5.0 us
pulses_20_sigma_full   2.41 ms     1,179 s    91 of 91  58.8 us
=====================  ==========  =========  ========  ============

``make top-fourstate`` passed, with no unknown on any of the nine output
ports in 130 us and the planted x caught, but its summary read
``Ethernet frames started 0``. The synchronizers of the PLL locks started
unknown in Icarus and released every reset before the PLL models locked
(``runs/top-fourstate/record.rst``). Commit ``c039b1d`` starts every
synchronizer at its reset value, and the run then starts 14 frames.

Not run or not checked
----------------------

* ``make release`` as one target: its steps ran as separate targets.
* ``make known-misses``: its one run, ``ports-down-long``, was fixed after
  this commit (``cbf32df``) and moved into ``make fb-test``.
* The routed design was not simulated, and no bitstream was loaded on a
  board.
