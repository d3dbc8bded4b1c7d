#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import yaml

REFERENCE_NS = 25.0
SAMPLE_NS = 250.0
CORE_NS = 12.5
FIRST_BOUNDARY_CYCLE = 4000
STATUS_FIRST = 1000
REFUSED = 1 << 23
OPCODES = {"read": 1, "write": 2, "clear": 3}

# REGISTER MAP
# Base address and the step between the words of a table.
REGISTERS = {
    "id": (0x0000, 0), "build_commit": (0x0008, 0), "build_flags": (0x000C, 0),
    "port_enable": (0x006C, 0), "rx_delay": (0x0080, 4), "lane_status": (0x0800, 4),
    "link_status": (0x0880, 0), "clock_status": (0x0884, 0), "timing_count": (0x0888, 0),
    "port_status": (0x088C, 4),
}

# Fields as (lowest bit, width).
FIELDS = {
    "lane_status": {"aligned": (0, 1), "slip": (4, 2), "delay": (8, 7), "eye": (16, 8)},
    "link_status": {"enabled": (0, 8), "training": (8, 8), "in_service": (16, 8),
                    "invalid": (24, 8)},
    "clock_status": {"oscillator": (0, 1), "reference_lock": (1, 1), "oscillator_lock": (2, 1),
                     "tx_reference_lock": (3, 1), "tx_oscillator_lock": (4, 1),
                     "numbering": (8, 1), "heartbeat": (9, 1)},
    "port_status": {"enabled": (0, 1), "rx_clock": (1, 1), "link_up": (2, 1), "port_up": (3, 1),
                    "delay": (8, 7), "moving": (15, 1)},
}
UNLISTED = {"lane_status": 0xFF0080CE, "clock_status": 0xFFFFFCE0, "port_status": 0xFFFF00F0}

# TIMING FROM THE SPECIFICATION
# A request reaches the register block within 2 us of its end at the pins, and one without a
# write executes at once. A request with a write executes in samples 1 to 10 of a processing
# frame, at most 18 core cycles after the tick, and the processing frame starts SKEW_WINDOW
# samples after the board boundary.
REGISTER_LATENCY_NS = 2000.0
WRITE_FIRST_SAMPLE = 1
WRITE_LAST_SAMPLE = 10
WRITE_TICK_CYCLES = 18
STEP_NS = 8 * CORE_NS                     # one delay step every eight core cycles
COMMAND_NS = CORE_NS                      # commands of a request run one a core cycle
MAX_COMMANDS = 64
PIPELINE_NS = 500.0                       # boundary tick and reply path beyond the stated figures
AGE_NS = {"delay": 100.0, "moving": 100.0, "timing_count": 100.0, "clock": 200.0}
MESSAGE_NS = 2000.0                       # a message is decoded this close to its boundary
TX_RELOCK_NS = 4000.0                     # cascaded PLL model, 16 phase-detector cycles of 200 ns

# TESTBENCH MODELS
# The lanes of the testbench ASIC have ideal edges and a bit of 2.5 ns, which is 100 delay
# settings of 25 ps in the simulation model of the delay cell. A lane that locks at setting 0
# scans all 128 settings, where one bit is seen whole or split in two runs, so the widest clean
# run holds 64 to 100 settings. A lane that retrains while its ASIC is silent can lock as late
# as setting 112 and then scans 97 to 127 only, so its widest run can be as narrow as 15.
BIT_NS = 2.5
DELAY_STEP_NS = 0.025
EYE_RANGE = (62, 100)
RETRAINED_EYE_RANGE = (15, 100)
CENTRE_MARGIN_NS = 0.5                    # centre of a run cut by the end of the settings
FULL_EYE = 98                             # a run of the whole bit has its centre in mid-bit
FULL_MARGIN_NS = 1.1


def lane_skew_ns(asic, lane):
    mix = (asic * 37 + lane * 11 + 5) % 29
    return (mix % 3) * 2.5 + (mix * 0.173) - math.floor(mix * 0.173 / 2.5) * 2.5


def field(value, register, name):
    low, width = FIELDS[register][name]
    return (value >> low) & ((1 << width) - 1)


def address(register, index=0):
    base, step = REGISTERS[register]
    return base + step * int(index or 0)


# REQUESTS
def data_start(spec):
    settings = spec.get("settings") or {}
    period = settings.get("hb_period", 64)
    learn = settings.get("learn_samples", 256)
    return (settings.get("train_heartbeats", 8) + math.ceil(learn / period)) * period, period


def request_time(spec, request):
    start, period = data_start(spec)
    sample = start + period * int(request["frame"]) + float(request.get("sample", 0))
    return FIRST_BOUNDARY_CYCLE * REFERENCE_NS + sample * SAMPLE_NS


def requests(spec):
    for number, request in enumerate(spec.get("status") or []):
        yield STATUS_FIRST + number, request


def check_schedule(spec):
    """A request is open until its reply leaves after the processing boundary that follows its
    execution, and a request that starts on a port with an open request is dropped. A read
    executes when it arrives, 8 samples after it is sent at most, and a write in the next
    write window, samples 9 to 18 of a frame."""
    _, period = data_start(spec)
    free = {}
    for sequence, request in requests(spec):
        sample = period * int(request["frame"]) + float(request.get("sample", 0))
        port = request["port"]
        if sample < free.get(port, -math.inf):
            raise ValueError(f"status request {request.get('label')} starts on port {port} "
                             "while an earlier one is open")
        if any(command["op"] == "write" for command in request["commands"]):
            executed = math.ceil((sample + 8 - 18) / period)
        else:
            executed = math.floor((sample + 8) / period)
        free[port] = (executed + 1) * period + 12


def write_requests(case, outdir):
    spec = yaml.safe_load(pathlib.Path(case).read_text())
    check_schedule(spec)
    lines = []
    for sequence, request in requests(spec):
        at = int(round(request_time(spec, request)))
        for command in request["commands"]:
            lines.append(f"command {sequence} {request['port']} {at} {OPCODES[command['op']]} "
                         f"{address(command['register'], command.get('index')):04x} "
                         f"{int(command.get('data', 0)) & 0xFFFFFFFF:08x}\n")
    (pathlib.Path(outdir) / "tb_status.txt").write_text("".join(lines))
    return bool(lines)


# CHECKS
class Checker:
    def __init__(self, case, outdir):
        self.spec = yaml.safe_load(pathlib.Path(case).read_text())
        self.outdir = pathlib.Path(outdir)
        self.errors = []
        self.checked = 0
        self.messages = []
        self.stops = []
        self.starts = []
        for line in (self.outdir / "timing.txt").read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "boundary":
                self.messages.append((int(fields[1]) * REFERENCE_NS, int(fields[2])))
            elif fields and fields[0] == "stop":
                self.stops.append(int(fields[1]) * REFERENCE_NS)
            elif fields and fields[0] == "start":
                self.starts.append(int(fields[1]) * REFERENCE_NS)
        self.replies = {}
        path = self.outdir / "status_replies.txt"
        if not path.is_file():
            raise RuntimeError("no status_replies.txt written")
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 9 or fields[0] != "reply":
                raise RuntimeError(f"status_replies.txt: bad line {line}")
            sequence, port, end, arrived = map(int, fields[1:5])
            count = int(fields[5], 16)
            entry = self.replies.setdefault(sequence, {"port": port, "end": end, "arrived": arrived,
                                                      "count": count, "words": {}})
            entry["words"][int(fields[6])] = (int(fields[7], 16), int(fields[8], 16))
        self.labels = {}
        self.moves = {}
        self.same = {}
        self.masks = {}
        self.last_write = {}
        for line in (self.outdir / "frames.txt").read_text().splitlines():
            fields = line.split()
            if fields:
                values = dict(zip(fields[1::2], fields[2::2]))
                self.masks[int(fields[0], 16)] = int(values["mask"], 16)

    def fail(self, where, text):
        self.errors.append(f"{where}: {text}")

    def window(self, sequence, request, reply):
        """Bounds of the execution time of a request."""
        if any(command["op"] == "write" for command in request["commands"]):
            boundary = self.boundary_before(reply["count"])
            if boundary is None:
                return reply["end"], reply["arrived"]
            first = boundary + (self.skew_window() + WRITE_FIRST_SAMPLE) * SAMPLE_NS
            last = (boundary + (self.skew_window() + WRITE_LAST_SAMPLE) * SAMPLE_NS
                    + WRITE_TICK_CYCLES * CORE_NS + PIPELINE_NS)
            return max(reply["end"], first - PIPELINE_NS), last
        latest = reply["end"] + REGISTER_LATENCY_NS + PIPELINE_NS
        boundary = self.boundary_before(reply["count"])
        if boundary is not None and boundary + self.skew_window() * SAMPLE_NS > latest:
            # held behind a request with a write, so it ran in that request's write window
            first = boundary + (self.skew_window() + WRITE_FIRST_SAMPLE) * SAMPLE_NS
            last = (boundary + (self.skew_window() + WRITE_LAST_SAMPLE) * SAMPLE_NS
                    + WRITE_TICK_CYCLES * CORE_NS + MAX_COMMANDS * COMMAND_NS + PIPELINE_NS)
            return first - PIPELINE_NS, last
        return reply["end"], latest

    def skew_window(self):
        return (self.spec.get("settings") or {}).get("skew_window", 8)

    def boundary_before(self, count):
        times = [time for time, value in self.messages if value == (count - 1) & 0xFFFFFFFF]
        return times[0] if times else None

    def run(self):
        lanes = {}
        for sequence, request in requests(self.spec):
            where = f"request {sequence - STATUS_FIRST} ({request.get('label', 'unnamed')}, port {request['port']})"
            reply = self.replies.get(sequence)
            if reply is None:
                self.fail(where, "no reply")
                continue
            if reply["port"] != request["port"]:
                self.fail(where, f"reply on port {reply['port']}")
            if sorted(reply["words"]) != list(range(len(request["commands"]))):
                self.fail(where, f"reply holds {len(reply['words'])} of {len(request['commands'])} commands")
                continue
            start, end = self.window(sequence, request, reply)
            if "label" in request:
                self.labels[request["label"]] = (start, end)
            for index, command in enumerate(request["commands"]):
                word, data = reply["words"][index]
                place = f"{where} command {index} ({command['op']} {command['register']}" + \
                        (f"[{command['index']}]" if "index" in command else "") + ")"
                self.command(place, command, word, data, start, end, lanes, (sequence, index))
        self.link_checks(lanes)
        self.move_checks()
        return self.errors

    def command(self, place, command, word, data, start, end, lanes, position):
        sequence = position[0]
        expect = command.get("expect") or {}
        self.checked += 1
        if command["op"] == "write":
            self.last_write[sequence] = position[1]
        if expect.get("refused"):
            if not word & REFUSED or data != 0:
                self.fail(place, f"taken with data {data:#x}, expected refused with data 0")
            return
        if word & REFUSED:
            self.fail(place, "refused")
            return
        register = command["register"]
        if "value" in expect and data != int(expect["value"]):
            self.fail(place, f"read {data:#010x}, expected {int(expect['value']):#010x}")
        for name, wanted in (expect.get("fields") or {}).items():
            got = field(data, register, name)
            low, high = (wanted, wanted) if isinstance(wanted, int) else wanted
            if not low <= got <= high:
                self.fail(place, f"{name} is {got:#x}, expected {low:#x}" +
                          (f" to {high:#x}" if high != low else "") + f" (word {data:#010x})")
        if register in UNLISTED and data & UNLISTED[register]:
            self.fail(place, f"unlisted bits set in {data:#010x}")
        if "bits" in expect and data & expect["bits"][0] != expect["bits"][1]:
            self.fail(place, f"{data:#010x} masked by {expect['bits'][0]:#x} is not {expect['bits'][1]:#x}")
        if "same" in expect:
            first = self.same.setdefault(expect["same"], (data, place))
            if first[0] != data:
                self.fail(place, f"{data:#010x} differs from {first[0]:#010x} of {first[1]}")
        if expect.get("links"):
            self.links(place, data, start, end)
        if expect.get("timing_count"):
            self.timing_count(place, data, start, end)
        if expect.get("clock"):
            self.clock(place, data, start, end)
        if "lane" in expect:
            self.lane(place, data, expect["lane"])
            if expect["lane"] in ("trained", "retrained"):
                lanes.setdefault((sequence, int(command["index"]) // 4), {})[int(command["index"]) % 4] = data
        if "move" in expect:
            move = dict(expect["move"])
            written_at = self.last_write.get(sequence)
            move.update(since_write=None if written_at is None else position[1] - written_at)
            move.update(place=place, delay=field(data, "port_status", "delay"),
                        moving=field(data, "port_status", "moving"), start=start, end=end,
                        order=(start,) + position)
            self.moves.setdefault(move["label"], []).append(move)

    def links(self, place, data, start, end):
        """In service and invalid against the invalid-link masks of the model's frames. A
        processing frame ends SKEW_WINDOW samples after the boundary that ends the board frame."""
        lag = self.skew_window() * SAMPLE_NS
        ended = [count for time, count in self.messages if time + lag <= start - AGE_NS["clock"]]
        pending = [count for time, count in self.messages if start - AGE_NS["clock"] < time + lag <= end]
        if len(ended) < 2 or pending:
            self.fail(place, "read too close to a processing boundary, move the request")
            return
        current, last = ended[-1], ended[-2]
        if last not in self.masks or current not in self.masks:
            self.fail(place, f"the model has no mask for frame {last:08x} or {current:08x}")
            return
        invalid = field(data, "link_status", "invalid")
        if invalid != self.masks[last]:
            self.fail(place, f"invalid {invalid:#04x}, the model's mask of frame {last:08x} is {self.masks[last]:#04x}")
        stable = {self.masks.get(count) for count in (current - 1, current, current + 1)}
        if len(stable) == 1:
            service = field(data, "link_status", "in_service")
            if service != ~self.masks[current] & 0xFF:
                self.fail(place, f"in service {service:#04x}, the model's mask of frame {current:08x} "
                          f"is {self.masks[current]:#04x}")

    def timing_count(self, place, data, start, end):
        before = [count for time, count in self.messages if time <= start - MESSAGE_NS]
        during = [count for time, count in self.messages
                  if start - MESSAGE_NS < time <= end + MESSAGE_NS + AGE_NS["timing_count"]]
        allowed = set(during) | ({before[-1]} if before else {0})
        if data not in allowed:
            self.fail(place, f"TIMING_COUNT {data}, expected one of {sorted(allowed)}")

    def clock_state(self, time):
        """CLOCK_STATUS of the clocking model: the reference PLL loses lock when its input stops,
        and so does the TX PLL behind it, whose input then drifts with the free-running VCO. The
        TX PLL locks again 128 of its input cycles after the reference PLL."""
        lost = any(stop + 275.0 <= time and not any(stop < begin <= time for begin in self.starts)
                   for stop in self.stops)
        tx_lost = any(stop + 275.0 <= time and
                      not any(stop < begin <= time - TX_RELOCK_NS for begin in self.starts)
                      for stop in self.stops)
        back = None
        for begin in self.starts:
            back = begin + (self.spec.get("settings") or {}).get("return_stable", 40000) * REFERENCE_NS
        oscillator = any(stop + 275.0 <= time for stop in self.stops) and not (back is not None and time >= back)
        return (int(oscillator) | int(not lost) << 1 | 1 << 2 | int(not tx_lost) << 3 | 1 << 4 |
                1 << 8 | 1 << 9)

    def clock(self, place, data, start, end):
        states = {self.clock_state(time) for time in (start - AGE_NS["clock"], end, (start + end) / 2)}
        if len(states) > 1:
            self.fail(place, f"read at {start:.0f} to {end:.0f} ns meets a clock change, move the request")
        elif data not in states:
            self.fail(place, f"CLOCK_STATUS {data:#06x}, the clocking model gives {states.pop():#06x}")

    def lane(self, place, data, kind):
        aligned, slip = field(data, "lane_status", "aligned"), field(data, "lane_status", "slip")
        delay, eye = field(data, "lane_status", "delay"), field(data, "lane_status", "eye")
        if kind == "cleared":
            if aligned or delay or eye:
                self.fail(place, f"aligned {aligned} delay {delay} eye {eye}, expected all 0 (word {data:#010x})")
        elif kind in ("trained", "retrained"):
            low, high = EYE_RANGE if kind == "trained" else RETRAINED_EYE_RANGE
            if not aligned:
                self.fail(place, f"not aligned (word {data:#010x})")
            if not low <= eye <= high:
                self.fail(place, f"eye {eye} outside {low} to {high} (word {data:#010x})")
            elif not eye // 2 - 2 <= delay <= 127 - eye // 2 + 2:
                self.fail(place, f"delay {delay} is not the centre of an eye of {eye} within 0 to 127")
        elif kind == "retraining":
            # aligned clear, and delay and eye either both 0 or both from an eye choice
            low, high = RETRAINED_EYE_RANGE
            if aligned:
                self.fail(place, f"aligned while its link retrains (word {data:#010x})")
            if (delay == 0) != (eye == 0) or (eye and not low <= eye <= high):
                self.fail(place, f"delay {delay} and eye {eye} are not one eye choice (word {data:#010x})")
            elif eye and not eye // 2 - 2 <= delay <= 127 - eye // 2 + 2:
                self.fail(place, f"delay {delay} is not the centre of an eye of {eye} within 0 to 127")

    def link_checks(self, lanes):
        """The four lanes of a link share the sampling clock, so the chosen delays put every
        sample at one time, a whole number of bits apart, and the word boundaries differ by
        those bits."""
        for (sequence, link), words in sorted(lanes.items()):
            if len(words) != 4:
                continue
            where = f"request {sequence - STATUS_FIRST} link {link}"
            arrival = [lane_skew_ns(link, k) + field(words[k], "lane_status", "delay") * DELAY_STEP_NS
                       for k in range(4)]
            eyes = [field(words[k], "lane_status", "eye") for k in range(4)]
            margins = [FULL_MARGIN_NS if eye >= FULL_EYE
                       else min(CENTRE_MARGIN_NS, (eye // 2 - 1) * DELAY_STEP_NS) for eye in eyes]
            phases = [phase / 100.0 * BIT_NS for phase in range(100)
                      if all(margin <= (phase / 100.0 * BIT_NS - time) % BIT_NS <= BIT_NS - margin
                             for time, margin in zip(arrival, margins))]
            if not phases:
                self.fail(where, "the chosen delays do not sample the four lanes at one time "
                          f"(skew plus delay {', '.join(f'{time:.3f}' for time in arrival)} ns)")
                continue
            sample = phases[len(phases) // 2]
            bits = [math.floor((sample - time) / BIT_NS) for time in arrival]
            slips = [field(words[k], "lane_status", "slip") for k in range(4)]
            if len({(slips[k] + bits[k]) % 4 for k in range(4)}) != 1:
                self.fail(where, f"slips {slips} do not follow the lane skews (bits {bits})")

    def move_checks(self):
        for label, reads in self.moves.items():
            reads.sort(key=lambda read: read["order"])
            written = self.labels.get(reads[0]["after"])
            if written is None:
                self.fail(label, f"no reply to the write {reads[0]['after']}")
                continue
            origin = reads[0]["from"]
            target = reads[0]["to"]
            direction = 1 if target >= origin else -1
            distance = abs(target - origin)
            previous = origin
            for read in reads:
                place, delay, moving = read["place"], read["delay"], read["moving"]
                if not min(origin, target) <= delay <= max(origin, target):
                    self.fail(place, f"delay {delay} outside the move from {origin} to {target}")
                    continue
                if (delay - previous) * direction < 0:
                    self.fail(place, f"delay {delay} went back from {previous} on the move to {target}")
                previous = delay
                # A read a few commands behind the write in its own request can be older than
                # the write by the field's age.
                early = (read.get("since_write") is not None and
                         read["since_write"] * COMMAND_NS < AGE_NS["moving"])
                if delay != target and not moving and not (early and delay == origin):
                    self.fail(place, f"delay {delay} short of {target} with moving clear")
                if read.get("timed", True):
                    earliest = read["start"] - AGE_NS["delay"] - written[1]
                    latest = read["end"] - written[0]
                    low = min(distance, max(0, math.floor(earliest / STEP_NS) - 1))
                    high = min(distance, math.ceil(latest / STEP_NS) + 1)
                    steps = abs(delay - origin)
                    if not low <= steps <= high:
                        self.fail(place, f"{steps} steps {earliest / 1000:.2f} to {latest / 1000:.2f} us "
                                  f"after the write, expected {low} to {high} at 100 ns a step")
                    if delay == target and moving and earliest > distance * STEP_NS + 300.0:
                        self.fail(place, "moving still set after the delay arrived")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("outdir")
    parser.add_argument("--write", action="store_true", help="write tb_status.txt only")
    args = parser.parse_args()
    if args.write:
        write_requests(args.case, args.outdir)
        return 0
    checker = Checker(args.case, args.outdir)
    errors = checker.run()
    for error in errors:
        print(error)
    print(f"status: {checker.checked} commands checked, {len(errors)} wrong")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
