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
testbench against the model on 31 short cases (among them a domain reset of
each clock domain and a link reset), on one deliberately wrong expected
packet, on a stray byte in a gap, on transfers forced during reset that the
reset checks must catch and on a renamed dispatcher state that must stop its
build, the four status register cases (`doc/status_tests.rst`), the pin plan check and its rejected bad plans,
the planted faults of `tests/mutants.tsv`, and synthesis of the whole design
with `synth_ecp5` followed by nextpnr-ecp5 packing. `.ci/run` installs the
Python packages it needs and calls `make test`.

| Other target | What it does |
|---|---|
| `make release` | every result of a release, one step after another: `flow-full`, `cdc-check`, every full-length case, `top-coverage`, the netlist smoke test on two whole cases and `top-fourstate` |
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
| `make boundary-new`, `make boundary-new-full` | `moved_behind`, short and full-length, at the top level (fails on review row A18) |
| `make model-efficiency` | the efficiency measurement of the model |
| `make model` | model checking of the packet dispatch with rumur (outside CI) |
| `make frames-new` | the directed runs of lost and dropped frames (`runs/frames-new/record.rst`), which fail on this RTL and stay out of `make test` |

`build/` holds every output and can be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Where it stands

Release 1.1 is commit `a462b98` (`runs/release-1.1/record.rst`). On it the
release rule is met: nextpnr-ecp5 meets every clock with hold on all four
seeds, the committed seed 1 included, and every bitstream packs. Every
release check ran on that commit from clean clones and passed. The resource
use is still above the requirements' estimate (Known issues).

The routed figures come from seven commits placed and routed on four seeds
each in this order, all with hold met and every routed clock pair within its
crossing bound:

| Commit | `core_clk` (80 MHz) | `tx_clk` (125 MHz) | Other clocks | Record |
|---|---|---|---|---|
| `892d97a` | 79.1 / 87.2 / 81.6 / 74.1 | 121.7 / 116.5 / 119.0 / 112.3 | met | `runs/full-eighth/record.rst` |
| `8bbe65e` | 83.6 / 88.4 / 91.1 / 92.6 | 104.0 / 105.8 / 113.9 / 122.4 | `rgmii_rxc[0]` 120.9 on seed 3, the rest met | `runs/full-ninth/record.rst` |
| `4ce8692` | 83.6 / 90.4 / 88.7 / 89.2 | 109.7 / 120.3 / 122.9 / 101.1 | `rgmii_rxc[2]` 121.7 on seed 2, the rest met | `runs/full-tenth/record.rst` |
| `27dfe5f` | 85.1 / 88.3 / 87.9 / 91.7 | 118.7 / **125.7** / 116.7 / **128.1** | `rgmii_rxc[0]` 117.7 on seed 3 and 116.6 on seed 4, the rest met | `runs/full-eleventh/record.rst` |
| `5c35363` | 91.9 / 95.1 / 85.1 / 90.8 | 119.3 / **132.1** / **131.3** / **132.6** | `rgmii_rxc[0]` 119.1 on seed 3, the rest met | `runs/full-twelfth/record.rst` |
| `ccf834f` | 87.7 / 84.4 / 86.3 / 84.2 | 121.8 / **129.3** / **130.1** / **135.7** | met | `runs/full-thirteenth/record.rst` |
| `a462b98` | **85.2 / 88.5 / 90.0 / 80.2** | **135.6 / 138.2 / 137.2 / 133.5** | met, `rgmii_rxc[0..2]` 133.8-168.9 | `runs/full-fourteenth/record.rst` |

The last two commits took the two failing paths of `5c35363` and the one of
`ccf834f` off the critical list:

- the Ethernet receiver takes its preamble, SFD and status compares
  registered from the pin stage, and `rgmii_rxc[0]` went from 119.1-140.0
  to 128.3-151.3 MHz;
- the dispatcher starts the release check a cycle after the intake step,
  compares the stream end a word ahead, takes the store write into its
  level from a register, gives the free FIFO push a registered owed flag and
  registers each port's filling flag;
- the crossing FIFO's full and empty flags no longer take the reset net as
  data.

The margins left are thin on `core_clk` on seed 4 (80.2 MHz, the engine's
pad table read and write in one cycle) and on the word clock on seed 2
(103.8 MHz, the bit-slip word).

## Status

Figures name their commit. Those of the release commit `a462b98` come from
`runs/release-1.1/record.rst` and `runs/full-fourteenth/record.rst`.

| Item | State | Evidence |
|---|---|---|
| Specification, review table of the plan (R1-R9, P1-P6) and of its later changes (A1-A8) | written; A1-A4, A7 and A8 fixed | `doc/specification.rst`, `doc/design_review.rst` |
| Interface specification and interface timing budgets | written; every budget has margin on its assumed figures, RGMII receive within its assumed range of clock insertion only | `doc/interface.rst`, `doc/interface_timing.rst` |
| Clock and reset plan | written | `doc/clock_plan.rst` |
| Bit-exact model, 31 cases in short and full versions | done; `make model-cases` passes | `doc/model.rst`, `tests/cases/` |
| Model tests | 281 pass on `9c67b27` | `make model-test` |
| Bit-exact model, 35 cases in short and full versions | done; `make model-cases` passes; `moved_behind` fails at the top level (review row A18) | `doc/model.rst`, `tests/cases/` |
| Model tests | 280 pass on `666b8b6` | `make model-test` |
| Efficiency, 5 sigma swing, pulses at 20 sigma | met: 100.00% of pulse samples kept, 0.000% of noise-only samples, rerun on `ccf834f` with the model's port choice | `runs/efficiency/record.rst` |
| Output at 10% occupancy, model | 2.148 Gb/s on the wire, 71.6% port load, `ccf834f` | `runs/efficiency/record.rst` |
| `make test` | 22 of 22 checks, 31 of 31 short top-level cases, on the tree of `a462b98` and on `ccf834f`; through `.ci/run` in a clean clone with an empty `HOME` on `d21f929`, which holds the RTL of `a462b98` (10 min) | `runs/release-1.1/record.rst` |
| Full-length cases at the top level | 31 of 31 pass bit for bit on `a462b98` and on `ccf834f`; the three moved-boundary cases added since were not run | `runs/release-1.1/record.rst` |
| Input rate | 10.24 Gb/s of samples on every full-length case (32 lanes at 400 Mb/s, 8 ASICs at 4 MS/s, 10 bits), `a462b98` | `runs/release-1.1/record.rst` |
| Output at 10% occupancy, RTL | 2.126-2.166 Gb/s, 69.6-73.2% of each port, `a462b98` | `runs/release-1.1/record.rst` |
| Sustained load at the 80% share | 79.8/79.9/79.8% over the second half, `a462b98` | `runs/release-1.1/record.rst` |
| Frame deadline of 500 us | no frame later than 286.5 us in the 31 full-length cases of `a462b98` | `runs/release-1.1/record.rst` |
| Line coverage of the RTL by the top-level testbench | 94.7% (3,909 of 4,129 lines) over the 31 short cases of `a462b98`, target 90% | `runs/release-1.1/record.rst` |
| Smoke test on the synthesized netlist | passes on two whole full-length cases of `a462b98` | `runs/release-1.1/record.rst` |
| Four-state run of the whole board (Icarus) | no unknown on any of the 9 output ports after reset, 130 us, 14 Ethernet frames started, on `a462b98` | `runs/release-1.1/record.rst` |
| Domain resets at the top level | each domain reset alone through `DOMAIN_RESET` in mid-traffic and compared with the model, `reset_rx_clk_1` included | `doc/reset_tests.rst`, `runs/top-resets/record.rst`, `runs/eth-reply/record.rst` |
| Planted faults | 4 of 4 caught, `a462b98` | `tests/mutants.tsv`, `make mutants` |
| Pin plan from the Trellis database, with check | done, 7 bad plans rejected | `doc/pin_plan.rst` |
| Clock-crossing list and routed-bound check | passes on the four seeds of `a462b98` (least margin 2.71 ns) and of `ccf834f`, `5c35363`, `4ce8692`, `8bbe65e` and `892d97a` | `doc/clock_crossings.rst`, `make cdc-check` |
| Whole design fits | `a462b98`: 79,126 of 83,640 logic cells (94.6%), 56,692 FF, 198 of 208 EBR, 40 of 156 multipliers | `runs/full-fourteenth/record.rst` |
| `core_clk`, 80 MHz | met on 4 of 4 seeds of `a462b98` (80.2-90.0 MHz) and of the five commits before | `runs/full-fourteenth/record.rst` |
| Word clock, 100 MHz | met on every seed of every routed commit, 103.8-115.0 MHz on `a462b98` | `runs/full-fourteenth/record.rst` |
| `rgmii_rxc[0]`/`[1]`/`[2]`, 125 MHz | met on every seed of `a462b98` (133.8-168.9 MHz) and `ccf834f` | `runs/full-fourteenth/record.rst` |
| `tx_clk`, 125 MHz | met on 4 of 4 seeds of `a462b98` (133.5-138.2 MHz); 3 of 4 on `ccf834f` (121.8 MHz on seed 1) | `runs/full-fourteenth/record.rst`, `runs/full-thirteenth/record.rst` |
| Hold | met on every seed of every routed commit | same |
| Release rule | **met** on `a462b98`: every seed, the committed seed 1 included, meets every clock | `runs/full-fourteenth/record.rst` |
| Bitstream | packed for all four seeds of `a462b98` (not committed) | `runs/full-fourteenth/record.rst` |

Out-of-context timing of each unit alone, LFE5U-85F grade 8 (aim a third
above the clock):

| Unit | Clock | Achieved | Run |
|---|---|---|---|
| Common-mode engine | 80 MHz | 152-157 MHz | `runs/cm_engine-neighbours/record.rst` |
| Zero suppressor | 80 MHz | 114.7-119.7 MHz | `make zs-pnr`, commit `9d3f047` |
| Link receiver | 100 MHz | 146.7-147.5 MHz word clock, seeds 1 and 2 | `make link-pnr`, commit `e52ae5d` |
| Frame builder, core side | 80 MHz | 105.4 / 110.8 / 107.2 MHz, seeds 1 to 3, aim of 106.7 MHz met on seeds 2 and 3 | `make fb-timing`, commit `233f13e`, `runs/tx-margin/record.rst` |
| Frame builder, TX side | 125 MHz | 143.2 / 148.2 / 134.2 MHz, seeds 1 to 3, aim of 166.7 MHz missed | `make fb-timing`, commit `233f13e`, `runs/tx-margin/record.rst` |
| Zero suppressor | 80 MHz | 114.6 / 111.1 MHz, seeds 1 and 2 | `make zs-pnr`, commit `767f93f`, `runs/loss-strobe/record.rst` |
| Link receiver | 100 MHz | 141.4-149.7 MHz | `make link-pnr`, commit `9d3f047` |
| Frame builder, core side | 80 MHz | 92.7 / 105.1 / 102.4 MHz, seeds 1 to 3, aim of 106.7 MHz missed (105.4 / 110.8 / 107.2 MHz on `233f13e`) | `make fb-timing`, commit `767f93f`, `runs/loss-strobe/record.rst` |
| Frame builder, TX side | 125 MHz | 140.9 / 148.1 / 144.9 MHz, seeds 1 to 3, aim of 166.7 MHz missed | `make fb-timing`, commit `767f93f`, `runs/loss-strobe/record.rst` |
| Link receiver | 100 MHz | 141.4-149.7 MHz | `make link-pnr`, commit `9d3f047` |
| Frame builder, core side | 80 MHz | 106.4 / 108.2 / 104.4 MHz, seeds 1 to 3, aim of 106.7 MHz met on seed 2 only | `make fb-timing`, commit `ad17e33`, `runs/owed-runs/record.rst` |
| Frame builder, TX side | 125 MHz | 141.7 / 139.4 / 145.1 MHz, seeds 1 to 3, aim of 166.7 MHz missed | `make fb-timing`, commit `ad17e33`, `runs/owed-runs/record.rst` |
| Ethernet port | 125 MHz TX and RX | 190.0 MHz TX, 169.2 MHz RX, seed 1 | `make eth-pnr`, commit `233f13e` |
| Timing core | 80 MHz | 111.2 MHz, seed 1 | `make timing-pnr`, commit `e52ae5d` |
| Register block, injectors and status unit | 80 / 125 / 100 MHz | 129.0 / 257.5 / 173.6 MHz, seed 1, commit `8c02b2a` | `make inject-pnr`, `runs/status-registers/record.rst` |
| Ethernet port | 125 MHz TX and RX | 187.6 MHz TX, 166.67 MHz RX (aim of 166.7 MHz missed by 0.05 MHz), 241.1 MHz core, seed 1 | `make eth-pnr`, commit `5add8c7`, `runs/reset-blocking/record.rst` |
| Timing core | 80 MHz | 111.1 MHz, seed 1 | `make timing-pnr`, commit `7304d89` |
| Register block, injectors and status unit | 80 / 125 / 100 MHz | 121.7 / 261.0 / 189.8 MHz, seed 1, commit `5add8c7` (129.0 / 257.5 / 173.6 MHz on `8c02b2a`) | `make inject-pnr`, `runs/reset-blocking/record.rst` |

## Known issues

Misses and parts not built:

- The status registers, the build commit and the adjustable RGMII receive
  delay (`runs/status-registers/record.rst`) add 1,124 to 1,209 LUT
  equivalents by netlist, and the packed design takes 80,322 of 83,640
  logic cells (96.0%) on `b5229a5`. No routed run of the whole design has been made with them, so
  the routed crossing check of rows X58 to X61 and the release timing are
  not shown for this revision.
- The routed margins of `a462b98` are thin in two places: `core_clk` on
  seed 4 (80.2 MHz, 0.03 ns, engine 2's pad table, which reads and writes
  its LUT RAM in one cycle) and the word clock on seed 2 (103.8 MHz, the
  lane bit-slip word). On `ccf834f` the committed seed 1 missed `tx_clk`
  (121.8 MHz), so a change of placement can still fail one of them.
  Commit `4b38640` registers the pad table's merged write and splits the
  lane's word muxes (`runs/cm-lane-margin/record.rst`). Both units stay
  above their out-of-context aims, but the full image has not been routed
  with them, so the routed margins of these paths are not known.
- The frame builder alone misses its out-of-context aim on `tx_clk`
  (139.4 to 145.1 MHz on `ad17e33` against 166.7 MHz), on the dispatcher's
  candidate and release logic, and on `core_clk` seeds 1 and 3 (106.4 and
  104.4 MHz, `runs/owed-runs/record.rst`). The
  full image was not routed after the changes of `runs/tx-margin`, so the
  release figures above are still those of `a462b98`. Those changes add
  153 LUT equivalents to the builder (79,296 logic cells packed, 94.8%).
- Resource use is above the requirements' estimate of 53,700 LUTs: 79,126 of
  83,640 logic cells (94.6%) after packing on `a462b98`, from 81,338 (97.2%)
  on `27dfe5f`. By the netlist of `27dfe5f`, the link receivers (12,801 LUT
  equivalents against 7,200), the engines (19,733 against 17,600), the
  suppressors (12,392 against 9,600) and the frame builder (15,147 against
  3,500, 13,049 with the smaller builder) are over. Most of the builder's rest is its
  eight prefetch units and its 8-way merge choice; a suppressor interface
  of two output banks instead of four reordered words would remove about
  1,000 LUTs on each side, and is not built.
- A move behind by a few samples whose jump is a few samples short of a
  multiple of 64 lets the new numbering take the slots of the last samples of
  the cut frame before they are read (design review, row A18). `moved_behind`
  fails at the top level on it, with two samples of one frame read invalid or
  with later pads, and stays in `make boundary-new` and out of `make test`.
  The RTL blanks moved frames and carries the tag record epoch, and
  `moved_ahead`, `moved_retrain` and `moved_behind_crc` pass and run in
  `make top-test`. Their full-length versions are in `make release` but were
  not run (`runs/boundary-new/record.rst`).
- The model takes a timing message at the sample nearest to its boundary,
  while the RTL stretches the last sample for a boundary up to 18 core cycles
  late, so the two differ for a message 10 to 18 core cycles late. Every case
  places its messages on whole samples.
- The four-state run passes whether or not any frame leaves, because it
  checks for unknowns only. On `27dfe5f` no frame left, which was found by
  reading its summary (`runs/top-fourstate/record.rst`).
- A boundary moved by a timing message is not announced by HEARTBEAT, as the
  specification states, so the ASICs leave it unmarked and the model marks
  only announced boundaries. The model refuses a case that moves a boundary
  while a link is in service, so moved boundaries are tested in empty frames
  only.
- The floorplan anchors block RAMs, multipliers and the reset copies but
  holds no other cell to a region, because both placers of nextpnr-ecp5
  0.11.1 stall or stop with regions (`doc/floorplan.rst`).
- The main PLLs run their VCO at 400 MHz, the data sheet minimum, because
  200 and 80 MHz share only 400 and 800 MHz, each at a limit of the range
  (`doc/clock_plan.rst`).
- One CLKDIVF makes the word clock of both sides, and its skew to the far
  side's edge clock is bounded nowhere: the nextpnr packer puts a second
  divider or bridge on the first one's site, and nextpnr routes both clocks
  with zero delay (`runs/clocking-dividers/record.rst`).
- The RGMII receive data delay (90 steps of DELAYG) is set to the middle of
  an assumed 1.5 to 3 ns clock insertion delay, which no tool reports; over
  the whole range the setup is 0.11 ns short at its low end. The setting
  must be measured on a board.

Weaknesses found by the work:

- A signal named in a port connection before its declaration simulates
  correctly in Verilator, but `read_slang` in Yosys makes it an undriven
  one-bit net. `make lint-yosys` and the flow's synthesis now stop on the
  implicit-net warning and on any undriven net (`check -assert`), and
  `make lint-yosys-bad` shows both refusing the two files of
  `tests/cases/lint`. An unassigned variable reads as x in Yosys and passes
  there, so only the Verilator lint catches it.
- The descriptor buffer's block RAM output reaches the budget subtraction
  and the crossing FIFO without a register, so that path depends on where
  the RAM is placed.
- The release check runs when a frame is complete and gives held packets
  back to their buckets from `c33d32c` on. The entries of the next frame
  wait on the crossing while a check runs, about 16 `tx_clk` cycles a frame.
  The builder run `release-early-loss` holds the ports to a quarter of line
  rate with deadlines of 1,000 us, in place of the design review's case at
  the default share and 500 us, because the testbench's 10% occupancy builds
  no backlog at 80%.
- The model follows one turned close decision at a time
  (`runs/top-sustained/record.rst`). The queued wire bytes of its surplus
  have their own model tests from `9c67b27` on.
- The top-level dispatch trace reads RTL signals and state encodings by
  name, so a reordered state type gives wrong trace lines without an error.
  the backlog and as taken tokens, so the check is pessimistic by up to six
  packets (about 9 kB), in the RTL and the model alike.
- The model follows one turned close decision at a time, and the surplus of
  queued wire bytes that it carries has no test of its own
  (`runs/top-sustained/record.rst`).
- The top-level dispatch trace reads RTL signals by name and compares states
  with the enum constants of `fb_write` and `packet_dispatch`, reached by
  name, so a reordered state type is followed and a renamed state stops the
  build (`make top-trace-bad`). The reset checks use the `DOMAIN_RESET` bit
  numbers of the interface, which the RTL also writes as literals; a moved
  bit makes the reset plan check fail, because the reset seen is then in
  another domain than the one planned.
- The top-level PHY model checks the preamble, the SFD and a gap of at least
  12 byte times before every frame (`make top-wire-bad` shows both failing on
  a stray byte). The data-frame load is taken over the data frames' own
  span, while their packets leave over a longer time, so it can read above
  100% (126.1/107.0/86.9% on `crc_errors`, 105.5% on `crc_errors_full` at
  the release). Each case now also reports the load over the whole run
  (21.7/19.1/20.1% on `crc_errors`, testbench of `e7e0ab6`). The full-length cases
  were not run again.
- A done count more than 2^14 ticks behind is taken to show no pass as done,
  which holds because a prefetch that runs empty refreshes its count and a
  suppressor finishes every pass within its age limit of 126 samples.
- The clock-crossing note lists two weaknesses of its own
  (`doc/clock_crossings.rst`, Weaknesses): the shared CLKDIVF and the PLL
  VCO. The lock multiplexer in front of `clocks.lock_sync` and the
  unregistered AND of the oscillator locks that made the power-up reset are
  gone, because every lock now has its own synchronizer and is chosen or
  combined in flops behind it. The power-up reset is now set once, so a loss
  of the oscillator TX PLL no longer resets every domain. The core and word
  clock resets wait for the chosen main PLL alone, and the `osc_clk` reset
  holds 16 cycles like every other domain (`make timing-test`, with a TX PLL
  that locks late at power-up and after a loss). The routed crossing check
  passed on `4ce8692`, which holds these changes, and the clocking-only
  build with row K11 was not synthesized. The `ref_clk` domain reset and its
  crossing X3 are removed, because the `ref_clk` toggle has no reset; no
  routed crossing check has been run since. X57, the
  forwarding hold of the A7 fix, is within its bound on the four routed
  seeds of `27dfe5f`.
- The builder keeps 16 owed runs besides the newest, which covers 16 count
  restarts during one outage of every port. A frame that finds the table
  full sends nothing, and the simulation reports it, but no register counts
  it (design review A12). The table of frames handed over also holds 16
  runs, and a `tx_clk` reset after it filled loses the frames committed
  since. No top-level case restarts the count while frames are owed,
  because the cases restart the count only after a clock loss.
- Dropped frames carry the merged invalid-link masks and local-clock flags
  of their whole run, while the model gives each its own, so a case whose
  owed frames differ in mask would fail with a correct board. The model has
  no frame queue or descriptor buffer and does not form the runs (design
  review A13, not done).
- The case `reset_tx_owed` stays in `make frames-new`. Every packet now
  matches, but the reply to its `DOMAIN_RESET` request, which arrives while
  every port is down, is missing (`runs/owed-runs/record.rst`).
- The owed and handed run tables grow the builder by 1,286 logic cells and
  337 flip-flops out of context, on a device that is about 97% full, and the
  full image was not packed with them.
- After a `tx_clk` reset the counts that the TX side held leave as cancel
  packets with index 0 and without their restart flag. The model lists
  these counts as free, so no top-level case checks their packets, and only
  the builder run `tx-reset-crowded` does.
- An RX reset takes its port down, which cuts a data frame on the TX wire and
  drops the packets the port holds, as the specification states. A register
  reply, an ARP reply and a taken stored send wait for the port, and a lost
  port drops them and counts them in counters 74 to 76. The counters are
  checked only as core pulses in the Ethernet port testbench, and a stored
  frame cut on the wire by a port's own reset has no test. Apart from the
  second-request run of `make top-test`, the top-level PHY model can send a
  request to a port whose previous request is open.
- After a clock return, a tick whose first message lands within one core
  cycle of the free-running grid stays one cycle from its specified place
  until a larger move (stated in the specification). The timing core reaches
  111.1 MHz alone after the A4 fix, against 126.7 MHz before.
- A frame's time left can be up to 1.6 us short, from the 256 ns rounding of
  the deadline stamps on each side of the crossing. The write side holds its
  forwarding while the TX store holds 480 or more entries, and only a
  testbench assertion shows that the crossing FIFO and the forwards in flight
  fit in the 32 places left. Since the lost time is counted, the builder run
  `ports-down` sends 100 frames whole and 518 empty, where it sent 250 whole.
- For two to three cycles after a far reset begins, a FIFO writer or the RX
  side of `eth_request` can still accept a word, which is then discarded
  when both sides restart. The specification now blocks every far end before
  a reset that the board starts (`DOMAIN_RESET`, `LINK_RESET`, the RX clock
  watchdog) and bounds the window after a loss of lock, and the reset checks
  without the two-edge tolerance (`make resets-new`) fail on the present RTL.
  The RX clock watchdog resets nothing yet.
- The builder's core side misses its out-of-context aim of 106.7 MHz on all
  three seeds of `767f93f` (92.7 to 105.1 MHz), after the loss bits were
  added, where `233f13e` met it on seeds 2 and 3. The critical paths are
  routing-bound paths of the write side that the change did not touch.
- Loss strobes name frames modulo 128 and rest on the bound of 81 frames per
  span in the specification (Zero suppressor). No run reaches that bound, and
  the builder's check catches only a strobe for one of the eight frames it
  took up last. The suppressor and the builder count frame starts each on
  their own from a core reset, and no check compares the two counts directly.
- `DOMAIN_RESET` and the RX clock watchdog block the far ends of the
  crossing FIFOs, the request path and the port's ARP and status ends before
  the reset (`reset_control`), and the reset cases pass with no far edge
  granted. `LINK_RESET`, the clock switch and the word clock sides are not
  sequenced onto any crossing, so their far ends keep the two to three edges
  of a synchronized reset. The loss-of-lock window has no test.
- A span marker flags every frame up to its own, including frames in which
  its ASIC lost nothing. The specification adds a loss list behind the span
  marker, and the builder run `span-marker` in `make frames-new` fails on
  this RTL. The suppressor does not send the list yet.
- `make zs-equiv` fails on seed 1: the suppressor and the revision it is
  compared with part at 350 us, where the first span marker goes out.
  its ASIC lost nothing, and no builder unit scenario sends one.
- `make zs-equiv` compares the suppressor with commit `68c169f`, which keeps
  two owed overflow words per run (the first dropped pass and the latest).
  The specification now keeps one per frame in four places and a span word,
  and the run of seed 1 failed at 350 us on such a run, where the suppressor
  sent four owed words, the last one a span word, and the revision two. The
  suppressor just before that change (`7e55563`) passes all four seeds
  against the revision on the unchanged testbench. The testbench now lets a difference through only if
  it starts at an owed word after the first of a run, checks those words
  against its own model of the four places, and suspends the comparison
  until both suppressors have drained. On `de47531` seeds 1 to 4 pass, with
  10 to 13 of 32 to 87 owed runs parted and 88 to 91% of the words compared
  (20,000 samples each), and so do the same seeds at 300,000 samples (161 to
  171 of 830 to 937 runs parted, 89 to 90% compared). The words between a
  parting and the next drain or reset are not compared with anything, and
  `zs-equiv` is not part of `make test`. `make zs-equiv-bad` fails on a copy
  with the age limit at 125 and on one whose owed words are one sample off,
  and the owed word model fails on one that makes every later owed word a
  span word, which the comparison alone lets through.
- The top-level reset checks reach RTL signals by name, so a rename stops the
  build, and the four-state run (Icarus, without `bind`) skips them. The
  four-state run simulates Yosys's elaborated netlist of the RTL, not the RTL
  text, because Icarus 13 cannot read it. It now fails when a heartbeat
  frame has no packet or a register reply is missing, and resets the core
  once with `DOMAIN_RESET`, every output checked again after it, but resets
  no other domain alone and does not compare packet contents (commit
  `04af515`, `runs/top-fourstate/record.rst`).
- Short top-level cases could exceed their 900 s time-out under load, and
  `baseline_step` did once. It simulated 72 data frames (1.50 ms, 407 s of
  wall time), against 3 to 16 for the other short cases, because its pads
  recovered at the reset tracking rate. The short case now tracks 16 times
  faster and runs 12 frames (0.54 ms, 145 s), the longest cases start first,
  and `make top-test` runs as many cases at once as `make test` runs checks
  (`CHECK_JOBS`) instead of 8. With `CHECK_JOBS=3` on a loaded machine
  `make test` still took about 41 min (top-test 2,035 s), and the
  clock-loss and count-restart cases (1.01 ms, up to 297 s) start last,
  because the order goes by data frames (`runs/check-faults/record.rst`).
- The dispatch cycle model covers two ports and one port loss. It now runs
  twice, 165 s without the deadlock check and 110 s with it but without
  empty frames, against 297 s for the single run before, so a deadlock that
  needs an empty frame is outside it (`doc/dispatch_check.rst`, Left out).
- The model's port, buffer and deadline timing is approximate, and decisions
  within 10% of a limit are listed as may-overflow.
- A packet sent ahead of an older one keeps its derandomizer rows until the
  older one is done, and at most 32 packets can lie between the oldest held
  and the newest handed out.
- The efficiency result depends on the assumed pulse shape. A CR-RC2 shaper
  needs `POST_SAMPLES` = 5 to keep 99%.
- The 2.1 Gb/s output figure holds for clusters of 10 samples; isolated
  20 sigma pulses give 2.269 Gb/s (75.6% load).
