#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tpcmodel import packets  # noqa: E402

ASICS = 8
PADS = 32
MAX_CLUSTER = 64
SUPPRESS_DELAY = 7
CORE_CYCLES_PER_SAMPLE = 20
CORE_NS = 12.5
TX_NS = 8.0
RESET_NS = 100.0               # testbench sources leave reset
FIRST_TICK_CYCLE = 40          # core cycles from the end of reset to tick 0, as driven by the testbench
ZS_DATA, ZS_PASS, ZS_OVERFLOW, ZS_OVERFLOW_SPAN = 0, 1, 2, 3
LOSS_STROBE = 4                # not a word: the source raises its loss strobe with this frame number
FRAME_NUMBERS = 128            # loss strobes name frames modulo this, counted from the first taken up
WIRE_OVERHEAD = 66             # bytes per packet on the wire besides the payload
RELEASE_DELAY_US = 5           # last sample's tick to the release check, about
CHECK_STATES = {"sum": 3, "compare": 4, "done": 5}   # check_state codes of packet_dispatch

# One entry per heartbeat frame: count, samples, occupancy per ASIC, and the special cases.
# "allow" marks frames that may arrive empty with the overflow flag or be cancelled.
SCENARIO = [
    dict(count=100, samples=512, occupancy=0.10, late_overflow=(1, 300)),
    dict(count=101, samples=512, occupancy=0.10, end_burst=7),
    dict(count=102, samples=512, occupancy=0.10, local_clock=1, out_of_service=[3]),
    dict(count=103, samples=512, occupancy=0.10, full_asic=2, allow=1),
    dict(count=104, samples=512, occupancy=0.20, allow=1),
    dict(count=105, samples=256, occupancy=0.10, zs_overflow=(5, 90)),
    dict(count=110, samples=256, occupancy=0.10, gap_frames=4, late_overflow=(6, 255)),
    dict(count=111, samples=256, occupancy=0.10, force_empty=1, local_clock=1,
         out_of_service=list(range(8))),
    dict(count=109, samples=128, occupancy=0.10, hold=1),
    dict(count=5000, samples=512, occupancy=0.10, restart=1, sample_jump=2_000_000),
    dict(count=5001, samples=512, occupancy=0.10, end_burst=0),
    dict(count=5002, samples=512, occupancy=0.10, allow=1, port_down=(1, 20.0, 40.0)),
    dict(count=5003, samples=512, occupancy=0.10, allow=1, port_down=(2, 5.0, 3.0)),
    dict(count=5004, samples=512, occupancy=0.10, allow=1),
    dict(count=5006, samples=512, occupancy=0.10, allow=1, deadline_us=120, port_down=(0, 30.0, 200.0)),
    dict(count=5007, samples=512, occupancy=0.10, allow=1, deadline_us=40),
    dict(count=5008, samples=512, occupancy=0.10),
    dict(count=5005, samples=64, occupancy=0.10, tail=1),
]


HOLD_FRAMES = 40
HOLD_NS = 150_000              # TX reset of the hold, 37.5 short frames
LONG_HOLD_FRAMES = 90
LONG_HOLD_NS = 300_000         # 75 short frames, more than the frame queue holds
DOWN_FRAMES = 600
DOWN_NS = 2_000_000            # every port down, 500 short frames
LONG_DOWN_FRAMES = 2750
LONG_DOWN_NS = 9_200_000       # past the range of a deadline stamp
LATE_RESEND_DOWN_NS = 60_000   # ports down after the final packet of the late-resend frame
RELEASE_BOUND_CYCLES = 64      # completion to the end of the release check, in tx_clk cycles
CROWDED_RESET_AFTER_NS = 20_000  # TX reset this long after the ports return, while the store drains
CROWDED_RESET_NS = 100          # shorter than the take-over wait
OWED_RESTARTS = (300, 340, 380, 420)  # short frames that restart the count, all dropped in the outage
# Twenty restarts open 21 runs, four more than the newest run and the table of 16 hold, so the
# frames from the 17th restart on may find the table full.
OWED_FULL_RESTARTS = tuple(range(300, 380, 4))
OWED_FULL_FIRST = OWED_FULL_RESTARTS[16]
PORT_GAP = 40                  # most idle cycles a testbench port adds after a packet
RELEASE_MARGIN_BYTES = 3 * 57 * 32   # what three ports send in the release check's margin
# After the 2 ms outage the store holds a run of about 124 header-only packets, which the
# dispatcher hands out every 28 to 29 cycles against 27.3 for three ports at line rate. Three
# short frames behind it get deadlines, found with +show_checks on this seed, that leave three
# ports at line rate the given bytes to spare by the true deadline: a data frame within the
# release margin, which must not leave late, a data frame just outside it, which must pass its
# check and leave whole in time, and a frame without clusters, which must pass its check and
# then be handed to a port within LATE_MARGIN of its deadline (low bound -1).
SQUEEZED = {471: dict(deadline_us=236, room=(0, 1000)),
            477: dict(deadline_us=229, room=(RELEASE_MARGIN_BYTES, RELEASE_MARGIN_BYTES + 1000), allow=0),
            480: dict(deadline_us=220, room=(-1, -1), allow=5, quiet=list(range(ASICS)))}


def pad_runs(rng, samples, occupancy, full, end_burst):
    """Kept runs of one pad within one frame, as (first, length) in frame samples."""
    if full:
        return [(0, samples)]
    runs = []
    mean_length = 10.0
    mean_gap = mean_length * (1.0 - occupancy) / occupancy
    position = int(rng.expovariate(1.0 / mean_gap))
    while position < samples:
        length = max(1, min(int(rng.expovariate(1.0 / mean_length)) + 1, samples - position))
        runs.append((position, length))
        position += length + 1 + int(rng.expovariate(1.0 / mean_gap))
    if end_burst:
        # every pad closes a cluster on the frame's last sample, all in the frame's last pass
        length = rng.randint(3, 8)
        runs = [(first, size) for first, size in runs if first + size < samples - length - 1]
        runs.append((samples - length, length))
    return runs


def clusters_of_frame(rng, frame):
    """Clusters keyed by (last sample, asic), each list in pad order, as 32-bit word lists."""
    out = {}
    for asic in range(ASICS):
        if asic in frame.get("out_of_service", []) and not frame.get("force_empty"):
            continue
        if asic in frame.get("quiet", []):
            continue
        full = frame.get("full_asic") == asic
        burst = frame.get("end_burst") == asic
        for pad in range(PADS):
            for first, length in pad_runs(rng, frame["samples"], frame["occupancy"], full, burst):
                start = first
                continued = 0
                while start < first + length:
                    size = min(MAX_CLUSTER, first + length - start)
                    samples = [rng.getrandbits(16) & 0xEFFF for _ in range(size)]
                    flags = continued | (rng.getrandbits(2) << 1)
                    header = ((asic * PADS + pad) << 24) | (start << 12) | (size << 4) | flags
                    words = [header]
                    for index in range(0, size, 2):
                        low = samples[index + 1] if index + 1 < size else 0
                        words.append((samples[index] << 16) | low)
                    out.setdefault((start + size - 1, asic), []).append((pad, words))
                    start += size
                    continued = 1
    for key in out:
        out[key].sort(key=lambda item: item[0])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--payload-limit", type=int, default=1472)
    parser.add_argument("--board-address", type=int, default=5)
    parser.add_argument("--corrupt", action="store_true", help="change one expected byte")
    parser.add_argument("--tx-reset", action="store_true",
                        help="reset the TX domain while frame 5002 is being sent")
    parser.add_argument("--core-reset", action="store_true",
                        help="reset the core domain in the middle of frame 5002")
    parser.add_argument("--release-loss", action="store_true",
                        help="port 0 falls during the release checks of frames 5001, 5004 and 5008")
    parser.add_argument("--cut-cancel", action="store_true",
                        help="a core reset cuts frame 5004 after its first packet entry")
    parser.add_argument("--short-frames", action="store_true",
                        help="150 frames of 5 samples at occupancy 0.9, so the builder falls 20 frames behind")
    parser.add_argument("--tx-hold", action="store_true",
                        help="hold the TX domain in reset while 40 short frames close")
    parser.add_argument("--late-resend", action="store_true",
                        help="port 0 falls just before the deadline of frame 5004")
    parser.add_argument("--tx-hold-long", action="store_true",
                        help="hold the TX domain in reset for 300 us while 90 short frames close")
    parser.add_argument("--ports-down", action="store_true",
                        help="every port down for 2 ms while 600 short frames close")
    parser.add_argument("--ports-down-deadline", action="store_true",
                        help="the same, with the deadline of every short frame checked")
    parser.add_argument("--span-marker", action="store_true",
                        help="ASIC 4 loses clusters in seven of ten frames, the last three behind a span marker")
    parser.add_argument("--release-timing", action="store_true",
                        help="ports held to half their line rate from frame 101 on, every release check timed")
    parser.add_argument("--release-early-loss", action="store_true",
                        help="three frames checked while a backlog waits for tokens, then port 2 lost")
    parser.add_argument("--tx-reset-crowded", action="store_true",
                        help="every port down for 2 ms, then a TX reset 20 us after they return, "
                             "while the crowded store drains and a frame is on the wire")
    parser.add_argument("--owed-restarts", action="store_true",
                        help="every port down for 2 ms, with four count restarts among the dropped frames")
    parser.add_argument("--owed-full", action="store_true",
                        help="every port down for 2 ms, with twenty count restarts among the dropped frames, "
                             "more than the owed run table holds")
    parser.add_argument("--tight-after-outage", action="store_true",
                        help="every port down for 2 ms, then a data frame meets its release check with little "
                             "room behind the run of header-only packets, and an empty frame is handed out late")
    parser.add_argument("--owed-takeover", action="store_true",
                        help="as --owed-full, with the TX reset of --tx-reset-crowded, whose take-over finds the "
                             "owed run table full")
    parser.add_argument("--ports-down-long", action="store_true",
                        help="every port down for 9.2 ms while 2750 short frames close, deadlines checked")
    args = parser.parse_args()
    if args.owed_takeover:
        args.owed_full = True
        args.tx_reset_crowded = True

    scenario = [dict(frame) for frame in SCENARIO]
    hold_frames, hold_ns = (LONG_HOLD_FRAMES, LONG_HOLD_NS) if args.tx_hold_long else (HOLD_FRAMES, HOLD_NS)
    if args.tx_hold or args.tx_hold_long:
        # frames of 16 samples, so that more than 16 close while the TX side is held
        short = [dict(count=6000 + number, samples=16, occupancy=0.05) for number in range(hold_frames)]
        scenario[-1:-1] = short
    args.ports_down_deadline = args.ports_down_deadline or args.ports_down_long
    args.ports_down = (args.ports_down or args.ports_down_deadline or args.tx_reset_crowded or args.owed_restarts
                       or args.owed_full or args.tight_after_outage)
    down_frames, down_length = (LONG_DOWN_FRAMES, LONG_DOWN_NS) if args.ports_down_long else (DOWN_FRAMES, DOWN_NS)
    if args.ports_down:
        # frames of 16 samples, the shortest heartbeat period, so that the frame queue fills
        short = [dict(count=6000 + number, samples=16, occupancy=0.05) for number in range(down_frames)]
        if args.owed_restarts or args.owed_full:
            # each restart jumps the count by 10000, far past GAP_LIMIT
            restarts = OWED_FULL_RESTARTS if args.owed_full else OWED_RESTARTS
            jump = 0
            for number, frame in enumerate(short):
                if number in restarts:
                    jump += 10000
                    frame["restart"] = 1
                frame["count"] += jump
                if args.owed_full and number >= OWED_FULL_FIRST:
                    frame["refusable"] = True
        if args.tight_after_outage:
            for number, setting in SQUEEZED.items():
                short[number].update(setting)
        scenario[-1:-1] = short
    if args.late_resend:
        frame = next(item for item in scenario if item["count"] == 5004)
        frame.update(allow=1, tight=True)
    triggers = []
    port_share = 205
    release_bound = 0
    if args.release_timing:
        # From frame 101 on the three ports take 1.5 Gb/s against about 2.1 Gb/s offered, so a
        # backlog waits for tokens and frames are complete while earlier packets still wait.
        port_share = 128
        release_bound = RELEASE_BOUND_CYCLES
        for frame in scenario:
            frame["allow"] = max(frame.get("allow", 0), 1)
        triggers.append(f"drain {101:x} 0 0")
    if args.release_early_loss:
        # The ports are held to a quarter of their line rate, 94 bytes per microsecond in all,
        # from frame 5000 on, so a backlog builds at the testbench's occupancy. Frames 5001 (n - 1),
        # 5002 (n) and 5003 (n + 1) complete behind it and pass their checks with three ports, and
        # port 2 then falls for 2 ms. The deadline of 5002 fits its backlog on three ports but
        # not on two, so it must be checked again before its first packet leaves, and no data
        # packet of it may leave late.
        port_share = 64
        place = next(index for index, item in enumerate(scenario) if item["count"] == 5000)
        early = [dict(count=5000, samples=512, occupancy=0.10, restart=1, sample_jump=2_000_000,
                      deadline_us=1000),
                 dict(count=5001, samples=220, occupancy=0.10, deadline_us=1000),
                 dict(count=5002, samples=780, occupancy=0.10, checked=True),
                 dict(count=5003, samples=110, occupancy=0.10, deadline_us=1000, port_down=(2, 12.0, 2000.0)),
                 dict(count=5004, samples=512, occupancy=0.10)]
        scenario[place:place + 5] = early
        for frame in scenario[place:]:
            frame["allow"] = max(frame.get("allow", 0), 1)
        triggers.append(f"drain {5000:x} 0 0")
    if args.release_loss:
        # Each deadline leaves time for the frame on three ports but not on two, so the frame
        # must be rechecked after the loss and sent empty with the overflow flag.
        for count, state in ((5001, "sum"), (5004, "compare"), (5008, "done")):
            frame = next(item for item in scenario if item["count"] == count)
            frame.update(allow=1, tight=True)
            triggers.append(f"check {count:x} {CHECK_STATES[state]} 0 {int(200_000 / TX_NS)}")
    if args.cut_cancel:
        frame = next(item for item in scenario if item["count"] == 5004)
        frame.update(allow=3)
        lost = next(item for item in scenario if item["count"] == 5006)
        lost.update(allow=2)

    if args.short_frames:
        # The suppressor outputs fill, and the builder trails the frame starts by more than 16
        # frames. Frames of the run may be empty, and every frame must come out once.
        place = next(index for index, item in enumerate(scenario) if item["count"] == 5008)
        short = [dict(count=6000 + index, samples=5, occupancy=0.90, allow=1) for index in range(150)]
        scenario[place:place] = short
        scenario[place + len(short)].update(allow=1)

    if args.span_marker:
        # Four owed markers for 7000 to 7003, then a span over 7004 to 7008 in which ASIC 4
        # loses clusters in 7005 and 7008 alone and closes none in 7004, 7006 and 7007. The
        # suppressor names 7005 and 7008 by its loss strobe before the span marker goes out.
        place = next(index for index, item in enumerate(scenario) if item["count"] == 5008)
        span = [dict(count=7000 + number, samples=64, occupancy=0.10) for number in range(10)]
        for number in range(4):
            span[number].update(zs_overflow=(4, 20 + number))
        for number in (4, 6, 7):
            span[number].update(quiet=[4])
        span[5].update(lost=4)
        span[8].update(lost=4, span=(4, 40, 0b10010))
        span[4].update(span_head=4)
        scenario[place:place] = span

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    slot_lines = []
    zs_lines = [[] for _ in range(ASICS)]
    frames = []
    port_events = []
    frame_ends = []
    refusable = set()                  # counts that may send nothing once the owed run table is full
    squeezed = {}                      # count: least and most bytes to spare at the release check
    frame_starts = {}
    deadlines = {}
    tick = 0
    sample = 0
    span_words = {}
    for frame in scenario:
        if frame.get("span"):
            asic, offset, bits = frame["span"]
            head = next(index for index, item in enumerate(scenario) if item.get("span_head") == asic)
            span_words[asic] = [(LOSS_STROBE, (head + number) % FRAME_NUMBERS, None, None)
                                for number in range(bits.bit_length()) if bits >> number & 1]
            span_words[asic].append((ZS_OVERFLOW_SPAN, None, frame, offset))
    span_frames = {}
    span_sample = 0
    for frame in scenario:
        span_sample += frame.get("sample_jump", 0)
        if frame.get("span"):
            span_frames[frame["count"]] = span_sample
        span_sample += frame["samples"]
    for frame in scenario:
        if frame.get("sample_jump"):
            sample += frame["sample_jump"]
        frame_starts[frame["count"]] = tick
        clusters = clusters_of_frame(rng, frame)
        words = [words for offset in range(frame["samples"]) for asic in range(ASICS)
                 for _, words in clusters.get((offset, asic), [])]
        frame["wire"] = sum(len(payload) + WIRE_OVERHEAD for payload in
                            packets.build_frame(frame["count"], words, 0, 0, args.payload_limit, args.board_address))
        if frame.get("checked"):
            # 1.2 times what three ports need for the bytes ahead of the frame at its check, which
            # is 0.8 of what two ports need. The ports send from the end of frame 5000 on.
            rate = 3 * port_share / 256 * 125.0
            ahead = sum(item["wire"] for item in scenario if 5000 <= item["count"] <= frame["count"])
            sent = rate * sum(item["samples"] for item in scenario if 5000 < item["count"] <= frame["count"]) / 4
            frame["deadline_us"] = min(1000, RELEASE_DELAY_US + int(1.2 * (ahead - sent) / rate))
        if frame.get("tight"):
            frame["deadline_us"] = RELEASE_DELAY_US + int(frame["wire"] / 2.4 / 125.0)
        service = 0xFF
        for asic in frame.get("out_of_service", []):
            service &= ~(1 << asic)
        invalid_mask = ~service & 0xFF
        ordered = []
        for offset in range(frame["samples"]):
            pass_number = tick + SUPPRESS_DELAY + 1
            start = 1 if offset == 0 else 0
            slot_lines.append(
                f"{sample:08x} {start} {offset:03x} {service:02x} {frame['count'] & 0xFFFFFFFF:08x} "
                f"{frame.get('local_clock', 0)} {frame.get('restart', 0)} {frame.get('force_empty', 0)} "
                f"{frame.get('hold', 0)} {frame.get('gap_frames', 0):02x} {frame.get('deadline_us', 500)}")
            for asic in range(ASICS):
                overflow = frame.get("zs_overflow") == (asic, offset)
                late = frame.get("late_overflow") == (asic, offset)
                items = clusters.get((offset, asic), [])
                if frame.get("span_head") == asic and offset == 0:
                    # The span marker reaches the head while the builder takes up the first
                    # frame of the span, as when the builder trails a stalled suppressor.
                    for kind, data, owner, at in span_words[asic]:
                        if data is None:
                            data = span_frames[owner["count"]] + at
                        zs_lines[asic].append(f"{pass_number:x} {kind} {data:08x}")
                if frame.get("lost") == asic:
                    continue
                if overflow:
                    zs_lines[asic].append(f"{pass_number:x} {ZS_OVERFLOW} {sample:08x}")
                elif items or late:
                    zs_lines[asic].append(f"{pass_number:x} {ZS_PASS} {sample:08x}")
                for _, words in items:
                    ordered.append(words)
                    if not overflow:
                        for word in words:
                            zs_lines[asic].append(f"{pass_number:x} {ZS_DATA} {word:08x}")
                # the rest of the pass dropped after its pass word, as a suppressor reports it
                if late:
                    zs_lines[asic].append(f"{pass_number:x} {ZS_OVERFLOW} {sample:08x}")
            tick += 1
            sample += 1
        end_ns = (FIRST_TICK_CYCLE + CORE_CYCLES_PER_SAMPLE * tick) * CORE_NS
        if frame.get("tail"):
            # the tail frame only closes the one before it
            continue
        flags = 0
        if frame.get("local_clock"):
            flags |= packets.FLAG_LOCAL_CLOCK
        if frame.get("restart"):
            flags |= packets.FLAG_RESTART
        for gap in range(frame.get("gap_frames", 0), 0, -1):
            gap_payloads = packets.build_frame(frame["count"] - gap, [], packets.FLAG_GAP, 0,
                                               args.payload_limit, args.board_address)
            frames.append((frame["count"] - gap, 0, gap_payloads))
        if frame.get("hold"):
            continue
        data = ordered
        if frame.get("force_empty"):
            data = []
        if frame.get("zs_overflow") or frame.get("late_overflow") or frame.get("lost") is not None:
            data = []
            flags |= packets.FLAG_OVERFLOW
        payloads = packets.build_frame(frame["count"], data, flags, invalid_mask,
                                       args.payload_limit, args.board_address)
        frames.append((frame["count"], frame.get("allow", 0), payloads))
        if frame.get("refusable"):
            refusable.add(frame["count"])
        if frame.get("room"):
            squeezed[frame["count"]] = frame
        frame_ends.append((len(frames) - 1, end_ns))
        if frame.get("tight") or frame.get("checked") or frame.get("room"):
            last_tick_ns = RESET_NS + end_ns - CORE_CYCLES_PER_SAMPLE * CORE_NS
            deadlines[frame["count"]] = int(last_tick_ns + frame["deadline_us"] * 1000.0)
        if frame.get("port_down"):
            port, after_us, length_us = frame["port_down"]
            start_ns = end_ns + after_us * 1000.0
            port_events.append((int(start_ns / TX_NS), port, int(length_us * 1000.0 / TX_NS)))

    resets = []
    if args.tx_reset:
        # frames ending up to 700 us before the reset may be cut short, the frame that holds
        # the reset may be lost, and every later frame must arrive whole
        reset_ns = next(end for index, end in frame_ends if frames[index][0] == 5002) + 30_000.0
        resets.append(("tx", int(reset_ns), 200))
        for index, end in frame_ends:
            if reset_ns - 700_000.0 <= end <= reset_ns + 140_000.0:
                count, _, payloads = frames[index]
                frames[index] = (count, 2, payloads)

    if args.core_reset:
        # the unit loses the frame in progress and the frames not yet handed to the TX side, and
        # takes up again at the next frame start, whose words are the first it is sent
        start_tick = frame_starts[5002]
        reset_ns = (FIRST_TICK_CYCLE + CORE_CYCLES_PER_SAMPLE * (start_tick + 200)) * CORE_NS + 100.0
        drop_below = frame_starts[5003] + SUPPRESS_DELAY + 1
        resets.append(("core", int(reset_ns), 200, drop_below))
        for index, end in frame_ends:
            if reset_ns - 700_000.0 <= end <= reset_ns + 250_000.0:
                count, _, payloads = frames[index]
                frames[index] = (count, 2, payloads)

    if args.tx_hold or args.tx_hold_long:
        # Frames cut by the reset may be lost. Every frame that closes while the TX side is
        # held must still go out, whole or empty with the overflow flag, and later ones whole.
        start_tick = frame_starts[6002]
        reset_ns = (FIRST_TICK_CYCLE + CORE_CYCLES_PER_SAMPLE * start_tick) * CORE_NS + 100.0
        resets.append(("tx", int(reset_ns), hold_ns))
        for index, end in frame_ends:
            count, _, payloads = frames[index]
            if reset_ns - 700_000.0 <= end <= reset_ns + 4_000.0:
                frames[index] = (count, 2, payloads)
            elif reset_ns < end <= reset_ns + hold_ns + 50_000.0:
                frames[index] = (count, 1, payloads)

    if args.ports_down:
        # Frames closing up to a deadline before the ports fall, while they are down, or while
        # the backlog drains after they return, may go out empty with the overflow flag or be
        # cancelled. Every one must still go out.
        down_ns = next(end for index, end in frame_ends if frames[index][0] == 6002)
        # the owed run of a long outage takes about 0.5 us a count to drain
        drain_ns = 2_000_000.0 if args.ports_down_long else 400_000.0
        if args.tx_reset_crowded or args.owed_restarts or args.owed_full:
            # the counts owed by the reset or by the older runs drain behind the others
            drain_ns = 600_000.0
        for port in range(3):
            port_events.append((int(down_ns / TX_NS), port, int(down_length / TX_NS)))
        for index, end in frame_ends:
            count, _, payloads = frames[index]
            if down_ns - 600_000.0 <= end <= down_ns + down_length + drain_ns:
                # With the table full, the take-over owes none of the committed frames.
                allow = 4 if count in refusable else 6 if args.owed_takeover else 1
                frames[index] = (count, squeezed[count].get("allow", allow) if count in squeezed else allow,
                                 payloads)
            if args.ports_down_deadline and count >= 6000:
                last_tick_ns = RESET_NS + end - CORE_CYCLES_PER_SAMPLE * CORE_NS
                deadlines[count] = int(last_tick_ns + 500_000.0)
        if args.tx_reset_crowded:
            # Every frame must still leave, whole, empty with the overflow flag or cancelled, and
            # none may be cut short without a cancel packet.
            resets.append(("tx", int(down_ns + down_length + CROWDED_RESET_AFTER_NS), CROWDED_RESET_NS))

    if args.late_resend:
        # Every port falls once the final data packet of the frame has gone to port 1, and comes
        # back after the frame's deadline. The packets the ports held must not leave late, so the
        # frame must be cancelled.
        triggers.append(f"last {5004:x} {int(LATE_RESEND_DOWN_NS / TX_NS)} 1")

    if args.cut_cancel:
        # the reset time is found by the testbench, so only the frame lost with it is known here
        triggers.append(f"cut {5004:x} 200 {frame_starts[5007] + SUPPRESS_DELAY + 1}")

    if args.corrupt:
        payloads = frames[1][2]
        broken = bytearray(payloads[1])
        broken[40] ^= 0x01
        payloads[1] = bytes(broken)

    (out / "slots.txt").write_text("\n".join(slot_lines) + "\n")
    for asic in range(ASICS):
        (out / f"zs_{asic}.txt").write_text("\n".join(zs_lines[asic] + ["ffffffff 0 00000000"]) + "\n")
    (out / "ports.txt").write_text("".join(f"{t} {p} {d}\n" for t, p, d in port_events) + "-1 0 0\n")
    with open(out / "expected.txt", "w") as handle:
        for count, allow, payloads in frames:
            handle.write(f"F {count:08x} {allow} {len(payloads)} {deadlines.get(count, 0)}\n")
            for index, payload in enumerate(payloads):
                handle.write(f"P {count:08x} {index:04x} {payload.hex()}\n")
        handle.write("E 00000000 0 0 0\n")
    (out / "resets.txt").write_text("".join(" ".join(str(item) for item in reset) + "\n" for reset in resets)
                                    + "end 0 0\n")
    (out / "triggers.txt").write_text("".join(line + "\n" for line in triggers) + "end 0 0 0\n")
    (out / "squeezed.txt").write_text("".join(f"{count:08x} {frame['room'][0]} {frame['room'][1]}\n"
                                              for count, frame in squeezed.items()) + "ffffffff -2 0\n")
    # Ports of the squeezed run send at line rate, as the release check assumes.
    port_gap = 0 if args.tight_after_outage else PORT_GAP
    (out / "settings.txt").write_text(f"{args.payload_limit} {args.board_address} {len(slot_lines)} {port_share} "
                                      f"{release_bound} {int(args.owed_full)} {int(args.owed_takeover)} {port_gap}\n")
    print(f"{len(frames)} frames, {sum(len(p) for _, _, p in frames)} packets, {len(slot_lines)} ticks")


if __name__ == "__main__":
    main()
