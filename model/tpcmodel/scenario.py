import json
import math
import os
from dataclasses import dataclass, field

import numpy as np
import yaml

from . import lane, physics
from .packets import wire_bytes
from .board import (ASICS, LANE_BAD_SYNC, LANE_CRC_ERROR, LANE_DEAD, LANES, REFERENCE_NS,
                    SAMPLE_NS, Board, DECISION_PASSES)
from .settings import RESET_REGISTERS, Settings, address_of

FIRST_BOUNDARY_CYCLE = 4000
REGISTER_SETUP_NS = 50000.0       # initial settings are written before the first boundary
RETURN_PHASE = 0.25               # switch-back lands a quarter frame into a local frame
MESSAGE_PHASE = 0.5               # returning messages land half a frame off the local grid
# The reference stops this far into its sample. The board's switch pulse comes 225 to 262.5 ns
# after the first missing edge, by the oscillator's phase, and the model takes it at 275 ns, so
# that both fall in the same board sample only when the stop is well clear of a sample start.
STOP_PHASE_NS = 100.0
EVENT_TYPES = ("crc_error", "dead_link", "link_drop", "saturate", "baseline_step", "rate",
               "missing_heartbeat", "register", "port_down", "clock_loss", "watch",
               "inject_pattern", "stored_packet", "move_boundary", "sync_error")


@dataclass
class Scenario:
    name: str
    settings: Settings
    seed: int
    first_count: int
    data_start: int                                      # sample number of data frame 0
    data_frames: int
    steps: int = 0
    raw: np.ndarray = None
    first_sample: int = 0                                # sample number of raw[0]
    lead: int = 0                                        # samples skipped at the second boundary
    status: np.ndarray = None
    generated: object = None
    dead_links: int = 0
    messages: list = field(default_factory=list)       # (boundary time ns, count)
    stops: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    osc_ppm: float = 0.0
    register_writes: list = field(default_factory=list)
    setup_writes: list = field(default_factory=list)
    phy_events: list = field(default_factory=list)
    watch_pads: list = field(default_factory=list)
    watch_from: int = 0
    timing_lines: list = field(default_factory=list)
    resets: list = field(default_factory=list)          # (request time ns, register, value)
    reset_settings: Settings = None
    description: str = ""
    _result: tuple = None

    def raw_sample(self, sample):
        index = sample - self.first_sample
        if not 0 <= index < len(self.raw):
            raise IndexError(f"sample {sample} is outside the generated data")
        return self.raw[index]

    def lane_status(self, sample):
        return self.status[sample - self.first_sample]

    def time_of(self, sample):
        """Time at which the board starts a sample of the first numbering, in ns."""
        return FIRST_BOUNDARY_CYCLE * REFERENCE_NS + _step_of(sample, self.lead,
                                                             self.settings.hb_period) * SAMPLE_NS

    def result(self):
        if self._result is None:
            board = Board(self.reset_settings)
            output, stats = board.run(self)
            self.board = board
            self._result = (output, stats, board.frames)
        return self._result


# LOADING
def load(path, reset_settings=None):
    with open(path) as handle:
        spec = yaml.safe_load(handle)
    return build(spec, reset_settings)


def _absolute(item, period, data_start):
    return data_start + period * int(item.get("frame", 0)) + int(item.get("sample", 0))


def _step_of(sample, lead, period):
    """Samples from the first boundary to a sample of the first numbering."""
    if sample < period:
        return sample
    if sample < period + lead:
        raise ValueError(f"sample {sample} is skipped by the board at the second boundary")
    return sample - lead


def board_reset(base):
    """Settings that the testbench's board resets to."""
    if base == "short":
        # the short testbench builds the board with RETURN_STABLE at 4000 cycles
        reset = Settings.short()
        reset.return_stable = 4000
        return reset
    return Settings()


def build(spec, reset_settings=None):
    base = spec.get("base", "short")
    settings = Settings.from_dict(spec.get("settings") or {},
                                  Settings.short() if base == "short" else Settings())
    reset = (reset_settings or board_reset(base)).copy()
    period = settings.hb_period

    # The setup writes execute in the first processing frame, so the board runs the first frame
    # with its reset period, and the message of the second frame cuts it short. The numbering
    # then goes on from the reset period, ahead of the timing system by the difference.
    if period > reset.hb_period:
        raise ValueError(f"HB_PERIOD {period} is longer than the board's reset value "
                         f"{reset.hb_period}, so the board's second frame would start before "
                         "its message")
    lead = reset.hb_period - period
    learn_frames = math.ceil(settings.learn_samples / period)
    start_step = (settings.train_heartbeats + learn_frames) * period
    data_start = start_step + lead
    scenario = Scenario(name=spec["name"], settings=settings, seed=int(spec.get("seed", 1)),
                        first_count=int(spec.get("first_count", 1000)), data_start=data_start,
                        data_frames=int(spec.get("data_frames", 4)), lead=lead,
                        description=spec.get("description", ""), reset_settings=reset)
    events = spec.get("events") or []
    for event in events:
        if event["type"] not in EVENT_TYPES:
            raise ValueError(f"unknown event type {event['type']}")

    origin = FIRST_BOUNDARY_CYCLE * REFERENCE_NS
    steps = start_step + scenario.data_frames * period
    highest = steps + lead
    lowest = 0
    missing = set()
    loss = None
    moves = []
    for event in events:
        if event["type"] == "missing_heartbeat":
            missing |= {start_step + period * frame for frame in event["frames"]}
        if event["type"] == "clock_loss":
            loss = event
        if event["type"] == "move_boundary":
            moves.append((start_step + period * int(event["frame"]), int(event["shift"]),
                          int(event.get("count_offset", 0))))
    if moves and loss is not None:
        raise ValueError("a case cannot both move a boundary and lose the clock")
    moves.sort()

    # A move steps the timing system's phase by its shift in samples, later when positive,
    # and its count by the offset, from the boundary of its frame on.
    def stepped(boundary):
        shift = sum(move[1] for move in moves if move[0] <= boundary)
        offset = sum(move[2] for move in moves if move[0] <= boundary)
        return shift, offset

    if moves:
        final_shift, final_offset = stepped(steps)
        highest = max(highest, steps + lead + period * final_offset - final_shift + period)
        lowest = min(lowest, period * final_offset)

    # TIMING SYSTEM
    messages = []
    last_message_step = steps + period
    if loss is not None:
        stop_step = _step_of(_absolute(loss, period, data_start), lead, period)
        stop_time = origin + stop_step * SAMPLE_NS + STOP_PHASE_NS
        scenario.osc_ppm = float(loss.get("osc_ppm", 50))
        stable_ns = settings.return_stable * REFERENCE_NS
        earliest = stop_time + float(loss.get("outage_us", 20)) * 1000.0
        frame = math.ceil((earliest + stable_ns - origin) / (period * SAMPLE_NS))
        while True:
            back_time = origin + (frame + RETURN_PHASE) * period * SAMPLE_NS
            start_time = back_time - stable_ns - 100.0
            if start_time >= earliest:
                break
            frame += 1
        start_cycle = int(round(start_time / REFERENCE_NS))
        stop_cycle = int(round(stop_time / REFERENCE_NS))
        scenario.stops = [stop_cycle * REFERENCE_NS]
        scenario.starts = [start_cycle * REFERENCE_NS]
        scenario.timing_lines += [(stop_cycle, f"stop {stop_cycle}"),
                                  (start_cycle, f"start {start_cycle}")]
        last_message_step = stop_step
        message_step = (frame + MESSAGE_PHASE) * period
        expected = scenario.first_count + frame + 1
        count = expected + int(loss.get("count_offset", 0))
        renumbered = lead + period * (count - scenario.first_count)
        tail = (settings.train_heartbeats + 2 + learn_frames + scenario.data_frames) * period
        steps = int(message_step) + tail
        highest = max(int(message_step) + lead + period, renumbered + tail)
        lowest = min(0, renumbered)
        for index in range(tail // period + 2):
            step = message_step + index * period
            messages.append((origin + step * SAMPLE_NS, count + index))
    for boundary in range(0, last_message_step, period):
        if boundary in missing and boundary != 0:
            continue
        shift, offset = stepped(boundary)
        messages.append((origin + (boundary + shift) * SAMPLE_NS,
                         scenario.first_count + boundary // period + offset))
    messages.sort()
    scenario.messages = messages
    for time, count in messages:
        cycle = int(round(time / REFERENCE_NS))
        scenario.timing_lines.append((cycle, f"boundary {cycle} {count & 0xFFFFFFFF}"))
    scenario.timing_lines.sort()
    scenario.steps = steps

    # SIGNALS
    # A count restart backwards renumbers samples below zero, so the data start there.
    scenario.first_sample = lowest
    samples = highest - lowest + period + settings.skew_window + 64
    signal = physics.Signal.from_dict(spec.get("signal"))
    rate = np.full(samples, signal.pulse_rate)
    overrides = []
    status = np.zeros((samples, ASICS, LANES), dtype=np.uint8)
    for event in events:
        kind = event["type"]
        first = _absolute(event, period, data_start)
        time = scenario.time_of(first)
        first -= lowest
        if kind == "rate":
            last = first + period * int(event.get("frames", 1))
            rate[first:last] = float(event["pulse_rate"])
        elif kind in ("saturate", "baseline_step"):
            selection = np.zeros((ASICS, 32), dtype=bool)
            if kind == "saturate":
                pads = event.get("pads", "all")
                pads = range(32) if pads == "all" else pads
                for pad in pads:
                    selection[int(event["asic"]), pad] = True
                last = first + int(event.get("samples", period))
                overrides.append((first, last, selection, "set", int(event.get("value", 1023))))
            else:
                for pad in event["pads"]:
                    selection[pad // 32, pad % 32] = True
                    scenario.watch_pads.append(pad)
                scenario.watch_from = first + lowest
                overrides.append((first, samples, selection, "add", float(event["step"])))
        elif kind == "watch":
            scenario.watch_pads += [int(pad) for pad in event["pads"]]
        elif kind == "crc_error":
            status[first, int(event["asic"]), int(event["lane"])] = LANE_CRC_ERROR
        elif kind == "link_drop":
            last = first + int(event.get("samples", 16))
            status[first:last, int(event["asic"]), :] = LANE_BAD_SYNC
        elif kind == "sync_error":
            last = first + int(event.get("samples", 1))
            status[first:last, int(event["asic"]), int(event["lane"])] = LANE_BAD_SYNC
        elif kind == "dead_link":
            status[:, int(event["asic"]), :] = LANE_DEAD
            scenario.dead_links |= 1 << int(event["asic"])
        elif kind == "register":
            address = address_of(event["name"], event.get("pad"))
            scenario.register_writes.append((time, address, int(event["value"])))
            if event["name"] in RESET_REGISTERS.values():
                scenario.resets.append((time, event["name"], int(event["value"])))
        elif kind == "inject_pattern":
            for index, word in enumerate(pattern_words(event)):
                scenario.register_writes.append((time, address_of("pattern", index), word))
        elif kind == "stored_packet":
            body = stored_packet_bytes(event)
            body += bytes(-len(body) % 4)
            for index in range(len(body) // 4):
                word = int.from_bytes(body[4 * index:4 * index + 4], "big")
                scenario.register_writes.append((time, address_of("packet", index), word))
            scenario.register_writes.append((time + SAMPLE_NS, address_of("packet_length"),
                                             int(event["length"])))
        elif kind == "port_down":
            scenario.phy_events.append(("down", int(event["port"]), time))
            scenario.phy_events.append(("up", int(event["port"]),
                                        time + float(event.get("duration_us", 20)) * 1000.0))
    scenario.generated = physics.generate(signal, samples, scenario.seed, rate=rate,
                                          overrides=overrides)
    scenario.raw = scenario.generated.raw
    scenario.status = status

    # settings that differ from the reset defaults are written before the first boundary
    defaults = Settings()
    time = REGISTER_SETUP_NS
    for name, value in settings.as_dict().items():
        if name in ("threshold", "weight", "mask", "board_address"):
            if name != "board_address":
                for pad, entry in enumerate(value):
                    if entry != getattr(defaults, name)[pad]:
                        scenario.setup_writes.append((time, address_of(name, pad), entry))
                        time += 1000.0
            continue
        if value != getattr(defaults, name):
            scenario.setup_writes.append((time, address_of(name), value))
            time += 1000.0
    if time >= origin - 10000.0:
        raise ValueError("too many setup writes before the first boundary")
    return scenario


def pattern_words(event):
    """Pattern window words of an inject_pattern event: a baseline with single pads set."""
    samples = int(event["samples"])
    values = [[int(event.get("baseline", 150))] * 32 for _ in range(samples)]
    for sample, pad, value in event.get("set", []):
        values[sample][pad] = int(value)
    return [values[sample][2 * pair] | values[sample][2 * pair + 1] << 16
            for sample in range(samples) for pair in range(16)]


def stored_packet_bytes(event):
    """An Ethernet frame without its FCS: broadcast, a local source, the type, then a ramp."""
    length = int(event["length"])
    header = bytes.fromhex("ffffffffffff0200000000fe") + int(event.get("ethertype", 0x88B5)).to_bytes(2, "big")
    body = header + bytes((7 * i + int(event.get("start", 3))) & 0xFF for i in range(max(0, length - 14)))
    return body[:length]


# TESTBENCH FILES
def _compared(scenario):
    output, stats, frames = scenario.result()
    last_pass = scenario.steps - 1 - DECISION_PASSES - scenario.settings.skew_window
    compared = [frame for frame in frames if frame.end_pass is not None
                and frame.end_pass + DECISION_PASSES <= last_pass and frame.released]
    return compared, stats


def write_stimulus(scenario, outdir):
    os.makedirs(outdir, exist_ok=True)
    output, stats, frames = scenario.result()
    marks = scenario.board.announced
    samples = len(scenario.raw)
    raw = scenario.raw
    status = scenario.status
    first_sample = scenario.first_sample
    for asic in range(ASICS):
        lines = [f"base {first_sample}"] if first_sample else []
        for index_sample in range(samples):
            sample = index_sample + first_sample
            tag = sample & 0x7F
            mark = int(sample in marks)
            row = []
            for index in range(LANES):
                state = status[index_sample, asic, index]
                if state in (LANE_BAD_SYNC, LANE_DEAD):
                    row.append("0" * 25)
                    continue
                pads = [int(value) for value in raw[index_sample, asic, 8 * index:8 * index + 8]]
                frame = lane.encode_frame(tag, mark, pads)
                if state == LANE_CRC_ERROR:
                    frame ^= 1 << 8
                row.append(f"{frame:025x}")
            lines.append(" ".join(row))
        with open(os.path.join(outdir, f"asic{asic}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    with open(os.path.join(outdir, "timing.txt"), "w") as handle:
        handle.write(f"osc_ppm {scenario.osc_ppm:g}\n")
        for _, line in scenario.timing_lines:
            handle.write(line + "\n")
    with open(os.path.join(outdir, "phy.txt"), "w") as handle:
        for kind, port, time in sorted(scenario.phy_events, key=lambda item: item[2]):
            handle.write(f"{kind} {port} {int(round(time))}\n")
    with open(os.path.join(outdir, "registers.txt"), "w") as handle:
        for time, address, data in scenario.setup_writes + sorted(scenario.register_writes):
            handle.write(f"write {int(round(time))} {address:08x} {data & 0xFFFFFFFF:08x}\n")
    with open(os.path.join(outdir, "resets.txt"), "w") as handle:
        for time, name, value, executed in scenario.board.reset_log:
            handle.write(f"{name} {int(round(time))} {value & 0xFFFFFFFF:08x} "
                         f"{int(round(executed))}\n")


def _compact(settings):
    for name in ("threshold", "weight", "mask"):
        if len(set(settings[name])) == 1:
            settings[name] = settings[name][0]
    return settings


def write_expected(scenario, outdir):
    os.makedirs(outdir, exist_ok=True)
    compared, stats = _compared(scenario)
    lines = []
    free = []
    may_overflow = []
    held = []
    for frame in compared:
        if frame.hold:
            held.append(frame.count)
            continue
        if frame.free:
            free.append(frame.count)
            continue
        payloads = frame.packets
        if frame.marginal:
            may_overflow.append(frame.count)
            payloads = frame.whole
        for index, payload in enumerate(payloads):
            lines.append((frame.count, index, payload.hex()))
    lines.sort(key=lambda item: (item[0], item[1]))
    with open(os.path.join(outdir, "expected.txt"), "w") as handle:
        for count, index, payload in lines:
            handle.write(f"{count:08x} {index} {payload}\n")
    with open(os.path.join(outdir, "stored.txt"), "w") as handle:
        for port, body in scenario.board.stored:
            handle.write(f"{port} {body.hex()}\n")

    output = scenario.result()[0]
    delivered = {(count, index) for count, index, _ in output}
    for frame in compared:
        if frame.hold or frame.free:
            continue
        for index in range(len(frame.packets)):
            if (frame.count, index) not in delivered:
                raise RuntimeError(f"model lost packet {frame.count:08x}/{index}")
    duplicates = len(output) - len({(count, index) for count, index, _ in output})
    start = FIRST_BOUNDARY_CYCLE * REFERENCE_NS
    middle = start + stats.duration_ns / 2
    late = sum(wire_bytes(len(payload)) for _, _, payload, _, time in scenario.board.sent
               if middle <= time < start + stats.duration_ns)

    with open(os.path.join(outdir, "frames.txt"), "w") as handle:
        for frame in compared:
            state = ("held" if frame.hold else "free" if frame.free else "may_overflow"
                     if frame.marginal else "overflow" if frame.overflow else "sent")
            handle.write(f"{frame.count:08x} sample {frame.start_sample + frame.offset} "
                         f"pass {frame.start_pass} "
                         f"flags {frame.flags:02x} mask {frame.mask:02x} "
                         f"clusters {len(frame.clusters)} packets {len(frame.packets)} {state}\n")

    counts = [frame.count for frame in compared]
    summary = {
        "name": scenario.name,
        "description": scenario.description,
        "settings": _compact(scenario.settings.as_dict()),
        "samples": scenario.steps,
        "data_start": scenario.data_start,
        "hex_lines": len(scenario.raw),
        "first_boundary_cycle": FIRST_BOUNDARY_CYCLE,
        "first_count": min(counts) if counts else None,
        "last_count": max(counts) if counts else None,
        "free_counts": sorted(free),
        "crc_errors": int((scenario.status == LANE_CRC_ERROR).sum()),
        "stored_packets": len(scenario.board.stored),
        "held_counts": sorted(held),
        "replies_dropped": scenario.board.replies_dropped,
        "tolerances": {
            "duplicates_allowed": True,
            "may_overflow": sorted(may_overflow),
        },
        "model": {
            "frames": stats.frames,
            "overflow_frames": stats.overflow_frames,
            "cancelled_frames": stats.cancelled_frames,
            "duplicated_packets": duplicates,
            "occupancy": round(stats.occupancy, 5),
            "wire_gbps": round(stats.wire_gbps, 4),
            "port_load_second_half": round(8.0 * late / (stats.duration_ns / 2) / 3, 4),
            "derandomizer_peak_bytes": stats.derandomizer_peak,
            "zs_buffer_peak_words": stats.zs_buffer_peak,
            "recovery_samples": {str(pad): max(sample - scenario.watch_from, 0)
                                 for pad, sample in stats.recovery.items()},
        },
    }
    with open(os.path.join(outdir, "scenario.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    return summary
