# TPC readout board image

SystemVerilog image of a readout board for gas time projection chambers. One
board reads eight 32-pad front-end ASICs over 32 LVDS lanes at 400 Mb/s,
corrects each ASIC's common mode with exclusion of hit pads and per-pad
weights, tracks pedestals, zero-suppresses with pre/post extension and cluster
merging, and sends one frame of clusters per heartbeat over three RGMII
gigabit ports. The target is an LFE5U-85F, speed grade 8, CABGA381, with an
80 MHz core, closed with Yosys and nextpnr-ecp5.

The design is described in `doc/specification.rst` and the review of the plan
and of its later changes in `doc/design_review.rst`. What is seen at the ports
and registers is specified in `doc/interface.rst`, with the timing budget of
each external interface in `doc/interface_timing.rst`. The pins are in
`doc/pin_plan.rst`, the floorplan in `doc/floorplan.rst`, the clocks and
resets in `doc/clock_plan.rst`, the clock crossings in
`doc/clock_crossings.rst`, the Python model in `doc/model.rst`, the top-level
reset tests in `doc/reset_tests.rst` and the model checking of the packet
dispatch in `doc/dispatch_check.rst`. Records of decisive runs are in `runs/`.

## Test command

    make test

`make test` runs every check in its own log under `build/` and closes with
one line `checks: N passed, M failed`: Verilator and Yosys `read_slang` lint,
the two files the Yosys lint and synthesis must refuse, the model tests
(pytest), the model's case checks, the seven unit testbenches, the top-level
testbench against the model on 45 short cases (among them a domain reset of
each clock domain and a link reset, every case also checking that no ASIC
clock phase is shorter than a core cycle and that no lane sweeps a tag record
within 800 word cycles of its link's restart), on one deliberately wrong expected
packet, on a stray byte in a gap, on transfers forced during reset that the
reset checks must catch and on a renamed dispatcher state that must stop its
build, the four status register cases (`doc/status_tests.rst`), the pin plan check and its rejected bad plans,
the planted faults of `tests/mutants.tsv`, and synthesis of the whole design
with `synth_ecp5` followed by nextpnr-ecp5 packing. `.ci/run` installs the
Python packages it needs and calls `make test`.

| Other target | What it does |
|---|---|
| `make release` | every result of a release, its steps side by side after one synthesis, each with its own log and a PASS or FAIL line in `build/release/steps.log`: `flow-full` then `cdc-check`, every full-length case, `top-coverage`, the netlist smoke test on two whole cases and `top-fourstate` |
| `make flow-full` | synthesis, place and route of the whole design on four seeds with the real constraints and the floorplan script, the report check and the placement picture |
| `make cdc-check` | routed delay of every clock pair and of the LUT RAM crossing paths against the bounds of `doc/clock_crossings.rst` |
| `make top-full` | chosen full-length cases on a testbench built with the reset defaults |
| `make top-coverage` | line coverage of the RTL over the short cases |
| `make top-netlist` | one case on the synthesized netlist |
| `make top-fourstate` | four-state run of the whole board in Icarus with register requests and a core reset, every output port checked for x or z after each reset, every frame and reply required, and three bad runs that must fail |
| `make fb-timing`, `make eth-pnr`, `make timing-pnr` | a unit placed and routed alone, out of context |
| `make eth-delayf-check` | the RGMII receive pins of port 0 with their DELAYF cells and delay controller, placed on the pin plan's pins and packed |
| `make fb-netlist` | the frame builder's netlist against its RTL in three unit scenarios, port words compared cycle by cycle |
| `make inject-top-test` | the injection case, with a wrong data packet and a wrong stored packet that must fail |
| `make model-full` | full-length model runs of every case |
| `make boundary-new`, `make boundary-new-full` | every `moved_*` case, short and full-length, at the top level (the short ones are also in `make top-test`) |
| `make status-top-test` | the four status register cases, also run by `make test` |
| `make model-efficiency` | the efficiency measurement of the model |
| `make model` | model checking of the packet dispatch with rumur (outside CI) |
| `make frames-new` | the case `reset_tx_owed` (a TX reset while frames are owed), 23 minutes long, kept out of `make test` for its length |
| `make sync-sweep` | the case `sync_loss_sweep` (64 sync losses over the eight links at eight ASIC latencies), about 500 s, kept out of `make test` for its length |

`build/` holds every output and can be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Where it stands

Release 1.1 is still commit `a462b98` (`runs/release-1.1/record.rst`), on
which nextpnr-ecp5 meets every clock with hold on all four seeds and every
release check passed. The present tree holds the work toward release 1.2,
which is not closed:

- the faults and test gaps that the known issues of 1.1 listed are fixed in
  the RTL and the model, each with a test that failed before the fix, except
  those still listed below;
- status and bring-up registers, the build commit and the RGMII receive
  delay adjustable per port through DELAYF (`doc/interface.rst`, Status
  registers);
- registered paths for the thin margins of `a462b98`;
- a smaller image. The suppressor shows its head words by bank
  (`runs/zs-lanes/record.rst`), the engine's pedestal step uses the
  multipliers and the pedestal is one bit narrower (`runs/cm-size/record.rst`),
  and the ports and lanes lose short carry chains and duplicate adders
  (`runs/port-link-area/record.rst`). After packing the image needs 75,260 of
  83,640 logic cells on `f96b14a` (90.0%), against 83,831 on `7310bb1`;
- the port choice, port enable, data slot read, sync loss, moved boundary,
  ASIC clock, port share, stored packet crossing and clock switch faults of
  review rows A16 and A24 to A30, mended in the RTL, the model and the
  documents, each with a test that failed before the mend;
- the tag sweep at a sync loss, the clock switch over a pending sync loss
  and the skew buffer's read of stale samples (review rows A31 to A33),
  mended in the RTL of `04f5d3f`, each with a test that failed before the
  mend.

On `04f5d3f` seeds 1, 3 and 4 of the whole image meet every clock with hold
and with 5% of margin: `core_clk` 86.6-91.6 MHz, `tx_clk` 132.6-140.8 MHz,
the word clock 109.7-111.7 MHz and the RGMII receive clocks 138.8-168.7 MHz.
Seed 2 misses `tx_clk` at 120.4 MHz on a path that did not change. The
release rule is met on the committed seed 1 and on seeds 3 and 4, and the
crossing check passes on the four routed results with 2.08 ns of least
margin (`runs/full-twentieth/record.rst`). The logic, constraints and
floorplan are unchanged after `04f5d3f` (`7fe0544` adds a lint comment).
Line coverage reaches 95.2%, the netlist smoke test passes on its netlist,
the four-state run passes, and 42 of the 44 full-length cases of `make
release` pass. These steps were run one by one rather than as one release
run, and `sustained_occupancy_full` and `ports_down_dead_link_full` were not
rerun on this RTL, so release 1.2 is not closed.

Routed figures, from ten commits placed and routed on four seeds each, all
with hold met (the crossing check was not run on `f5ea738`):

| Commit | `core_clk` (80 MHz) | `tx_clk` (125 MHz) | Other clocks | Record |
|---|---|---|---|---|
| `892d97a` | 79.1 / 87.2 / 81.6 / 74.1 | 121.7 / 116.5 / 119.0 / 112.3 | met | `runs/full-eighth/record.rst` |
| `8bbe65e` | 83.6 / 88.4 / 91.1 / 92.6 | 104.0 / 105.8 / 113.9 / 122.4 | `rgmii_rxc[0]` 120.9 on seed 3, the rest met | `runs/full-ninth/record.rst` |
| `4ce8692` | 83.6 / 90.4 / 88.7 / 89.2 | 109.7 / 120.3 / 122.9 / 101.1 | `rgmii_rxc[2]` 121.7 on seed 2, the rest met | `runs/full-tenth/record.rst` |
| `27dfe5f` | 85.1 / 88.3 / 87.9 / 91.7 | 118.7 / **125.7** / 116.7 / **128.1** | `rgmii_rxc[0]` 117.7 on seed 3 and 116.6 on seed 4, the rest met | `runs/full-eleventh/record.rst` |
| `5c35363` | 91.9 / 95.1 / 85.1 / 90.8 | 119.3 / **132.1** / **131.3** / **132.6** | `rgmii_rxc[0]` 119.1 on seed 3, the rest met | `runs/full-twelfth/record.rst` |
| `ccf834f` | 87.7 / 84.4 / 86.3 / 84.2 | 121.8 / **129.3** / **130.1** / **135.7** | met | `runs/full-thirteenth/record.rst` |
| `a462b98` | **85.2 / 88.5 / 90.0 / 80.2** | **135.6 / 138.2 / 137.2 / 133.5** | met, word clock 103.8-115.0, `rgmii_rxc[0..2]` 133.8-168.9 | `runs/full-fourteenth/record.rst` |
| `b453b6b` | not placed | not placed | not placed | `runs/full-fifteenth/record.rst` |
| `f96b14a` | not placed | not placed | not placed | `runs/full-sixteenth/record.rst` |
| `f5ea738` | 74.4 / 90.3 / 94.4 / 91.8 | 124.2 / 121.5 / **127.1** / 122.7 | met, word clock 113.4-121.9, `rgmii_rxc[0..2]` 134.6-168.4 | `runs/full-eighteenth/record.rst` |
| `b447e5e` | **95.2 / 88.4 / 87.7 / 95.1** | 129.1 / 129.2 / **135.0 / 135.2** | met, word clock 111.2-119.7, `rgmii_rxc[0..2]` 135.0-174.4 | `runs/full-nineteenth/record.rst` |
| `04f5d3f` | **91.6 / 92.5 / 86.6 / 89.9** | **140.8** / 120.4 / **137.4 / 132.6** | met, word clock 109.7-115.2, `rgmii_rxc[0..2]` 138.8-168.7 | `runs/full-twentieth/record.rst` |

## Status

Figures name their commit. `make release` ran on `f96b14a` and failed on its place-and-route step; every other step passed (`runs/release-run-3/record.rst`). Its steps were run one by one on the RTL of `b447e5e` (`runs/full-nineteenth/record.rst`) and again on that of `04f5d3f`: the flow and crossing check, coverage, the netlist smoke test, the four-state run and 42 of the 44 full-length cases (`runs/full-twentieth/record.rst`).

| Item | State | Evidence |
|---|---|---|
| Specification, review of the plan (R1-R9, P1-P6) and of its later changes (A1-A33) | written; A9 to A17 reviewed the three changes of this revision before their RTL, A20 to A22 the tail rule of A18 before its RTL | `doc/specification.rst`, `doc/design_review.rst` |
| Interface specification and interface timing budgets | written, with the status registers, the receive delay and the outcomes of domain resets | `doc/interface.rst`, `doc/interface_timing.rst`, `doc/status_tests.rst` |
| Clock and reset plan, crossing list | written; crossings X62 to X75 added, X3 retired | `doc/clock_plan.rst`, `doc/clock_crossings.rst` |
| Bit-exact model, 52 short cases, 45 of them with full-length versions | `make model-cases` passes on `7fe0544` | `doc/model.rst`, `tests/cases/` |
| Model tests | 350 pass and 3 fail as strict expected failures on `7fe0544` | `make model-test` |
| Efficiency, 5 sigma swing, pulses at 20 sigma | met: 100.00% of pulse samples kept, 0.000% of noise-only samples, `ccf834f` | `runs/efficiency/record.rst` |
| Output at 10% occupancy, model | 2.148 Gb/s on the wire, 71.6% port load, `ccf834f` | `runs/efficiency/record.rst` |
| `make test` | 27 of 27 checks through `.ci/run` on `146b425` in a clean clone with an empty HOME and 15 jobs, 1,086 s (on `7fe0544` partly beside a place-and-route run, 1,118 s); the three tail tests run as strict expected failures | `build/checks.log` (not committed) |
| Status registers and receive delay at the top level | 4 of 4 cases pass on `0008f25` (no RTL change after it), failing before on `8bcd520` | `runs/status-tests/record.rst` |
| Lost and dropped frames | builder runs `span-marker`, `release-timing`, `release-early-loss`, `tx-reset-crowded`, `owed-restarts` and `tight-after-outage` pass, each failing before its fix, `owed-takeover` passes and fails on a copy without the take-over's count, and every builder run checks counters 62 and 63 against the wire; `reset_tx_owed` matches every packet and its one expected reply with no frame later than 494.1 us on `13caa2a` (model numbering fixed) and 494.3 us on `a2d39e3` (release margin), each run on its own branch | `runs/loss-strobe`, `runs/frames-release`, `runs/owed-runs`, `runs/model-boundaries`, `runs/late-empty-frames` |
| Board-started resets block their crossings | the reset cases pass with no far edge granted, 12 and 2 violations before | `runs/reset-blocking/record.rst` |
| Moved boundary under data | `moved_ahead`, `moved_retrain`, `moved_behind`, `moved_behind_crc` and `moved_behind_step` pass at the top level and in full length on the tail rule's branch (`5fbf77a`); `moved_behind` and `moved_behind_step` fail without it | `runs/moved-behind/record.rst`, `runs/boundary-new/record.rst` |
| Checks that must fail | lint and synthesis refuse an implicit and an undriven net, the wire check a stray byte, the trace a renamed state, the four-state run a board that sends too few frames | `runs/check-faults/record.rst`, `runs/top-fourstate/record.rst` |
| Full-length cases at the top level | on `b447e5e`, 38 of the 41 cases of `make release` then (all but `reset_tx_owed_full`) pass bit for bit; `moved_close_full` and `clock_loss_early_full` failed on the testbench's run end and the stimulus's stop phase, and pass after `51ad9a6` and `3c76fc4` with the five other clock-loss cases; `ports_down_dead_link_full` (52 ms simulated) was stopped unfinished. On the RTL of `04f5d3f` the three new cases `sync_loss_sweep_full`, `switch_after_loss_full` and `moved_close_repeat_full` pass on `0a8edd9`, and the 39 other cases of `make release` but `sustained_occupancy_full` and `ports_down_dead_link_full` pass bit for bit on `146b425` | `runs/full-nineteenth/record.rst`, `runs/full-twentieth/record.rst` |
| Sync loss sweep, clock switch over a pending loss, skew buffer read of stale samples (A31-A33) | mended in `04f5d3f`; `sync_loss_sweep`, `switch_after_loss` and `moved_close_repeat` fail before the mend (three packets wrong, a wrong invalid-link mask, the RAM check) and pass after it, and the testbench's sweep check, run in every case, stops `sync_loss_position` and `retraining_link` before it | `runs/full-twentieth/record.rst` |
| Input rate, output at 10% occupancy, sustained load, deadline | 10.24 Gb/s in, 2.126-2.166 Gb/s out on `f96b14a`; on `b447e5e` `sustained_occupancy_full` loads the ports 79.7-79.9% over its second half at a share of 204/256, with 12 frames sent empty where allowed and no frame later than 285.6 us | `runs/release-run-3/record.rst`, `runs/full-nineteenth/record.rst` |
| Line coverage, netlist smoke test | 95.2% (4,638 of 4,871 lines) on `7fe0544`, the 45 short cases passing in the coverage build; `zero_pedestals_full` and `pulses_20_sigma_full` whole on the netlist of `04f5d3f` | `runs/full-twentieth/record.rst` |
| Four-state run of the whole board (Icarus) | passes on `7fe0544` with 23 of 23 frames, the replies and a core reset, and its three bad runs fail | `runs/full-twentieth/record.rst` |
| Planted faults | 4 of 4 caught within `make test` | `tests/mutants.tsv`, `make mutants` |
| Pin plan from the Trellis database, with check | done, 7 bad plans rejected | `doc/pin_plan.rst` |
| Whole design fits | packs: 76,789 of 83,640 logic cells (91.8%), 55,707 flip-flops and 198 of 208 block RAMs on `04f5d3f`, and places and routes | `runs/full-twentieth/record.rst` |
| Every clock met with hold, release rule | rule met on `04f5d3f`: every clock with hold on the committed seed 1 and on seeds 3 and 4; seed 2 misses `tx_clk` (120.4 MHz) with hold met | `runs/full-twentieth/record.rst` |
| Crossings bounded in the routed delays | `make cdc-check` passes on the four seeds of `04f5d3f`, least margin 2.08 ns, and `make cdc-check-bad` rejects each of its 17 bad inputs | `runs/full-twentieth/record.rst` |
| Margin of 5% on every clock and seed | met on seeds 1, 3 and 4 of `04f5d3f`; not on seed 2, which misses `tx_clk` | `runs/full-twentieth/record.rst` |

Out-of-context timing of each unit alone, LFE5U-85F grade 8 (aim a third
above the clock). The runs were made on the commit named, most of them on
the unit's own branch of work before it was merged:

| Unit | Clock | Achieved | Run |
|---|---|---|---|
| Common-mode engine | 80 MHz | 140.9 / 137.9 MHz, seeds 1 and 2, with the pedestal step on multipliers | `make cm-ooc`, `runs/cm-size/record.rst` |
| Zero suppressor | 80 MHz | 114.6 / 111.1 MHz, seeds 1 and 2 | `make zs-pnr`, `767f93f`, `runs/loss-strobe/record.rst` |
| Link receiver | 100 MHz | 158.1 / 142.9 / 150.8 MHz, seeds 1 to 3 (`267ec11`); 146.7 / 147.5 MHz with the record epoch (`e52ae5d`) | `make link-pnr`, `runs/link-size/record.rst`, `runs/boundary-new/record.rst` |
| Frame builder, core side | 80 MHz | 106.4 / 108.2 / 104.4 MHz (`ad17e33`); 92.7 / 105.1 / 102.4 MHz (`767f93f`); aim 106.7 MHz | `make fb-timing`, `runs/owed-runs/record.rst`, `runs/loss-strobe/record.rst` |
| Frame builder, TX side | 125 MHz | 141.7 / 139.4 / 145.1 MHz (`ad17e33`); 152.1 MHz seed 1 (`3a24e18`); aim 166.7 MHz missed | `make fb-timing`, `runs/owed-runs/record.rst`, `runs/frames-release/record.rst` |
| Ethernet port | 125 MHz TX and RX | TX 165.5 MHz (aim 166.7 missed), RX 185.1 MHz, seed 1 | `make eth-pnr`, `b447e5e` |
| Timing core | 80 MHz | 113.6 MHz, seed 1 (`246d147` and `04f5d3f`) | `make timing-pnr` |
| Register block, injectors and status unit | 80 / 125 / 100 MHz | 121.7 / 261.0 / 189.8 MHz, seed 1 | `make inject-pnr`, `5add8c7` |

## Known issues

Misses and parts not built:

- Release 1.2 is not closed: `make release` was not run as one run,
  `sustained_occupancy_full` and `ports_down_dead_link_full` were not rerun
  on the RTL of `04f5d3f` (the second was stopped unfinished on `b447e5e`,
  and `reset_tx_owed_full` was not run there either), and seed 2 of
  `04f5d3f` misses `tx_clk` at 120.4 MHz on the dispatcher's TX store fill
  count, a path that met on the three other seeds
  (`runs/full-twentieth/record.rst`).
- `sync_loss_sweep` (about 500 s) runs in `make sync-sweep` and in its
  full-length version in `make release`, not in `make test`, to keep CI near
  its aim; `make test` checks the sweep rule in every case instead.
- Three model tests of the tail rule fail since the setup writes load at the
  second boundary, because the skew window and period they set are not yet in
  force at their moves. They are kept as strict expected failures
  (`test_tail_at_the_widest_window`, `test_tail_of_two_close_moves[3]` and
  `[7]`), and the tail rule at those windows is shown by `tb_sequencer_tail`
  alone.
- Out of context, the frame builder misses its aims (table above) on the
  dispatcher's candidate logic and on routing-bound write-side paths, and the
  Ethernet transmitter reaches 165.5 MHz against 166.7 MHz on `b447e5e`.
- The tail rule of review rows A18 and A20 has no top-level case with two
  close moves, because the top-level testbench cannot set the skew window.
  Only the sequencer testbench and the model tests cover that case.
- The model now loads a setting written before the first boundary at the
  second one, as the board does, so frame 1001 of a case at `HB_PERIOD` 32
  or 16 starts at sample 64 on both sides. `reset_tx_owed` times its frames
  from the right samples, and `short_frames_link_loss` (in `make top-test`)
  checks a link's loss and rejoin at `HB_PERIOD` 16. No case changes a
  setting during the training time after a clock switch, and the
  full-length cases were not rerun after the change
  (`runs/model-boundaries/record.rst`).
- `LINK_RESET`, the clock switch and the word clock domains are not
  sequenced by the reset blocking, and settings copies, toggles and status
  synchronizers into a domain are not blocked. The strict reset checks judge
  the four crossing FIFOs and the request path only, and not how late an
  unblock comes.
- CI time: `.ci/run` took 1,086 s on `146b425` in a clean clone with an
  empty HOME and 15 jobs, close to the aim of 20 minutes, and `top-test`
  alone 1,031 s of it. Under load the long short cases (`baseline_step`, the
  clock-loss and count-restart cases, `status_clock_loss`) can reach their
  900 s time-out.
- The floorplan anchors block RAMs, multipliers and the reset copies but
  holds no other cell to a region, because both placers of nextpnr-ecp5
  0.11.1 stall or stop with regions (`doc/floorplan.rst`).
- The main PLLs run their VCO at 400 MHz, the data sheet minimum, because
  200 and 80 MHz share only 400 and 800 MHz, each at a limit of the range
  (`doc/clock_plan.rst`).
- One CLKDIVF makes the word clock of both sides, and its skew to the far
  side's edge clock is bounded nowhere (`runs/clocking-dividers/record.rst`).
- The RGMII receive delay now resets to 90 DELAYF steps and can be set per
  port by `RX_DELAY`, but the step of 25 ps and the clock insertion are
  assumed and must be measured on a board.

Weaknesses found by the work:

- The tag sweep and skew buffer faults of review rows A31 and A33 showed in
  packets only at some ASIC latencies, so `sync_loss_sweep` and
  `moved_close_repeat` spread the latencies over eight word-clock cycles,
  and the testbench checks the sweep rule at every sync loss.
- A clock switch takes every link out of service `SWITCH_SAMPLES` (7)
  samples before it, so samples received before the switch are dropped
  (review row A30). The 7 rests on a 50 ns estimate of the core
  synchronizer. A change of numbering between a loss and its read can
  misplace the modulo-64 compare, and the model's look-ahead assumes regular
  samples in the 7 before a switch. The model takes the switch 275 ns after
  the first missing reference edge, while the board's pulse comes 225 to
  262.5 ns after it by the oscillator's phase, so a stop less than about
  50 ns before a sample start can put the two in different samples. The
  cases stop the reference 100 ns into a sample; with the stop on a sample
  start `clock_loss_early_full` lost one sample more on the board.
- A core reset stops the ASIC clocks low but can cut a command short. The
  ASIC fills the rest with idle zeros, and some cut commands pass its parity
  check (a broadcast SYNC can become tag 0). The RGMII data and control
  output cells still take the asynchronous `tx_clk` reset.
- The model does not know `PORT_ENABLE`, so `port_enable_stream` relies on
  the port left on carrying the load alone, and 4 of its 20 writes land
  while a packet streams. `port_turn_balance` catches the port choice only
  when the large packets follow a port 1 packet. The Murphi models of the
  dispatch have no enable bit and no rotation. The status request schedule
  check does not see clashes at `HB_PERIOD` 16, and its fixed 2 us
  allowance can judge a request of more than 45 commands late.
- Status coherence rests on the handshake design and the 25 ns crossing
  bound; the testbench cannot show metastability. After an eye choice that
  finds no clean run, `LANE_STATUS` shows width 0 with the previous delay. A
  lane that locks late after retraining keeps an eye as narrow as 15
  settings, because the hunt does not restart at setting 0. Clamping with
  bit 31 set and the slip right after `LINK_RESET` have no test.
- Loss strobes name frames modulo 128 and rest on the bound of 81 frames per
  span (specification, Zero suppressor), which no run reaches. The suppressor
  and the builder count frame starts each on their own from a core reset,
  and the clearing of the loss bits after reset relies on the first frame
  being taken up after 128 cycles, guarded by a simulation error only.
- The release check stops `RELEASE_MARGIN` (14.6 us) short of the deadline,
  because the ports take whole packets and the dispatcher hands out
  header-only packets slower than three ports send them (review row A23).
  A data frame behind 124 header-only packets used 6.2 us of it, but no run
  places a packet at the largest payload limit behind such a run. The model
  ends its release check at the same point, and the rechecks after a port
  loss keep the deadline itself (`runs/late-empty-frames/record.rst`).
- The model rechecks every waiting frame at a port loss, while the RTL
  rechecks a queued frame when it is taken in, so frames near the limit can
  differ. The release check uses the exact time left and the recheck the
  deadline rounded to 256 ns. A new port share reaches the buckets at the
  check, not at the intake. The release check has no Murphi model.
- Owed runs: a second TX reset before the first one's owed counts leave can
  mark counts that never reached the TX side as cancelled; if the table of
  handed frames overflows, a TX reset loses the frames committed since (a
  simulation error reports it); the model may keep the gap flag on owed gap
  frames where the RTL drops it. Cancel packets are checked in the builder
  run only. The descriptor has no spare bit, so a cancel is coded as restart
  and gap together.
- The model takes a timing message at the nearest sample, while the RTL
  stretches the last sample for a message up to 18 core cycles late.
- At a loss-of-lock core reset the ARP handshake has a narrow race, not
  proven safe. A stored send whose port never comes up waits, and holds
  later sends, as the specification says.
- Yosys reads a variable that is never assigned as a constant x, so only the
  Verilator lint catches it. The dispatch cycle model's deadlock run has no
  empty frames. The four-state run resets the core domain only and does not
  compare packet contents. The reset checks name `DOMAIN_RESET` bits by
  number.
- `make zs-equiv` passes on seeds 1 to 4, but about 10% of words, between a
  parting at an owed word and the next drain, are compared with nothing, and
  it is not part of `make test` (`runs/loss-strobe/record.rst`).
- A done count more than 2^14 ticks behind is taken to show no pass as done,
  which holds because a prefetch that runs empty refreshes its count and a
  suppressor finishes every pass within its age limit of 126 samples.
- A frame's time left can be up to 1.6 us short, from the 256 ns rounding of
  the deadline stamps on each side of the crossing.
- After a clock return, a tick whose first message lands within one core
  cycle of the free-running grid stays one cycle from its specified place
  until a larger move (stated in the specification).
- The model's port, buffer and deadline timing is approximate, and decisions
  within 10% of a limit are listed as may-overflow.
- A packet sent ahead of an older one keeps its derandomizer rows until the
  older one is done, and at most 32 packets can lie between the oldest held
  and the newest handed out.
- The efficiency result depends on the assumed pulse shape. A CR-RC2 shaper
  needs `POST_SAMPLES` = 5 to keep 99%.
- The 2.1 Gb/s output figure holds for clusters of 10 samples; isolated
  20 sigma pulses give 2.269 Gb/s (75.6% load).
