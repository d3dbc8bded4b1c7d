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
the model tests (pytest), the model's case checks, the seven unit
testbenches, the top-level testbench against the model on 29 short cases
(among them a domain reset of each clock domain and a link reset), on one
deliberately wrong expected packet and on transfers forced during reset that
the reset checks must catch, the pin plan check and its rejected bad plans,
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
| `make top-fourstate` | four-state run of the whole board in Icarus, every output port checked for x or z after reset |
| `make known-misses` | the directed tests of the faults still open, each expected to fail |
| `make fb-netlist` | the frame builder's netlist against its RTL in three unit scenarios, port words compared cycle by cycle |
| `make inject-top-test` | the injection case, with a wrong data packet and a wrong stored packet that must fail |
| `make model-full` | full-length model runs of every case |
| `make model-efficiency` | the efficiency measurement of the model |
| `make model` | model checking of the packet dispatch with rumur (outside CI) |

`build/` holds every output and can be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Release 1.0

Release 1.0 is commit `3c8b296`. Its checks ran from a clean clone with an
empty `build/`, on one machine shared between them, and are recorded in
`runs/release-1.0/record.rst`. Met on the release commit: the
functional checks of the list below, with the faults listed as known issues,
the full-length cases with their rates, line coverage, the netlist smoke test
on two whole cases, the four-state run, and every interface budget on its
assumed figures. Not met: the release rule. The image grew to 95.8% of the
logic cells with the fixes of this release, and router1 had not finished on
any of the four seeds when the session's work ended (27,000 to 42,000 arcs
unrouted after about 6,500 s), so there is no routed figure, no routed
crossing check and no bitstream for this commit. The placement estimates
point to misses of `tx_clk`, `core_clk` and the word clock on most seeds. The
last routed figures are those of commit `1d0aa5f`
(`runs/full-sixth/record.rst`): every clock met on three of four seeds but
`tx_clk`, at 99.4 to 109.3 MHz.

Commit `61ddc28` follows the release. It makes a `tx_clk` reset leave the
Ethernet receivers alone, so that a reset of one domain touches that domain
only (the release commit fails its own case `reset_tx_clk` on this), and
`c351324` brings the specification's reset table in line. It registers the
dispatcher's port choice and its resend mover, and moves the case
`reset_rx_clk_1`, which fails on an open fault, from `make test` to
`make known-misses`. It passes the unit and short top-level tests
(`make test` passed on `c351324`, 22 of 22 checks, in about 26 minutes on a
loaded machine) and has not been placed and routed.

## Since release 1.0

Commit `88eb599` routed on all four seeds (`runs/full-seventh/record.rst`):
every clock passes on some seed, but each seed misses one or two by a small
margin (`core_clk` 78.4-80.8 MHz, `tx_clk` 119.9-130.3 MHz, seed 2 one hold
miss of 0.16 ns), so the release rule is still not met and no bitstream was
packed. The routed crossing check passes on all four seeds (least margin
2.55 ns).

The tip adds, on top of `88eb599`, none of it placed and routed yet: the
neighbour exclusion (`NEIGHBOUR_EXCLUSION` at 0x0078, reset 1; the engine
grows by 1.3% out of context, 152-157 MHz; efficiency 100.00% of pulse
samples and 0.000% of noise-only samples kept, `runs/efficiency/record.rst`;
`runs/cm_engine-neighbours/record.rst`), model tests and a top-level case
`neighbour_exclusion` for it; the late-resend fix (a resend checked against
its frame's deadline, builder TX side 154-155 MHz out of context); the fix
of design review row A3 with its case `owed_quiet`; a smaller suppressor
output buffer (1,682 instead of 1,832 LUT equivalents each, 114.7-119.7 MHz);
and a smaller link receiver (1,629 instead of 1,660 LUT equivalents and 1,355
instead of 1,437 flip-flops per link, word clock 141.4-149.7 MHz). `make test`
passed on the merged tip, every check (reg-test and mutants on `b5a444c`,
the rest on its parent).

The fix of design review rows A1 and A2 follows, not placed and routed in the
image either. A crowded frame queue now drops frames during a `tx_clk` reset
too, and every dropped frame leaves later as an empty frame with the overflow
flag (`runs/fb-lost-frames/record.rst`). The frame builder grows by 310 LUT4
and reaches 93.4-101.4 MHz on `core_clk` and 131.5-145.4 MHz on `tx_clk` out
of context on seeds 1 to 3 (95.3-101.8 and 137.9-142.8 MHz before).
`make test` with three jobs passed 21 of 22 checks. `top-test` passed 29 of
30 cases and timed out on `baseline_step` (900 s for 1.50 ms simulated, with
eight cases side by side), which passed alone in 332 s. `make fb-netlist`
passes.

## Status

| Item | State | Evidence |
|---|---|---|
| Specification, review table of the plan (R1-R9, P1-P6) and of its later changes (A1-A7) | written; A4 is an open fault | `doc/specification.rst`, `doc/design_review.rst` |
| Interface specification and interface timing budgets | written; every budget has margin on its assumed figures, RGMII receive within its assumed range of clock insertion only | `doc/interface.rst`, `doc/interface_timing.rst` |
| Clock and reset plan | written | `doc/clock_plan.rst` |
| Bit-exact model, 30 cases in short and full versions | done | `doc/model.rst`, `tests/cases/` |
| Model tests | 240 pass | `make model-test` |
| Efficiency, 5 sigma swing, pulses at 20 sigma | met: 100.00% of pulse samples kept, 0.000% of noise-only samples | `runs/efficiency/record.rst` |
| Output at 10% occupancy, model | 2.147 Gb/s on the wire, 71.6% port load | `runs/efficiency/record.rst` |
| `make test` | on the release commit every check but `top-test`, which passed 28 of 30 short cases (`reset_tx_clk`, fixed after the release, and `reset_rx_clk_1`, now a listed miss); 22 of 22 checks on commit `c351324` | `runs/release-1.0/record.rst` |
| Full-length cases at the top level | 29 of 30 ran: 26 pass bit for bit, `reset_tx_clk_full`, `reset_rx_clk_0_full` and `reset_rx_clk_1_full` fail on the faults of the short cases, and `sustained_occupancy_full` (21.9 ms of simulation) did not finish in the session | `runs/release-1.0/record.rst` |
| Input rate | 10.24 Gb/s of samples on every full-length case (32 lanes at 400 Mb/s, 8 ASICs at 4 MS/s, 10 bits) | `runs/release-1.0/record.rst` |
| Output at 10% occupancy, RTL | 2.142-2.165 Gb/s, 69-73% of each port (the three `reset_rx_clk` cases, which carry the 10% occupancy signal) | `runs/release-1.0/record.rst` |
| Frame deadline of 500 us | no frame later than 194.9 us in 29 full-length cases | `runs/release-1.0/record.rst` |
| Line coverage of the RTL by the top-level testbench | 94.8% (3591 of 3788 lines) over 27 of the 30 short cases, target 90% | `runs/release-1.0/record.rst` |
| Smoke test on the synthesized netlist | passes on two whole full-length cases: 12 of 12 packets of `zero_pedestals_full` (1.90 ms) and 91 of 91 of `pulses_20_sigma_full` (2.41 ms) | `runs/release-1.0/record.rst` |
| Four-state run of the whole board (Icarus) | no unknown on any of the 9 output ports after reset, 130 us; a forced x is caught | `runs/top-fourstate/record.rst`, `runs/release-1.0/record.rst` |
| Domain resets at the top level | each domain reset alone through `DOMAIN_RESET` in mid-traffic and compared with the model; the checks that no port takes a transfer in reset catch forced transfers | `doc/reset_tests.rst`, `runs/top-resets/record.rst` |
| Planted faults | 4 of 4 caught | `tests/mutants.tsv`, `make mutants` |
| Pin plan from the Trellis database, with check | done, 7 bad plans rejected | `doc/pin_plan.rst` |
| Clock-crossing list and routed-bound check | 55 crossings listed; the LUT RAM write-to-read paths are now bounded from the routed nets (within bound on the seeds of `a918ec5`); the check did not run on the release, which has no routed seed | `doc/clock_crossings.rst`, `make cdc-check` |
| Whole design fits | 80,167 of 83,640 logic cells (95.8%), 56,688 FF (68%), 197 of 208 EBR, 40 of 156 multipliers; 72,078 LUT equivalents | `runs/release-1.0/record.rst` |
| `core_clk`, 80 MHz | release not routed; placement estimates 67.1-73.5 MHz. Commit `1d0aa5f`: met on 4 of 4 seeds, 80.5-87.7 MHz | `runs/release-1.0/record.rst` |
| Word clock, 100 MHz | release not routed; placement estimates 69.7-104.7 MHz. Commit `1d0aa5f`: met on 4 of 4 seeds, 103.5-110.5 MHz | `runs/release-1.0/record.rst` |
| `rgmii_rxc[0]`/`[1]`/`[2]`, 125 MHz | release not routed; placement estimates 89.5-127.1 MHz. Commit `1d0aa5f`: met on seeds 1, 2 and 4, seed 3 missed `rgmii_rxc[1]` at 124.95 MHz | `runs/release-1.0/record.rst` |
| `tx_clk`, 125 MHz | **not met**: release not routed, placement estimates 84.5-107.4 MHz; commit `1d0aa5f` missed on every seed, 99.4-109.3 MHz | `runs/release-1.0/record.rst` |
| Hold | release not routed; no violation on any seed of `1d0aa5f` | `runs/release-1.0/record.rst` |
| Bitstream | not packed: the release has no routed seed, and nextpnr stopped on the failed `tx_clk` for `1d0aa5f` | `runs/release-1.0/record.rst` |

Out-of-context timing of each unit alone on the release commit, LFE5U-85F
grade 8 (aim a third above the clock):

| Unit | Clock | Achieved | Run |
|---|---|---|---|
| Common-mode engine | 80 MHz | 125.0-150.6 MHz on seeds 1 to 4 | `runs/cm_engine-readback/record.rst` |
| Zero suppressor | 80 MHz | 116.0 / 116.6 MHz, seeds 1 and 2 | `make zs-pnr` |
| Link receiver | 100 MHz | 138.2 / 137.4 MHz, seeds 1 and 2 | `runs/receive-anchors/record.rst` |
| Frame builder, core side | 80 MHz | 93.8 / 90.1 MHz, seeds 1 and 2, aim of 106.7 MHz missed | `make fb-timing` |
| Frame builder, TX side | 125 MHz | 131.6 / 126.4 MHz, seeds 1 and 2, aim of 166.7 MHz missed | `make fb-timing` |
| Ethernet port | 125 MHz TX and RX | 172.7 / 166.6 MHz TX, 186.7 / 178.8 MHz RX, seeds 1 and 2 | `make eth-pnr` |
| Timing core | 80 MHz | 130.5 MHz, seed 1 | `make timing-pnr` |
| Register block and injectors | 80 / 125 MHz | 123.3 / 256.1 MHz, seed 1 | `make inject-pnr` |

## Known issues

Misses and parts not built:

- The release rule is not met. `tx_clk` has missed 125 MHz on every routed
  attempt: commit `a918ec5` (98.5 to 115.5 MHz), commit `1d0aa5f` (99.4 to
  109.3 MHz, `runs/full-sixth/record.rst`), and the release, whose route did
  not finish, estimates 84.5 to 107.4 MHz after placement. The causes found
  and fixed in turn were the dispatcher's row release, the derandomizer's
  block RAM output (now its own output register, 0.7 ns instead of 4.3 ns
  clock to output), the pop and load decisions of the dispatcher (now
  registered, with the store's pop a cycle late) and the transmitter's frame
  choice (registered). Out of context the frame builder's TX side went from
  116.5 to 140-143 MHz on the TX branch, and to 126.4-131.6 MHz once the
  reset and fault fixes were merged; its worst path runs from the port
  choice into the slot records' shift, which commit `61ddc28` registers.
  The image is now at 95.8% of the logic cells, which leaves the placer no
  room, and the placement estimates of `core_clk` (67 to 74 MHz) and of the
  word clock (70 to 105 MHz) are below those of `1d0aa5f`, where both were
  met after routing. The frame builder core side stays at 90.1-93.8 MHz out
  of context against its aim of 106.7 MHz, on a path from the write side's
  input words into its line buffer write enable.
- The routed crossing check, the hold report, the placement picture and the
  bitstream are missing for the release, because router1 had not finished.
- `sustained_occupancy_full` (21.9 ms of simulation) did not finish, so the
  token bucket fix at the 80% share is shown by the short case only.
- Resource use is above the requirements' estimate of 53,700 LUTs: 72,078
  LUT equivalents in the release netlist, with 80,167 of 83,640 logic cells
  (95.8%) after packing. The link receivers (12,717 against 7,200), the
  engines (19,448 against 17,600), the suppressors (14,683 against 9,600)
  and the frame builder (11,705 against 3,500) are over. The fixes of this
  release added about 3,900 (suppressor span markers and realignment,
  the engines' pedestal read-back, the registered dispatch and receive
  paths), and the fill now leaves the placer little room.
- The neighbour exclusion has not been placed and routed in the whole image.
- `core_clk` misses on two seeds of `88eb599` on the frame builder's line
  buffer write enable (`runs/full-seventh/record.rst`); a register stage in
  front of that write is not built.
- Open fault with a directed test that fails (`make known-misses`): the
  frame queue overflows when every port returns from a 9.2 ms outage at an
  `HB_PERIOD` of 16 (frame builder run `ports-down-long`, written for design
  review A7, which is fixed). No frame leaves after its deadline, but the
  queue assertion stops the run about 1.0 ms after the ports return. The
  design before the A7 fix stops the same way after an 8.6 ms outage. The
  cause has not been traced. The outage leaves roughly 2,000 owed counts, which
  take about 1 ms to send while a frame starts every 4 us, so the builder
  most likely falls more than 64 frames behind.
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

- The clock-crossing note lists two weaknesses of its own
  (`doc/clock_crossings.rst`, Weaknesses): the shared CLKDIVF and the PLL
  VCO. The lock multiplexer in front of `clocks.lock_sync` and the
  unregistered AND of the oscillator locks that made the power-up reset are
  gone, because every lock now has its own synchronizer and is chosen or
  combined in flops behind it. The power-up reset is now set once, so a loss
  of the oscillator TX PLL no longer resets every domain. The core and word
  clock resets wait for the chosen main PLL alone, and the `osc_clk` reset
  holds 16 cycles like every other domain (`make timing-test`, with a TX PLL
  that locks late at power-up and after a loss). None of this has been
  placed and routed, so the routed crossing check has not seen the moved
  pairs of X3 (now `osc_clk` to `ref_clk`) and X50 (now `osc_clk` to
  `core_clk`) or the new row K11.
- For two to three cycles after a far reset begins, a FIFO writer or the RX
  side of `eth_request` can still accept a word, which is then discarded
  when both sides restart.
- A span marker flags every frame up to its own, including frames in which
  its ASIC lost nothing, and no builder unit scenario sends one.
- `make zs-equiv` fails on seed 1: the suppressor and the revision it is
  compared with part at 350 us, where the first span marker goes out.
- The top-level reset checks reach RTL signals by name, so a rename stops the
  build, and the four-state run (Icarus, without `bind`) skips them. The
  four-state run simulates Yosys's elaborated netlist of the RTL, not the RTL
  text, because Icarus 13 cannot read it, and covered only power-on resets.
- Under load, short top-level cases can exceed their 900 s time-out
  (`baseline_step` did once on the post-release commit and passed when run
  alone).
- The dispatch cycle model runs 297 s against its 300 s limit and covers two
  ports and one port loss.
- The model's port, buffer and deadline timing is approximate, and decisions
  within 10% of a limit are listed as may-overflow.
- A packet sent ahead of an older one keeps its derandomizer rows until the
  older one is done, and at most 32 packets can lie between the oldest held
  and the newest handed out.
- The efficiency result depends on the assumed pulse shape. A CR-RC2 shaper
  needs `POST_SAMPLES` = 5 to keep 99%.
- The 2.1 Gb/s output figure holds for clusters of 10 samples; isolated
  20 sigma pulses give 2.269 Gb/s (75.6% load).
