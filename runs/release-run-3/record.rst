Release checks of commit f96b14a
================================

``make release`` ran on commit ``f96b14a`` from a clean clone with an
empty ``build/``, with Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and
Icarus Verilog 13.0, on one machine of 15 cores beside other runs (load 19
to 29). Its steps ran side by side after one synthesis. The commit is not a
release, because its image does not place.

=============================  ==========================================
Step                           Result on ``f96b14a``
=============================  ==========================================
``flow`` (``flow-full``,       FAIL: legalisation did not finish on any
then ``cdc-check``)            seed, stopped after 29 minutes
                               (``runs/full-sixteenth/record.rst``)
Full-length cases              34 of 34 pass bit for bit (7,829 s)
``make top-coverage``          94.2% (4,492 of 4,767 lines), limit 90%
Netlist smoke test             2 of 2 whole cases pass (3,912 s)
``make top-fourstate``         passes, with its bad runs failing as they
                               must (418 s)
=============================  ==========================================

``make test`` passed with 26 of 26 checks on the tree of ``4982a27``, which
adds the top-level deadline rule for owed frames to ``f96b14a``, and again on
``f47cc8e``. The later commits
``d39c177`` and ``d15d6c7`` change the RTL of the owed-run walk, the
descriptor FIFO and the link writer, so the full-length cases, coverage and
the netlist run above belong to ``f96b14a`` only.

Full-length cases
-----------------

Every case takes 10.24 Gb/s of samples. The port load is taken over the data
frames only, so a burst from a full token bucket can read above 100%. The
seven cases not listed (``clock_loss_ahead_full``, ``clock_loss_behind_full``,
``clock_loss_dead_link_full``, ``count_restart_ahead_full``,
``count_restart_behind_full``, ``port_down_full``, ``register_ports_full``)
pass with 159 to 177 packets each; their load lines were cut from the
step's log by the parallel output.

==========================  ======  =======  =================  =====  ==========
Case                        Result  Packets  Port load, %       Gb/s   Latest, us
==========================  ======  =======  =================  =====  ==========
baseline_step_full          pass    84       24.5/25.6/24.2     0.742  55.0
common_mode_swing_full      pass    67       24.2/22.3/22.8     0.693  44.5
crc_errors_full             pass    262      105.5/106.5/105.5  3.175  194.5
dead_link_full              pass    82       30.8/29.2/30.1     0.901  56.9
full_hit_asic_full          pass    109      57.3/57.4/53.6     1.683  108.8
missing_heartbeats_full     pass    92       34.2/33.0/34.2     1.015  59.6
moved_ahead_full            pass    62       28.8/29.2/30.2     0.882  56.9
moved_behind_crc_full       pass    59       27.4/27.1/28.3     0.829  59.9
moved_retrain_full          pass    77       28.0/28.0/26.5     0.825  57.5
neighbour_exclusion_full    pass    44       25.0/23.1/22.4     0.704  44.3
occupancy_20_full           pass    154      83.5/82.3/85.9     2.518  189.2
pad_noise_full              pass    16       0.2/0.1/0.1        0.005  5.0
pedestal_read_full          pass    22       12.7/12.6/11.2     0.364  31.5
pulses_20_sigma_full        pass    91       33.1/33.7/34.5     1.013  58.9
register_writes_full        pass    145      67.2/62.9/68.6     1.987  134.0
reset_core_full             pass    52       8.5/8.7/8.8        0.259  86.5
reset_link_5_full           pass    68       32.5/30.7/34.4     0.977  58.9
reset_rx_clk_0_full         pass    88       73.1/70.4/73.1     2.166  109.1
reset_rx_clk_1_full         pass    88       69.8/69.6/73.2     2.126  106.0
reset_rx_clk_2_full         pass    89       70.5/69.7/73.0     2.132  109.2
reset_tx_clk_full           pass    66       35.9/38.3/36.4     1.106  109.2
reset_word_left_full        pass    61       25.0/27.3/28.2     0.805  59.9
retraining_link_full        pass    87       31.9/30.9/33.0     0.959  59.4
saturated_pads_full         pass    67       25.0/22.4/23.5     0.709  46.3
sustained_occupancy_full    pass    4262     83.5/83.6/83.5     2.506  286.8
test_injection_full         pass    171      47.4/47.9/47.8     1.431  115.0
zero_pedestals_full         pass    12       0.2/0.2/0.2        0.005  5.0
==========================  ======  =======  =================  =====  ==========

``sustained_occupancy_full`` reads 79.8/79.9/79.8% over its second half and
sends 11 frames empty with the overflow flag where the model allows it, as
on ``a462b98``. The release check at frame completion therefore changed
neither count nor the latest frame (286.8 us against 286.5 us). The three
``moved_*_full`` cases are the full-length moved-boundary cases, run for the
first time. ``moved_behind_full`` and ``reset_tx_owed_full`` are not part of
the step (Known issues).

Not run
-------

The crossing check, the placement picture and the bitstream, since no seed
placed. The step's log gives the four seeds stopped in ``Strict legalising
87316 cells...``.
