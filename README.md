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
testbenches, the top-level testbench against the model on 31 short cases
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
| `make fb-timing`, `make eth-pnr`, `make timing-pnr` | a unit placed and routed alone, out of context |
| `make fb-netlist` | the frame builder's netlist against its RTL in three unit scenarios, port words compared cycle by cycle |
| `make inject-top-test` | the injection case, with a wrong data packet and a wrong stored packet that must fail |
| `make model-full` | full-length model runs of every case |
| `make model-efficiency` | the efficiency measurement of the model |
| `make model` | model checking of the packet dispatch with rumur (outside CI) |

`build/` holds every output and can be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Where it stands

The routed figures come from three commits placed and routed on four seeds
each in this order, all with hold met and the routed crossing check passed:

| Commit | `core_clk` (80 MHz) | `tx_clk` (125 MHz) | Other clocks | Record |
|---|---|---|---|---|
| `892d97a` | 79.1 / 87.2 / 81.6 / 74.1 | 121.7 / 116.5 / 119.0 / 112.3 | met | `runs/full-eighth/record.rst` |
| `8bbe65e` | 83.6 / 88.4 / 91.1 / 92.6 | 104.0 / 105.8 / 113.9 / 122.4 | `rgmii_rxc[0]` 120.9 on seed 3, the rest met | `runs/full-ninth/record.rst` |
| `4ce8692` | 83.6 / 90.4 / 88.7 / 89.2 | 109.7 / 120.3 / 122.9 / 101.1 | `rgmii_rxc[2]` 121.7 on seed 2, the rest met | `runs/full-tenth/record.rst` |

So the release rule (the committed seed and one of three others meeting
every clock) is not met, and no bitstream was packed. `core_clk` is met on
every seed of `8bbe65e` and `4ce8692`: the frame builder's pass decision, the worst path of
every seed of `88eb599`, now takes its sample compare from a register in the
prefetch, and the line buffer write goes through a register stage. `tx_clk`
is now the one clock that misses on every seed. Its worst paths have two to
nine LUTs and 6 to 8 ns of routing, on the dispatcher's held packet and the
transmitters' header word, which the placer spreads across a device that is
96-97% full.

`4ce8692` holds, beyond `8bbe65e`, the counter bank's pending count chosen
in two steps, the builder store's flags formed from the registered fill, and
the fixes of design review rows A1, A2 and A4, of the lost register reply
around a receiver reset, of the reset release of each domain after its own
PLL, of the lock multiplexer in front of a synchronizer and of the model's
marks of moved boundaries. `make test` passed on it, 22 of 22 checks.

The tip adds the fix of design review row A7 (`runs/fb-deadline-stamps/record.rst`),
which is not placed and routed: the frame builder grows by 382 logic cells,
and alone reaches 98.3-108.3 MHz on `core_clk` and 140.1-155.2 MHz on
`tx_clk`. `make test` passed on the merge `7304d89`, 22 of 22 checks.

Release 1.0 is commit `3c8b296` (`runs/release-1.0/record.rst`). Its
full-length cases, coverage, netlist smoke test and four-state run were run
on that commit and have not been rerun since.

## Status

Figures of the release commit `3c8b296` are marked as such; the others name
their commit.

| Item | State | Evidence |
|---|---|---|
| Specification, review table of the plan (R1-R9, P1-P6) and of its later changes (A1-A7) | written; A1-A4 and A7 fixed | `doc/specification.rst`, `doc/design_review.rst` |
| Interface specification and interface timing budgets | written; every budget has margin on its assumed figures, RGMII receive within its assumed range of clock insertion only | `doc/interface.rst`, `doc/interface_timing.rst` |
| Clock and reset plan | written | `doc/clock_plan.rst` |
| Bit-exact model, 31 cases in short and full versions | done; `make model-cases` passes | `doc/model.rst`, `tests/cases/` |
| Model tests | 266 pass | `make model-test` |
| Efficiency, 5 sigma swing, pulses at 20 sigma | met: 100.00% of pulse samples kept, 0.000% of noise-only samples | `runs/efficiency/record.rst` |
| Output at 10% occupancy, model | 2.147 Gb/s on the wire, 71.6% port load | `runs/efficiency/record.rst` |
| `make test` | 22 of 22 checks on `4ce8692`, 31 of 31 short top-level cases | this README |
| Full-length cases at the top level | release commit: 26 of 30 pass bit for bit, three failed on faults fixed since, one did not finish. `sustained_occupancy_full` ran to its end on `892d97a` and on `9d3f047` and fails the same way on both: six of the largest frames (about 41 kB) go out empty with the overflow flag where the model sends them whole | `runs/release-1.0/record.rst`, `runs/top-sustained/record.rst` |
| Input rate | 10.24 Gb/s of samples on every full-length case (32 lanes at 400 Mb/s, 8 ASICs at 4 MS/s, 10 bits), release commit | `runs/release-1.0/record.rst` |
| Output at 10% occupancy, RTL | 2.142-2.165 Gb/s, 69-73% of each port, release commit | `runs/release-1.0/record.rst` |
| Frame deadline of 500 us | no frame later than 194.9 us in 29 full-length cases of the release commit; at most 286.5 us in `sustained_occupancy_full` on `892d97a` | `runs/release-1.0/record.rst`, `runs/top-sustained/record.rst` |
| Line coverage of the RTL by the top-level testbench | 94.8% (3591 of 3788 lines) over 27 of the 30 short cases of the release commit, target 90% | `runs/release-1.0/record.rst` |
| Smoke test on the synthesized netlist | passes on two whole full-length cases of the release commit | `runs/release-1.0/record.rst` |
| Four-state run of the whole board (Icarus) | no unknown on any of the 9 output ports after reset, 130 us, release commit; passed again on the reset changes of `810182b` | `runs/top-fourstate/record.rst` |
| Domain resets at the top level | each domain reset alone through `DOMAIN_RESET` in mid-traffic and compared with the model, `reset_rx_clk_1` included | `doc/reset_tests.rst`, `runs/top-resets/record.rst`, `runs/eth-reply/record.rst` |
| Planted faults | 4 of 4 caught | `tests/mutants.tsv`, `make mutants` |
| Pin plan from the Trellis database, with check | done, 7 bad plans rejected | `doc/pin_plan.rst` |
| Clock-crossing list and routed-bound check | passes on the four seeds of `892d97a` (least margin 2.97 ns), `8bbe65e` (2.17 ns) and `4ce8692` (2.64 ns) | `doc/clock_crossings.rst`, `make cdc-check` |
| Whole design fits | `4ce8692`: 81,039 of 83,640 logic cells (96.9%), 56,230 FF, 197 of 208 EBR, 40 of 156 multipliers | `runs/full-tenth/record.rst` |
| `core_clk`, 80 MHz | met on 4 of 4 seeds of `8bbe65e` (83.6-92.6 MHz) and of `4ce8692` (83.6-90.4 MHz) | `runs/full-ninth/record.rst`, `runs/full-tenth/record.rst` |
| Word clock, 100 MHz | met on every seed of `892d97a`, `8bbe65e` and `4ce8692`, 104.3-117.6 MHz | `runs/full-eighth/record.rst` to `runs/full-tenth/record.rst` |
| `rgmii_rxc[0]`/`[1]`/`[2]`, 125 MHz | met on every seed of `892d97a`; missed once on `8bbe65e` (`rgmii_rxc[0]`, seed 3, 120.9 MHz) and once on `4ce8692` (`rgmii_rxc[2]`, seed 2, 121.7 MHz) | `runs/full-eighth/record.rst` to `runs/full-tenth/record.rst` |
| `tx_clk`, 125 MHz | **not met**: 112.3-121.7 MHz on `892d97a`, 104.0-122.4 MHz on `8bbe65e`, 101.1-122.9 MHz on `4ce8692` | `runs/full-eighth/record.rst` to `runs/full-tenth/record.rst` |
| Hold | met on every seed of the three commits | same |
| Bitstream | not packed, because `tx_clk` fails on every seed | same |

Out-of-context timing of each unit alone, LFE5U-85F grade 8 (aim a third
above the clock):

| Unit | Clock | Achieved | Run |
|---|---|---|---|
| Common-mode engine | 80 MHz | 152-157 MHz | `runs/cm_engine-neighbours/record.rst` |
| Zero suppressor | 80 MHz | 114.7-119.7 MHz | `make zs-pnr`, commit `9d3f047` |
| Link receiver | 100 MHz | 141.4-149.7 MHz | `make link-pnr`, commit `9d3f047` |
| Frame builder, core side | 80 MHz | 107.0 / 104.5 / 107.1 MHz, seeds 1 to 3, aim of 106.7 MHz met on seeds 1 and 3 | `make fb-timing`, commit `0c5c5c2` |
| Frame builder, TX side | 125 MHz | 149.3 / 153.0 / 152.5 MHz, seeds 1 to 3, aim of 166.7 MHz missed | `make fb-timing`, commit `0c5c5c2` |
| Ethernet port | 125 MHz TX and RX | 176.6 MHz TX, 170.4 MHz RX, seed 1 | `make eth-pnr`, tip |
| Timing core | 80 MHz | 111.1 MHz, seed 1 | `make timing-pnr`, tip |
| Register block and injectors | 80 / 125 MHz | 123.3 / 256.1 MHz, seed 1, release commit | `make inject-pnr` |

## Known issues

Misses and parts not built:

- The release rule is not met, because `tx_clk` misses 125 MHz on every
  routed seed: 112.3-121.7 MHz on `892d97a`, 104.0-122.4 MHz on `8bbe65e`
  and 101.1-122.9 MHz on `4ce8692`, against 119.9-130.3 MHz on `88eb599`. Each run's worst
  paths were traced to the RTL and fixed in the next commit: the dispatcher's
  row release, the derandomizer's block RAM output, the store's RAM enables,
  the transmitter's header byte choice. What is left are paths of two to nine
  LUTs with 6 to 8 ns of routing, on the dispatcher's held packet (read by the
  token buckets, the stream and the frame records, and spread across the
  device), on the late-resend check of the held packet, and on the
  transmitters' own state. At 96% of the logic cells the placer has no room to
  keep these units together, so the next step is to cut the size (below) and
  to give the held packet a registered copy beside each far reader.
- Resource use is above the requirements' estimate of 53,700 LUTs: 81,039 of
  83,640 logic cells (96.9%) after packing on `4ce8692`. By the release
  netlist, the link receivers (12,717 LUT equivalents against 7,200), the
  engines (19,448 against 17,600), the suppressors (14,683 against 9,600) and
  the frame builder (11,705 against 3,500) are over. The fixes since the
  release add about 300 LUTs net (the A1 and A2 fix alone 310 LUT4).
- `sustained_occupancy_full` failed on `892d97a` and on `9d3f047`, where
  six of the largest frames went out empty with the overflow flag and the
  model sent them whole. A trace of the frame decisions showed the RTL right.
  Each frame found the derandomizer full, because the RTL had kept the frame
  before it, which the model dropped as a close call. The model gave packets
  to the ports in strict turn and charged tokens as a packet started, against
  the specification, and it did not list the frame after a close call. Both
  are fixed in the model, and the case passes on `630497c` with the RTL
  unchanged. The model still follows only one turned close decision at a
  time, and the other full-length cases were not run again at the top level
  (`runs/top-sustained/record.rst`).
- The A7 fix on the tip is not placed and routed (`4ce8692` is the last
  routed commit).
- A boundary moved by a timing message is not announced by HEARTBEAT, as the
  specification states, so the ASICs leave it unmarked and the model marks
  only announced boundaries. The model refuses a case that moves a boundary
  while a link is in service, so moved boundaries are tested in empty frames
  only.
- The full-length cases, line coverage and netlist smoke test were last run
  on the release commit.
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
  that locks late at power-up and after a loss). The routed crossing check
  passed on `4ce8692`, which holds these changes; X3 (now `osc_clk` to
  `ref_clk`) has no routed path, because the `ref_clk` toggle has no reset,
  and the clocking-only build with row K11 was not synthesized. X57, the
  forwarding hold of the A7 fix, is not routed.
- A TX reset discards every descriptor the write side has not yet forwarded,
  and those frames, owed lost frames included, leave no packet. A count
  restart inside a run of dropped frames starts a new run and the older run
  is never sent, and dropped frames carry the merged invalid-link masks and
  local-clock flags of their whole run. Neither case has a test.
- An RX reset takes its port down, which cuts a data frame on the TX wire and
  drops the packets the port holds. The RX clock watchdog is reset with the
  receiver, so an RX reset longer than about 56 TX cycles would drop a pending
  reply (a `DOMAIN_RESET` lasts about 22). The ARP and stored-packet
  handshakes still drop on any port-down. The top-level PHY model can send a
  request to a port whose previous request is open.
- After a clock return, a tick whose first message lands within one core
  cycle of the free-running grid stays one cycle from its specified place
  until a larger move (stated in the specification). The timing core reaches
  111.1 MHz alone after the A4 fix, against 126.7 MHz before.
- `ref_rst` is still made by the reset control but drives nothing.
- A frame's time left can be up to 1.6 us short, from the 256 ns rounding of
  the deadline stamps on each side of the crossing. The write side holds its
  forwarding while the TX store holds 480 or more entries, and only a
  testbench assertion shows that the crossing FIFO and the forwards in flight
  fit in the 32 places left. Since the lost time is counted, the builder run
  `ports-down` sends 100 frames whole and 518 empty, where it sent 250 whole.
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
