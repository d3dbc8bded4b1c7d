Efficiency and output bandwidth
===============================

We measured the physics targets and the output figures with the bit-exact
model, and ran every full-length scenario through it.

* ``make model-efficiency`` (``PYTHONPATH=model python3 -m tpcmodel.efficiency
  build/model/efficiency``), 307 s on one core.
* ``make model-full``, the 17 full-length cases of ``tests/cases``.
* Both ran on the working tree on top of 26de69e. HEAD moved to da53016 during
  the runs, and that commit changes no file that the model reads.

Pulses and noise
----------------

Eight ASICs ran for 40,000 samples with default settings, 2 counts of pad
noise, a common mode of 5 sigma RMS (10 counts per sample and ASIC) and
pickup weights of 1.0 with a spread of 0.05. Pulses peak at 20 sigma
(40 counts). The first 1024 samples are not counted.

* A pulse sample is a sample in which the injected pulse is at least 1 sigma.
* A noise-only sample has no pulse signal within ``POST_SAMPLES`` before it or
  ``PRE_SAMPLES`` after it.

==============================  ======  =======  =============  ==========  ===========
Pulses                          Post    Pulse    Pulse samples  Noise-only  Noise-only
                                        samples  kept           samples     kept
==============================  ======  =======  =============  ==========  ===========
CR-RC4, peak after 2 samples    3       98,863   100.00%        9,166,457   0.000%
same, 0.0143 per pad-sample     3       688,021  100.00%        6,406,978   0.000%
CR-RC2, peak after 2 samples    3       145,190  93.45%         9,166,457   0.000%
CR-RC2, peak after 2 samples    5       145,190  100.00%        9,129,718   0.000%
==============================  ======  =======  =============  ==========  ===========

The targets (at least 99% of pulse samples, under 1% of noise-only samples)
are met for the semi-Gaussian pulse that we take as the ASIC's shape, also at
10% occupancy. Samples with no pulse signal at all, which include the
extension samples just before a pulse, are kept at 0.19% (0.0020 pulses per
pad and sample) and 1.33% (0.0143). No noise sample crossed the threshold of
20 counts, which is about 9.5 times the noise after correction.

The target depends on the pulse tail. A CR-RC2 shaper with the same peaking
time stays above 1 sigma for 7.5 samples after the start, three samples past
the last hit, and ``POST_SAMPLES`` = 3 then loses 6.5% of the pulse samples.
With a slower shaper ``POST_SAMPLES`` must be 5.

Neighbour exclusion
-------------------

We reran ``make model-efficiency`` with ``NEIGHBOUR_EXCLUSION`` at its
default of 1, which leaves both neighbours of every previous hit out of the
estimate. It took 259 s on one core. The pulse figures above did not move at
the precision shown, and no noise sample crossed the threshold.

==================================  ============  ============
Figure                              Exclusion 0   Exclusion 1
==================================  ============  ============
Pulse samples kept, CR-RC4          100.00%       100.00%
Noise-only samples kept, CR-RC4     0.000%        0.000%
Zero-signal samples kept, 0.0020    0.19%         0.19%
Zero-signal samples kept, 0.0143    1.33%         1.33%
Pulse samples kept, CR-RC2, post 5  100.00%       100.00%
Output on the wire at 10%           2.147 Gb/s    2.148 Gb/s
Port load at 10%                    71.6%         71.6%
==================================  ============  ============

The column for exclusion 0 is the earlier run of this record. The other
tables of this record are from that run as well, apart from the wire and
load figures above, and we did not rerun ``make model-full``.

Rerun with the model's port choice
----------------------------------

We reran ``make model-efficiency`` on commit ``ccf834f``, whose model skips a
port short of tokens and charges tokens at hand-over (since ``1babc97``). It
took 109 s on one core. The pulse and noise figures are those of the tables
above to the precision shown. The output figures moved as follows:

====================================  ============  ==============
Figure                                Earlier run   ``ccf834f``
====================================  ============  ==============
Output on the wire at 10%             2.147 Gb/s    2.148 Gb/s
Port load at 10%                      71.6%         71.6%
Output, clusters of 7.6               2.269 Gb/s    2.269 Gb/s
Sustained 10.8%, second half          77.4%         77.3%
Sustained 12.0%, second half          80.2%         80.2%
Sustained 12.0%, overflowed frames    6 of 199      5 of 199
Longest period without overflow       1216          1216
====================================  ============  ==============

The tables below are from the earlier run.

Output at 10% occupancy
-----------------------

Board runs used full settings with one heartbeat of training and 11 data
frames of 512 samples. The figures count the data frames only.

=================================  ==================  ===================
Figure                             Clusters of 10.1    Clusters of 7.6
=================================  ==================  ===================
Samples kept                       10.02%              9.74%
Output on the wire                 2.147 Gb/s          2.269 Gb/s
Port load                          71.6%               75.6%
Frame size, mean and largest       32.1 and 33.4 KB    33.9 and 35.2 KB
Derandomizer, peak and mean        36.3 and 27.5 KB    38.5 and 29.1 KB
Suppressor buffer peak             36 words            41 words
Smallest deadline slack            400 us              395 us
=================================  ==================  ===================

The 2.1 Gb/s of the requirements holds for a mean cluster of 10 samples,
which we get from pulses that peak four samples after their start.
Isolated 20 sigma pulses give clusters of 7.6 samples, and the header and
padding overhead then raises the output by 6% at the same occupancy.

The derandomizer limits the heartbeat period. At 10% a frame takes about
64 bytes per sample, so 80 KB holds about 1280 samples, and the previous frame has
left before the next one closes.

=========  ==========  ===============  ==================  ========
Period     Occupancy   Largest frame    Derandomizer peak   Overflow
=========  ==========  ===============  ==================  ========
512        9.9%        33.2 KB          36.2 KB             0 of 5
1024       9.8%        64.9 KB          67.2 KB             0 of 5
1152       9.9%        71.5 KB          74.3 KB             0 of 5
1216       9.9%        76.4 KB          78.9 KB             0 of 5
1280       9.9%        80.9 KB          80.0 KB             2 of 5
=========  ==========  ===============  ==================  ========

The longest period without overflow at 10% is therefore 1216 samples
(304 us).

Sustained occupancy
-------------------

The token buckets allow 205/256 of line rate, 2.402 Gb/s on the three ports.
Scaling the 10% run gives a limit of 10.02% x 0.8008 / 0.7157 = 11.2% of
samples kept. The buckets start with 240 KB of credit, so we ran 199 frames
(25.5 ms) and read the load over the second half.

==========  ==============  ====================  ========================
Occupancy   Load, all run   Load, second half     Overflowed frames
==========  ==============  ====================  ========================
10.8%       77.2%           77.4%                 0 of 199
12.0%       82.6%           80.2%                 6 of 199
12.55%      (case)          79.9%                 11 of 168
==========  ==============  ====================  ========================

The last row is ``sustained_occupancy_full``. Frames that do not fit are sent
empty with the overflow flag, and the load settles at the token share. The
second-half load of the 12.0% run is 0.14% over the share because the window
starts before the buckets have spent all their credit.

Pedestal recovery
-----------------

The first full run of ``baseline_step_full`` showed that none of the eight
stepped pads recovered within 3840 samples. A trace of pad 40 read, 4200
samples after the step, a corrected value of 23, ``hit_run`` 10 and a pedestal
of 108.8 counts against a true 133.3. The stuck-pad tracking had moved the
pedestal by 5 counts, and then a noise dip cleared ``hit_run``. Tracking needs
1024 hits in a row, which no longer happens once a dip comes every few dozen
samples, and the pad stayed a hit.

We changed ``hit_run`` to count down on a sample without a hit instead of
clearing. The pad then keeps tracking until it is well below threshold.

==============================  ==========================  =====================
Rule                            Recovery after a 30-count   Case
                                step, samples
==============================  ==========================  =====================
``hit_run`` cleared             never (over 3840)           ``baseline_step_full``
``hit_run`` counts down         3328 to 3584                ``baseline_step_full``
counts down, STUCK_LIMIT 256    2560 to 2816                same, one-off
==============================  ==========================  =====================

Recovery here is the end of the last block of 256 samples with more than 5%
hits. The specification states under 3000 samples, which ignores noise. With
2 counts of noise the arithmetic gives 1024 + 4096 ln(30 / 15.3), about 3800
samples, and the default ``STUCK_LIMIT`` misses the stated time. A limit of
256 meets it.

Full-length cases
-----------------

All 17 cases ran. Only ``sustained_occupancy_full`` has overflowed frames
(11), and 29 of its frames are within 10% of a limit and listed under
``may_overflow``. ``full_hit_asic_full`` (one ASIC saturated for a frame, the
others at 10%) peaks at 67.7 KB in the derandomizer and 1073 of 1536 words in
a suppressor buffer, and ``occupancy_20_full`` at 64.2 KB. No case has free
counts.

Not checked
-----------

* None of these figures has been compared with the RTL. The port, buffer and
  deadline timing is a model, and the RTL figures may differ by a few cycles.
* The cancel packet, the count-restart rule and the first-message time-out
  are not exercised by any case.
* The pulse shape is our assumption. The ASIC's real shaping decides whether
  ``POST_SAMPLES`` = 3 is enough.
