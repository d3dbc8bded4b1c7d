Full-length cases after the row release and overflow fixes
===========================================================

These runs used commit ``c1537a8`` with the changes described here, Verilator
5.046, and the testbench built with the reset defaults (``make
top-full-build``). They repeat the four cases that failed in the first
full-length record.

Suppressor overflow in ``full_hit_asic_full``
---------------------------------------------

We first ran the case on the unchanged RTL with probes on suppressor 3 and on
the frame builder's marker resolvers. It failed as before (56 packets matched,
73 wrong, 97 missing). The probes show that the first drop does not reach the
frame builder at all::

  PROBE zs3 1445925000 DROP pass sample 000014bf owed 0 room 1 pass_written 0 pass_first 0
  PROBE zs3 1445925000 OVF word sample 000014bf owed_out 0 pass_written 0 pass_first 0
  PROBE fb 1446025000 ASIC3 ovf marker 000014bf match 0 done_with 1 cur 000014bf next 000014c0
  PROBE fb 1446125000 ASIC3 ovf marker 000014bf match 0 done_with 0 cur 000014c1 next 000014c2

Pass ``0x14bf`` (sample 191 of frame ``0x3f2``) had its pass marker and 31 of
its 32 clusters in the buffer when the cluster of pad 127 became too old, so
the suppressor dropped it and wrote an overflow marker with the same sample
behind the pass's data. The suppressor unit testbench accepts such a marker,
but the frame builder had already finished ASIC 3 for that pass and compared
the marker with the next pass. It never matched, was never taken, and stayed
at the head of ASIC 3 for the rest of the run. From then on the builder took
ASIC 3 as empty in every pass, the suppressor's buffer stayed full, and from
1.5346 ms an overflow word was owed that could never be written. The probe
counted 689 dropped passes up to 2.12 ms and 6 overflow words written, none
of which marked a frame. The owed first and last words were therefore not the
first fault, but with more than two frames in an owed run they would have
left the frames between them unmarked.

The fixes:

* The frame builder takes an overflow marker that repeats the sample of the
  pass just finished as a mark of the current frame, and pops it. The pass
  does not end while such a marker is pending, so the mark lands before the
  frame closes.
* The suppressor keeps its owed words in four places, the first for the pass
  that started the run and then one per frame with the frame's latest dropped
  pass. Frames are told apart by a frame number modulo 8 that travels with
  each pass through the queue RAM, and the samples are held in distributed
  RAM. A fifth frame is reported by a simulation error. In the suppressor unit
  cases ``overflow`` and ``stall_short`` an owed run reached three places.
* The model's suppressor buffers hold 512 words, as in the RTL.

With the settings tied (``make zs-synth-tied``) one suppressor takes 1,337 LUT
equivalents, 1,473 flip-flops and 9 DP16KD, against 1,329, 1,476 and 9 before.
A first version that kept the frame's first sample number in flip-flops took
1,686 LUT equivalents and 1,737 flip-flops.

The frame builder testbench now has a pass dropped after its pass marker in
counts 100 (mid-frame) and 110 (the frame's last pass). The builder before the
fix fails on it (``count 00000064 index 0 differs from byte 8``, then every
later packet of that count unexpected).

Derandomizer rows in ``occupancy_20_full`` and ``crc_errors_full``
-------------------------------------------------------------------

The dispatcher now gives each packet entry a place in write order when it is
first loaded, marks the place done when the packet is sent or dropped, and
returns the rows of the oldest done places through the free FIFO. A frame's
ring entry still retires as before. In simulation, the dispatcher checks that
the packets of every frame return exactly the rows that its writer claimed. No
case reported a mismatch. The model now also frees space in write order.

Testbench
---------

The final report skipped the expected packets of a ``may_overflow`` frame that
arrived empty with the overflow flag by parsing the count from the packet key
with ``%h``, which reads the underscore and the index as digits
(``000003f2_17`` became ``0x3f217``). The first run after the fixes failed on
this alone::

  case full_hit_asic_full: 109 packets matched, 0 wrong or unexpected, 44 missing, 1 frames empty with overflow where allowed, ...

The count is now taken from the first eight characters of the key.

Results
-------

==============================  ==================  ==================  ==========  =========  =========
Case                            Before              After               Output      Latency    Wall time
==============================  ==================  ==================  ==========  =========  =========
``full_hit_asic_full``          FAIL 56/73/97       PASS 109/0/0        1.683 Gb/s  108.6 us   691 s
``occupancy_20_full``           FAIL 132/1/22       PASS 154/0/0        2.517 Gb/s  188.8 us   824 s
``crc_errors_full``             FAIL 161/3/101      PASS 262/0/0        3.175 Gb/s  194.8 us   911 s
==============================  ==================  ==================  ==========  =========  =========

The figures are packets matched, wrong and missing. ``occupancy_20_full`` and
``crc_errors_full`` ran with the first version of the owed words, which keeps
the frame's first sample number in flip-flops. Neither case fills a
suppressor buffer (the model's peaks are 43 and 39 words), so the owed words
are never used there. ``full_hit_asic_full`` gave the same figures on both
versions. In ``full_hit_asic_full``
frame ``0x3f2`` arrived empty with the overflow flag, which the model allows
(``may_overflow`` lists ``0x3f2`` and ``0x3f3``), and frames ``0x3f3`` to
``0x3f5`` arrived whole. With 512 words the model drops clusters of the fully
hit ASIC at every split of 64 samples, because it queues a pass of 32 clusters
(1056 words) at once, while the RTL copies a pass while the builder drains it.
The model therefore predicts the overflow of ``0x3f2`` and lists it as close to
the limit, so both outcomes are accepted.

Output is over the data frames' time, as in the first record. It includes the
buckets' initial tokens and the packets of the last frames that leave after
their frame's time, so over seven frames ``crc_errors_full`` shows more than
the three ports' line rate.

Other checks
------------

On the final RTL, ``make test`` ran with its default of six jobs while the
machine was shared, and gave 20 of 21 checks. ``top-test`` failed there on six
short cases that hit the 900 s time-out (``baseline_step``, the three
``clock_loss`` cases and both ``count_restart`` cases). Run again on two jobs
on the same build, all six passed, so the 21 short cases pass on the final
RTL, and ``top-test-bad`` still reports its wrong packet. The packing step
reported::

  Info:     Total LUT4s:     67667/83640    80%
  Info: 	              DP16KD:     197/    208    94%
  Info: 	          TRELLIS_FF:   52521/  83640    62%

which is 415 LUT4 and 107 flip-flops more than the fourth full build. The
packet dispatch models ran with ``make model`` and found no error (Packet
dispatch model check, section Results). The cycle model now offers a full release
window in any cycle in which a packet entry would be loaded.

Sustained occupancy
-------------------

``sustained_occupancy_full`` ran to its end on commit ``1d0aa5f``
(``make top-full TOP_FULL_CASES=sustained_occupancy_full``, 7,944 s) and
passes bit for bit::

  PASS sustained_occupancy_full: case sustained_occupancy_full: 4579 packets matched, 0 wrong or unexpected, 0 missing, ...
  case sustained_occupancy_full: data frame load 89.7/89.6/90.0 %, 2.693 Gb/s, second half 90.0/89.6/90.3 %
  case sustained_occupancy_full: frame latency at most 140.5 us (frame 00000426), 168 frames timed, 0 untimed, 0 over the 500 us deadline

The ports ran at 90% of line rate over 159 data frames, above the 80% that
their token buckets allow (review row R8). Over those frames the buckets could pass
at most 2.12 MB per port, and each port sent 2.28 to 2.29 MB. The cause is in
``token_bucket``: its fill flag is registered from the level of the cycle
before, so in the cycle after a take from a near-full bucket the flag still
reads full and the level is set back to full, undoing the take. A bucket that
starts full therefore never limits. The first record's 78% came from the
frames that the RTL then discarded. The bucket now clears the flag with a
take, and the case has not been rerun with that change.

Not run
-------

The other 11 full-length cases, line
coverage, the netlist smoke test, the place and route of the full image and
the efficiency run of the model were not repeated. The derived figures of the
specification (derandomizer peak at 10%) come from the efficiency run before
the change to release in write order.
