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

The routed figures come from five commits placed and routed on four seeds
each in this order, all with hold met and every routed clock pair within its
crossing bound:

| Commit | `core_clk` (80 MHz) | `tx_clk` (125 MHz) | Other clocks | Record |
|---|---|---|---|---|
| `892d97a` | 79.1 / 87.2 / 81.6 / 74.1 | 121.7 / 116.5 / 119.0 / 112.3 | met | `runs/full-eighth/record.rst` |
| `8bbe65e` | 83.6 / 88.4 / 91.1 / 92.6 | 104.0 / 105.8 / 113.9 / 122.4 | `rgmii_rxc[0]` 120.9 on seed 3, the rest met | `runs/full-ninth/record.rst` |
| `4ce8692` | 83.6 / 90.4 / 88.7 / 89.2 | 109.7 / 120.3 / 122.9 / 101.1 | `rgmii_rxc[2]` 121.7 on seed 2, the rest met | `runs/full-tenth/record.rst` |
| `27dfe5f` | 85.1 / 88.3 / 87.9 / 91.7 | 118.7 / **125.7** / 116.7 / **128.1** | `rgmii_rxc[0]` 117.7 on seed 3 and 116.6 on seed 4, the rest met | `runs/full-eleventh/record.rst` |
| `5c35363` | 91.9 / 95.1 / 85.1 / 90.8 | 119.3 / **132.1** / **131.3** / **132.6** | `rgmii_rxc[0]` 119.1 on seed 3, the rest met | `runs/full-twelfth/record.rst` |

On `5c35363`, with the smaller frame builder (94.8% of the logic cells),
seeds 2 and 4 meet every clock with hold and both bitstreams were packed.
The release rule (the committed seed 1 and one of three others meeting
every clock) is still not met: seed 1 misses `tx_clk` at 119.3 MHz, on the
dispatcher's one-cycle choice behind a port's sent flag, and seed 3 misses
`rgmii_rxc[0]` at 119.1 MHz, on port 0's receiver decode placed 25 to 30
rows from its pins.

On `27dfe5f` seed 2 met every clock with hold, for the first time, and
its bitstream was packed. Seed 1 missed `tx_clk`
by 5%, seed 3 misses `tx_clk` and `rgmii_rxc[0]`, and seed 4 meets `tx_clk`
but misses `rgmii_rxc[0]`. The held packet and header word paths of the
three commits before are gone. The worst paths left are the descriptor FIFO
pointer into the store's crowded flag, a request acknowledge enable of port
1 and the dispatcher's order issue on `tx_clk`, and on `rgmii_rxc[0]` the
port 0 receiver, whose cells lie in two groups 30 rows apart.

`5c35363` is the last commit placed and routed. All release checks ran on
`27dfe5f` from a clean clone (`runs/release-run-2/record.rst`): `make test`, the
full-size flow, every full-length case, coverage, the netlist smoke test
and the four-state run. The release rule fails, so it is not a release.
Release 1.0 stays commit `3c8b296` (`runs/release-1.0/record.rst`), whose
release rule was undecided.

`5c35363` adds to `27dfe5f` the first four items below; the tip also holds
the fifth, which is tested but not placed and routed:

- the builder ignores a done count 2^14 ticks behind the tick count, which
  fixes the frame queue overflow of `ports-down-long` (design review A8,
  `cbf32df`);
- the model's port choice follows the specification, and
  `sustained_occupancy_full` passes (`runs/top-sustained/record.rst`);
- a smaller frame builder: its frame queue in one block RAM, its sample
  compares a cycle ahead, and the masks carried in the frame records. The
  builder goes from 14,331 to 12,429 LUT equivalents alone, and the packed
  image of its branch (`0c5c5c2`) from 81,338 to 79,049 logic cells (94.5%)
  and 198 block RAMs;
- synchronizer chains that start at their reset value, so that the
  four-state run releases its resets after the PLLs lock and starts
  Ethernet frames again (`runs/top-fourstate/record.rst`);
- the register reply's acknowledge toggle flips from a register (`2b6593e`).

## Status

Figures name their commit. Those of `27dfe5f` come from
`runs/release-run-2/record.rst` and `runs/full-eleventh/record.rst`.

| Item | State | Evidence |
|---|---|---|
| Specification, review table of the plan (R1-R9, P1-P6) and of its later changes (A1-A8) | written; A1-A4, A7 and A8 fixed | `doc/specification.rst`, `doc/design_review.rst` |
| Interface specification and interface timing budgets | written; every budget has margin on its assumed figures, RGMII receive within its assumed range of clock insertion only | `doc/interface.rst`, `doc/interface_timing.rst` |
| Clock and reset plan | written | `doc/clock_plan.rst` |
| Bit-exact model, 31 cases in short and full versions | done; `make model-cases` passes | `doc/model.rst`, `tests/cases/` |
| Model tests | 273 pass on `1babc97` | `make model-test` |
| Efficiency, 5 sigma swing, pulses at 20 sigma | met: 100.00% of pulse samples kept, 0.000% of noise-only samples; not rerun with the model's port choice of `1babc97` | `runs/efficiency/record.rst` |
| Output at 10% occupancy, model | 2.147 Gb/s on the wire, 71.6% port load | `runs/efficiency/record.rst` |
| `make test` | 22 of 22 checks, 31 of 31 short top-level cases, on `27dfe5f`, and through `.ci/run` in a clean clone with an empty `HOME` on `5c35363` (13 min) | `runs/release-run-2/record.rst` |
| Full-length cases at the top level | 30 of 31 pass bit for bit on `27dfe5f`; `sustained_occupancy_full` fails there on the model's port choice and passes on `630497c` | `runs/release-run-2/record.rst`, `runs/top-sustained/record.rst` |
| Input rate | 10.24 Gb/s of samples on every full-length case (32 lanes at 400 Mb/s, 8 ASICs at 4 MS/s, 10 bits), `27dfe5f` | `runs/release-run-2/record.rst` |
| Output at 10% occupancy, RTL | 2.126-2.166 Gb/s, 69.6-73.2% of each port, `27dfe5f` | `runs/release-run-2/record.rst` |
| Sustained load at the 80% share | 79.8/79.9/79.8% over the second half, `27dfe5f` | `runs/release-run-2/record.rst` |
| Frame deadline of 500 us | no frame later than 286.5 us in the 31 full-length cases of `27dfe5f` | `runs/release-run-2/record.rst` |
| Line coverage of the RTL by the top-level testbench | 94.6% (3,817 of 4,037 lines) over the 31 short cases of `27dfe5f`, target 90% | `runs/release-run-2/record.rst` |
| Smoke test on the synthesized netlist | passes on two whole full-length cases of `27dfe5f` | `runs/release-run-2/record.rst` |
| Four-state run of the whole board (Icarus) | no unknown on any of the 9 output ports after reset, 130 us, on `27dfe5f`, where no frame left; 14 Ethernet frames again on `c039b1d` | `runs/top-fourstate/record.rst` |
| Domain resets at the top level | each domain reset alone through `DOMAIN_RESET` in mid-traffic and compared with the model, `reset_rx_clk_1` included | `doc/reset_tests.rst`, `runs/top-resets/record.rst`, `runs/eth-reply/record.rst` |
| Planted faults | 4 of 4 caught | `tests/mutants.tsv`, `make mutants` |
| Pin plan from the Trellis database, with check | done, 7 bad plans rejected | `doc/pin_plan.rst` |
| Clock-crossing list and routed-bound check | passes on the four seeds of `892d97a`, `8bbe65e`, `4ce8692` and `5c35363` (least margin 2.39 ns); on `27dfe5f` every pair is within bound (2.67 ns), and the check passes once row X57 is on one line (`9068808`) | `doc/clock_crossings.rst`, `make cdc-check` |
| Whole design fits | `5c35363`: 79,298 of 83,640 logic cells (94.8%), 56,671 FF, 198 of 208 EBR, 40 of 156 multipliers; `27dfe5f`: 81,338 (97.2%) | `runs/full-twelfth/record.rst`, `runs/full-eleventh/record.rst` |
| `core_clk`, 80 MHz | met on 4 of 4 seeds of `8bbe65e`, `4ce8692`, `27dfe5f` and `5c35363` (85.1-95.1 MHz) | `runs/full-ninth/record.rst` to `runs/full-eleventh/record.rst` |
| Word clock, 100 MHz | met on every seed of the four commits, 103.8-117.6 MHz | `runs/full-eighth/record.rst` to `runs/full-eleventh/record.rst` |
| `rgmii_rxc[0]`/`[1]`/`[2]`, 125 MHz | met on every seed of `892d97a`; `rgmii_rxc[0]` misses on seeds 3 and 4 of `27dfe5f` (117.7 and 116.6 MHz) and on seed 3 of `5c35363` (119.1 MHz) | `runs/full-eighth/record.rst` to `runs/full-eleventh/record.rst` |
| `tx_clk`, 125 MHz | **met on 3 of 4 seeds** of `5c35363` (131.3-132.6 MHz), 119.3 MHz on seed 1; 2 of 4 on `27dfe5f` | `runs/full-twelfth/record.rst`, `runs/full-eleventh/record.rst` |
| Hold | met on every seed of the four commits | same |
| Release rule | **not met**: seeds 2 and 4 of `5c35363` meet every clock, the committed seed 1 does not | `runs/full-twelfth/record.rst` |
| Bitstream | packed for seeds 2 and 4 of `5c35363` and seed 2 of `27dfe5f`, not for the committed seed 1 | `runs/full-twelfth/record.rst`, `runs/full-eleventh/record.rst` |

Out-of-context timing of each unit alone, LFE5U-85F grade 8 (aim a third
above the clock):

| Unit | Clock | Achieved | Run |
|---|---|---|---|
| Common-mode engine | 80 MHz | 152-157 MHz | `runs/cm_engine-neighbours/record.rst` |
| Zero suppressor | 80 MHz | 114.7-119.7 MHz | `make zs-pnr`, commit `9d3f047` |
| Link receiver | 100 MHz | 141.4-149.7 MHz | `make link-pnr`, commit `9d3f047` |
| Frame builder, core side | 80 MHz | 107.0 / 104.5 / 107.1 MHz, seeds 1 to 3, aim of 106.7 MHz met on seeds 1 and 3 | `make fb-timing`, commit `0c5c5c2` |
| Frame builder, TX side | 125 MHz | 149.3 / 153.0 / 152.5 MHz, seeds 1 to 3, aim of 166.7 MHz missed | `make fb-timing`, commit `0c5c5c2` |
| Ethernet port | 125 MHz TX and RX | 167.9 MHz TX, 189.2 MHz RX, seed 1 | `make eth-pnr`, commit `27dfe5f` |
| Timing core | 80 MHz | 111.1 MHz, seed 1 | `make timing-pnr`, commit `7304d89` |
| Register block and injectors | 80 / 125 MHz | 123.3 / 256.1 MHz, seed 1, release commit `3c8b296` | `make inject-pnr` |

## Known issues

Misses and parts not built:

- The release rule is not met. On `5c35363` seeds 2 and 4 meet every
  clock, but the committed seed 1 misses `tx_clk` (119.3 MHz) and seed 3
  misses `rgmii_rxc[0]` (119.1 MHz). The two paths have 6.6 and 7.1 ns of
  routing: a port's sent flag through the slot shift into the dispatcher's
  one-cycle choice among assign, load, discard and intake, and port 0's
  `rx_data` decode, placed 25 to 30 rows from the pins, into the payload
  word enable. The receiver path also failed on two seeds of `27dfe5f`.
  Registering the decode from the stage before `rx_data` and splitting the
  dispatcher's choice over two cycles are not built.
- Resource use is above the requirements' estimate of 53,700 LUTs: 81,338 of
  83,640 logic cells (97.2%) after packing on `27dfe5f`, 79,298 (94.8%) on
  `5c35363` with the smaller builder. By the netlist of `27dfe5f`, the link receivers (12,801 LUT
  equivalents against 7,200), the engines (19,733 against 17,600), the
  suppressors (12,392 against 9,600) and the frame builder (15,147 against
  3,500, 13,049 on the tip) are over. Most of the builder's rest is its
  eight prefetch units and its 8-way merge choice; a suppressor interface
  of two output banks instead of four reordered words would remove about
  1,000 LUTs on each side, and is not built.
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
- A boundary moved by a timing message is not announced by HEARTBEAT, as the
  specification states, so the ASICs leave it unmarked and the model marks
  only announced boundaries. The model refuses a case that moves a boundary
  while a link is in service, so moved boundaries are tested in empty frames
  only.
- The four-state run passes whether or not any frame leaves, because it
  checks for unknowns only. On `27dfe5f` no frame left, which was found by
  reading its summary (`runs/top-fourstate/record.rst`).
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
  one-bit net, and only a warning of the synthesis log shows it. No check
  fails on that warning.
- The descriptor buffer's block RAM output reaches the budget subtraction
  and the crossing FIFO without a register, so that path depends on where
  the RAM is placed.
- The release check of a frame runs only once every packet of the frame
  before it has been handed to a port, up to 141 us after the frame is
  complete under token-limited load; the specification says it runs when the
  frame is complete. A packet already handed to a port is counted both in
  the backlog and as taken tokens, so the check is pessimistic by up to six
  packets (about 9 kB), in the RTL and the model alike.
- The model follows one turned close decision at a time, and the surplus of
  queued wire bytes that it carries has no test of its own. The efficiency
  run was not repeated with the model's port choice of `1babc97`.
- The top-level dispatch trace reads RTL signals and state encodings by
  name, so a reordered state type gives wrong trace lines without an error.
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
  passed on `4ce8692`, which holds these changes; X3 (now `osc_clk` to
  `ref_clk`) has no routed path, because the `ref_clk` toggle has no reset,
  and the clocking-only build with row K11 was not synthesized. X57, the
  forwarding hold of the A7 fix, is within its bound on the four routed
  seeds of `27dfe5f`.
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
