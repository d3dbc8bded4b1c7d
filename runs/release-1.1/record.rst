Release 1.1, commit a462b98
===========================

Every check of a release ran on commit ``a462b98``, each from a clean clone
with an empty ``build/``, with Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046 and Icarus Verilog 13.0, on one machine of 15 cores (load 13 to 24).
The steps of ``make release`` ran as separate targets side by side, and the
netlist smoke test read the synthesized netlist of the flow clone of the same
commit.

=============================  ==========================================
Check                          Result on ``a462b98``
=============================  ==========================================
``make test``                  22 of 22 checks, 31 of 31 short cases
``make flow-full``             every clock met with hold on seeds 1 to 4,
                               all four packed
``make cdc-check``             32 routed pairs within bound, least margin
                               2.71 ns
Full-length cases              31 of 31 pass bit for bit
``make top-coverage``          94.7% (3,909 of 4,129 lines), limit 90%
Netlist smoke test             2 of 2 whole cases pass
``make top-fourstate``         9 of 9 ports never unknown after reset,
                               14 Ethernet frames started
Planted faults                 4 of 4 caught (in ``make test``)
=============================  ==========================================

The place-and-route figures are in ``runs/full-fourteenth/record.rst``.
``make test`` ran on the tree of ``a462b98`` applied to a clean clone of
``ccf834f``, and again through ``.ci/run`` with an empty ``HOME`` on a clean
clone of ``d21f929``, a record commit after it with the same RTL (22 of 22,
10 min).

Full-length cases
-----------------

Every case takes 10.24 Gb/s of samples (32 lanes at 400 Mb/s, 8 ASICs at
4 MS/s, 10 bits). The port load is taken over the data frames only, so a
burst from a full token bucket can read above 100%.

=========================  ======  =================  =====  ==========
Case                       Result  Port load, %       Gb/s   Latest, us
=========================  ======  =================  =====  ==========
baseline_step_full         pass    24.5/25.6/24.2     0.742  54.9      
clock_loss_ahead_full      pass    12.2/12.0/12.0     0.363  46.7      
clock_loss_behind_full     pass    12.6/12.1/12.5     0.372  44.9      
clock_loss_dead_link_full  pass    10.4/10.6/10.5     0.314  38.7      
common_mode_swing_full     pass    24.2/22.3/22.8     0.693  44.5      
count_restart_ahead_full   pass    12.2/12.2/12.2     0.366  44.4      
count_restart_behind_full  pass    13.9/13.1/13.2     0.401  44.3      
crc_errors_full            pass    105.5/106.5/105.5  3.175  194.1     
dead_link_full             pass    30.8/29.2/30.1     0.901  56.8      
full_hit_asic_full         pass    57.3/57.4/53.6     1.683  108.5     
missing_heartbeats_full    pass    34.2/33.0/34.2     1.015  59.5      
neighbour_exclusion_full   pass    25.0/23.1/22.4     0.704  44.3      
occupancy_20_full          pass    83.5/82.3/85.9     2.518  188.7     
pad_noise_full             pass    0.2/0.1/0.1        0.005  5.0       
pedestal_read_full         pass    12.7/12.6/11.2     0.364  31.5      
port_down_full             pass    82.1/51.5/84.4     2.180  153.4     
pulses_20_sigma_full       pass    33.1/33.7/34.5     1.013  58.8      
register_ports_full        pass    33.0/33.9/34.3     1.012  59.5      
register_writes_full       pass    67.2/62.9/68.6     1.987  133.6     
reset_core_full            pass    8.5/8.7/8.8        0.259  86.3      
reset_link_5_full          pass    32.5/30.7/34.4     0.977  58.8      
reset_rx_clk_0_full        pass    73.1/70.4/73.1     2.166  108.8     
reset_rx_clk_1_full        pass    69.8/69.6/73.2     2.126  105.7     
reset_rx_clk_2_full        pass    70.5/69.7/73.0     2.132  108.9     
reset_tx_clk_full          pass    35.9/38.3/36.4     1.106  108.9     
reset_word_left_full       pass    25.0/27.3/28.2     0.805  59.8      
retraining_link_full       pass    31.9/30.9/33.0     0.959  59.3      
saturated_pads_full        pass    25.0/22.4/23.5     0.709  46.2      
sustained_occupancy_full   pass    83.5/83.6/83.5     2.506  286.5     
test_injection_full        pass    47.4/47.9/47.8     1.431  114.7     
zero_pedestals_full        pass    0.2/0.2/0.2        0.005  5.0       
=========================  ======  =================  =====  ==========

The three ``reset_rx_clk`` cases carry the 10% occupancy signal of the
efficiency runs: 2.126 to 2.166 Gb/s, 69.6 to 73.2% of each port, against
the model's 2.148 Gb/s. ``sustained_occupancy_full`` runs at the 80% share
and reads 79.8/79.9/79.8% over its second half, with 11 frames sent empty
with the overflow flag where the model allows it. No frame of any case left
later than 286.5 us after its last sample, against 500 us.

The figures of every case are the same as on ``ccf834f``, where the same
checks ran from clean clones as well and all passed (31 of 31 full-length
cases, coverage 94.7%, both netlist cases, the four-state run with 14
frames). Only the routed seed 1 of ``ccf834f`` failed
(``runs/full-thirteenth/record.rst``).

Netlist and four-state run
--------------------------

=====================  ==========  =========  ========  ============
Case                   Simulated   Wall time  Packets   Latest frame
=====================  ==========  =========  ========  ============
zero_pedestals_full    1.90 ms     821 s      12 of 12  5.0 us
pulses_20_sigma_full   2.41 ms     1,068 s    91 of 91  58.8 us
=====================  ==========  =========  ========  ============

::

  heartbeats 15, Ethernet frames started 14, leds 1111, ports unknown/checked: asic_clk_out 0/20036 ...
  PASS tb_fourstate: 9 of 9 ports never unknown after reset in 130 us
  line coverage: PASS, 94.7% against the limit of 90%

Not run or not checked
----------------------

* ``make release`` as one target: its steps ran as separate targets.
* The full-length cases were started twice. The first start was stopped
  after one case, to put the sustained case, the longest, first.
* The routed design was not simulated, and no bitstream was loaded on a
  board.
