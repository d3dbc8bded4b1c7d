#!/usr/bin/env python3
"""Stimulus and expected groups of the common-mode engine testbench, from the model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tpcmodel.cm import CommonModeEngine  # noqa: E402
from tpcmodel.settings import Settings  # noqa: E402

PADS = 32
GROUPS = 8
SAMPLE_CYCLES = 20
TABLE_CODES = {"threshold": 0, "weight": 1, "mask": 2, "pedestal": 3}
LATCHED = ("min_pads", "neighbour_exclusion", "ped_shift", "learn_shift", "learn_samples", "stuck_limit")


class Vectors:
    def __init__(self, seed, neighbours=1):
        self.random = random.Random(seed)
        self.model = CommonModeEngine(Settings())
        self.port = {name: getattr(Settings(), name) for name in LATCHED}
        self.port["neighbour_exclusion"] = neighbours
        self.neighbours = neighbours
        self.learn_samples = Settings().learn_samples
        self.cycles = []
        self.expected = []
        self.sample = 1000
        self.position = 0
        self.frame_length = 16
        self.index = 0
        self.baseline = [self.random.randint(150, 850) for _ in range(PADS)]
        self.noise = 2.0
        self.counts = {"samples": 0, "fallback": 0, "hits": 0, "saturated": 0, "learning": 0,
                       "writes": 0, "resets": 0, "clamped": 0, "neighbour_samples": 0}

    # CYCLES
    def idle(self, count=1, reset=False):
        for _ in range(count):
            self.cycles.append(self._cycle(reset=reset))

    def _cycle(self, reset=False, group=None, write=None):
        record = {"rst": int(reset), "index": -1, "in_valid": 0, "first": 0, "last": 0, "group": 0,
                  "service_start": 0, "frame_start": 0, "sample_in_frame": 0, "sample": 0,
                  "valid": 0, "raw": [0, 0, 0, 0], "tw_valid": 0, "tw_sel": 0, "tw_pad": 0,
                  "tw_data": 0}
        record.update({name: self.port[name] for name in LATCHED})
        if group is not None:
            record.update(group)
        if write is not None:
            sel, pad, data = write
            record.update(tw_valid=1, tw_sel=TABLE_CODES[sel], tw_pad=pad, tw_data=data)
        return record

    def write_now(self, sel, pad, data, reset=False):
        """A table write in an idle cycle of its own."""
        self.cycles.append(self._cycle(reset=reset, write=(sel, pad, data)))
        if not reset:
            self.model.write_table(sel, pad, data)
            self.counts["writes"] += 1

    def reset(self, cycles=3):
        self.idle(cycles, reset=True)
        self.model = CommonModeEngine(Settings())
        self.learn_samples = Settings().learn_samples
        self.counts["resets"] += 1

    # ONE SAMPLE
    def sample_raw(self, common=0.0, pulses=None, dead_lanes=(), stuck=None):
        raw, valid = [], []
        for pad in range(PADS):
            value = self.baseline[pad] + self.random.gauss(0.0, self.noise) + common
            if pulses and pad in pulses:
                value += pulses[pad]
            if stuck and pad in stuck:
                value += stuck[pad]
            raw.append(min(1023, max(0, int(round(value)))))
            valid.append(pad // 8 not in dead_lanes)
        return raw, valid

    def put_sample(self, raw, valid, service_start=False, gap=SAMPLE_CYCLES - GROUPS,
                   writes=None, reset_at_group=None, in_reset=False):
        """Drive one sample. writes maps a cycle offset (0 is group 0) to (sel, pad, data).

        A write in the cycle of group 0 or later waits for the next frame start.
        """
        writes = dict(writes or {})
        frame_start = self.position == 0
        index = self.index
        self.index += 1

        # writes placed before group 0
        for offset in sorted(key for key in writes if key < 0):
            self.write_now(*writes.pop(offset), reset=in_reset)

        if reset_at_group is None and not in_reset:
            for name in LATCHED:
                setattr(self.model.settings, name, self.port[name])
            if frame_start:
                self.learn_samples = self.port["learn_samples"]
            left = self.learn_samples if service_start else self.model.learning_left
            self.counts["neighbour_samples"] += self.model.bank.active["neighbour_exclusion"]
            self.counts["learning"] += int(left > 0)
            result = self.model.process(raw, valid, service_start=service_start,
                                        frame_start=frame_start)
            self._expect(index, frame_start, result)

        for group in range(GROUPS):
            if reset_at_group is not None and group == reset_at_group:
                self.reset()
                break
            fields = {"index": index, "in_valid": 1, "first": int(group == 0),
                      "last": int(group == GROUPS - 1), "group": group,
                      "service_start": int(service_start), "frame_start": int(frame_start),
                      "sample_in_frame": self.position, "sample": self.sample,
                      "valid": sum(int(valid[4 * group + lane]) << lane for lane in range(4)),
                      "raw": raw[4 * group:4 * group + 4]}
            write = writes.pop(group, None)
            self.cycles.append(self._cycle(reset=in_reset, group=fields, write=write))
            if write is not None and not in_reset and reset_at_group is None:
                self.model.write_table(*write)
                self.counts["writes"] += 1

        if reset_at_group is None:
            for offset in sorted(writes):
                self.cycles.append(self._cycle(reset=in_reset, write=writes[offset]))
                if not in_reset:
                    self.model.write_table(*writes[offset])
                    self.counts["writes"] += 1
            self.idle(max(0, gap - len(writes)), reset=in_reset)
        self.sample += 1
        self.position = (self.position + 1) % self.frame_length

    def _expect(self, index, frame_start, result):
        self.counts["samples"] += 1
        self.counts["fallback"] += int(result.fallback)
        self.counts["hits"] += sum(result.hit)
        self.counts["saturated"] += sum(result.saturated)
        self.counts["clamped"] += sum(value in (-2048, 2047) for value in result.value)
        rounded = [(value + (1 << 13)) >> 14 for value in self.model.pedestal]
        for group in range(GROUPS):
            pads = range(4 * group, 4 * group + 4)
            self.expected.append({
                "index": index, "sample": self.sample, "group": group, "first": int(group == 0),
                "last": int(group == GROUPS - 1), "frame_start": int(frame_start),
                "sample_in_frame": self.position, "fallback": int(result.fallback),
                "valid": sum(int(result.valid[pad]) << lane for lane, pad in enumerate(pads)),
                "hit": sum(int(result.hit[pad]) << lane for lane, pad in enumerate(pads)),
                "saturated": sum(int(result.saturated[pad]) << lane for lane, pad in enumerate(pads)),
                "value": [result.value[pad] & 0xFFF for pad in pads],
                "pedestal": [rounded[pad] for pad in pads]})

    def to_frame_start(self, **kwargs):
        while self.position != 0:
            self.put_sample(*self.sample_raw(**kwargs))

    # FILES
    def write(self, folder, corrupt=False):
        folder.mkdir(parents=True, exist_ok=True)
        # Each line starts with a repeat count, so runs of idle cycles take one line.
        lines = []
        for record in self.cycles:
            fields = [record["rst"], record["index"], record["in_valid"], record["first"],
                      record["last"], record["group"], record["service_start"],
                      record["frame_start"], record["sample_in_frame"], record["sample"],
                      record["valid"], *record["raw"], record["tw_valid"], record["tw_sel"],
                      record["tw_pad"], record["tw_data"]]
            fields += [record[name] for name in LATCHED]
            text = " ".join(str(item) for item in fields)
            idle = not record["in_valid"] and not record["tw_valid"]
            if idle and lines and lines[-1][1] == text and lines[-1][2]:
                lines[-1][0] += 1
            else:
                lines.append([1, text, idle])
        with open(folder / "stimulus.txt", "w") as stimulus:
            for repeats, text, _ in lines:
                stimulus.write(f"{repeats} {text}\n")
        expected = [dict(item, value=list(item["value"])) for item in self.expected]
        if corrupt:
            victim = expected[len(expected) // 2]
            victim["value"][1] ^= 1
        with open(folder / "expected.txt", "w") as output:
            for item in expected:
                fields = [item["index"], item["sample"], item["group"], item["first"], item["last"],
                          item["frame_start"], item["sample_in_frame"], item["fallback"],
                          item["valid"], item["hit"], item["saturated"], *item["value"],
                          *item["pedestal"]]
                output.write(" ".join(str(value) for value in fields) + "\n")


# SCENARIO
def build(vectors):
    rnd = vectors.random

    # start from zero pedestals, then learn after a service start
    vectors.idle(5)
    for _ in range(6):
        vectors.put_sample(*vectors.sample_raw())
    vectors.port.update(learn_samples=24, learn_shift=2)
    vectors.to_frame_start()
    raw, valid = vectors.sample_raw()
    vectors.put_sample(raw, valid, service_start=True)
    for _ in range(40):
        vectors.put_sample(*vectors.sample_raw())

    # noise, common-mode swing and pulses, at the shortest and longer spacing
    for step in range(160):
        common = 10.0 * ((step % 40) - 20) / 20.0
        pulses = {}
        if rnd.random() < 0.3:
            pad = rnd.randrange(PADS)
            pulses = {pad: 40.0, (pad + 1) % PADS: 25.0}
        gap = SAMPLE_CYCLES - GROUPS if rnd.random() < 0.8 else rnd.randint(13, 40)
        vectors.put_sample(*vectors.sample_raw(common=common, pulses=pulses), gap=gap)

    # saturated pads and dead lanes
    for step in range(24):
        raw, valid = vectors.sample_raw(common=rnd.uniform(-10, 10), dead_lanes=(step % 4,))
        for pad in rnd.sample(range(PADS), 3):
            raw[pad] = rnd.choice((0, 1023))
        vectors.put_sample(raw, valid)
    raw, valid = vectors.sample_raw()
    vectors.put_sample(raw, [False] * PADS)
    vectors.put_sample([1023] * PADS, [True] * PADS)
    vectors.put_sample([0] * PADS, [True] * PADS)

    # hits at the ASIC and group edges, every third pad hit, and the
    # neighbour exclusion switched at frame starts
    vectors.to_frame_start()
    edge_pulses = ({0: 60.0}, {31: 60.0}, {3: 60.0}, {4: 60.0}, {7: 60.0, 8: 60.0},
                   {27: 60.0, 28: 60.0}, {pad: 60.0 for pad in range(0, PADS, 3)},
                   {pad: 60.0 for pad in range(1, PADS, 3)}, {pad: 60.0 for pad in range(0, PADS, 2)})
    for setting in (1, 0, 1, vectors.neighbours):
        vectors.port["neighbour_exclusion"] = setting
        vectors.to_frame_start(common=rnd.uniform(-10, 10))
        for pulses in edge_pulses:
            for _ in range(2):
                vectors.put_sample(*vectors.sample_raw(common=rnd.uniform(-10, 10), pulses=pulses))

    # table writes at frame starts: before, with and after group 0
    vectors.to_frame_start()
    for round_index in range(6):
        writes = {}
        for offset in (-3, -2, -1, 0, 3, 7, 9):
            sel = rnd.choice(("threshold", "weight", "mask", "pedestal"))
            data = {"threshold": rnd.randint(5, 60), "weight": rnd.randint(0, 1023),
                    "mask": rnd.randint(0, 1), "pedestal": rnd.randint(0, 1023)}[sel]
            if sel == "pedestal":
                data = vectors.baseline[0] + rnd.randint(-3, 3)
            writes[offset] = (sel, rnd.randrange(PADS), data | (rnd.getrandbits(6) << 10))
        raw, valid = vectors.sample_raw(common=rnd.uniform(-10, 10))
        vectors.put_sample(raw, valid, writes=writes)
        vectors.to_frame_start(common=rnd.uniform(-10, 10))

    # a frame start on every sample, with writes between and during samples
    vectors.frame_length = 1
    vectors.position = 0
    for _ in range(24):
        vectors.port["neighbour_exclusion"] = rnd.randint(0, 1)
        writes = {}
        for offset in rnd.sample((-2, -1, 0, 2, 5, 8), 3):
            sel, pad = rnd.choice(("threshold", "weight", "mask", "pedestal")), rnd.randrange(PADS)
            data = vectors.baseline[pad] + rnd.randint(-5, 5) if sel == "pedestal" else rnd.getrandbits(10)
            writes[offset] = (sel, pad, data)
        vectors.put_sample(*vectors.sample_raw(common=rnd.uniform(-10, 10)), writes=writes)
    vectors.frame_length = 16
    vectors.position = 0
    vectors.port["neighbour_exclusion"] = vectors.neighbours

    # same pad written twice before one frame start, last write wins
    vectors.write_now("threshold", 5, 11)
    vectors.write_now("threshold", 5, 33)
    vectors.write_now("weight", 6, 0)
    vectors.write_now("weight", 6, 1023)
    vectors.to_frame_start()
    for _ in range(3):
        vectors.put_sample(*vectors.sample_raw())

    # writes to group 0 in the two cycles before its frame start, so the mask
    # read of that group 0 meets the write still in flight
    for value in (1, 0):
        vectors.to_frame_start()
        vectors.put_sample(*vectors.sample_raw(pulses={1: 60.0}),
                           writes={-2: ("threshold", 1, 30 + value), -1: ("mask", 2, value)})
        vectors.put_sample(*vectors.sample_raw())

    # fewer than MIN_PADS usable: mask most pads, then raise MIN_PADS beyond 32
    vectors.to_frame_start()
    for pad in range(PADS - 6):
        vectors.write_now("mask", pad, 1)
    vectors.to_frame_start()
    for _ in range(vectors.frame_length):
        vectors.put_sample(*vectors.sample_raw(common=rnd.uniform(-10, 10)))
    for pad in range(PADS):
        vectors.write_now("mask", pad, 0)
    for min_pads in (0, 32, 40, 1):
        vectors.port["min_pads"] = min_pads
        vectors.to_frame_start()
        for _ in range(vectors.frame_length):
            pulses = {rnd.randrange(PADS): 60.0 for _ in range(rnd.randint(0, 12))}
            vectors.put_sample(*vectors.sample_raw(pulses=pulses))
    vectors.port["min_pads"] = 8

    # baseline step on a few pads, recovered through STUCK_LIMIT
    vectors.port.update(stuck_limit=12, ped_shift=3)
    vectors.to_frame_start()
    step_pads = {3: 30.0, 17: -30.0, 18: 45.0, 30: 200.0}
    for _ in range(120):
        vectors.put_sample(*vectors.sample_raw(stuck=step_pads))
    vectors.port.update(stuck_limit=0)
    vectors.to_frame_start()
    for _ in range(20):
        vectors.put_sample(*vectors.sample_raw(stuck=step_pads, pulses={9: 80.0}))
    vectors.port.update(stuck_limit=1024, ped_shift=12)

    # learning restarted while learning, and a service start with no learning
    vectors.port.update(learn_samples=10, learn_shift=1)
    vectors.to_frame_start()
    vectors.put_sample(*vectors.sample_raw(), service_start=True)
    for _ in range(4):
        vectors.put_sample(*vectors.sample_raw(pulses={2: 90.0}))
    vectors.put_sample(*vectors.sample_raw(), service_start=True)
    for _ in range(12):
        vectors.put_sample(*vectors.sample_raw(pulses={2: 90.0}))
    vectors.port.update(learn_samples=0)
    vectors.to_frame_start()
    vectors.put_sample(*vectors.sample_raw(pulses={2: 90.0}), service_start=True)
    for _ in range(3):
        vectors.put_sample(*vectors.sample_raw(pulses={2: 90.0}))
    vectors.port.update(learn_samples=256, learn_shift=4)

    # reset in mid-traffic: inside a sample, and while the previous one is in flight
    vectors.put_sample(*vectors.sample_raw(), reset_at_group=5)
    vectors.position = 0
    vectors.put_sample(*vectors.sample_raw(), writes={0: ("threshold", 4, 7)})
    for _ in range(5):
        vectors.put_sample(*vectors.sample_raw())
    vectors.put_sample(*vectors.sample_raw(), gap=13)
    vectors.reset(2)
    vectors.position = 0
    for _ in range(3):
        vectors.put_sample(*vectors.sample_raw())
    vectors.put_sample(*vectors.sample_raw(), gap=3)
    vectors.reset(2)
    vectors.put_sample(*vectors.sample_raw(), in_reset=True)
    vectors.write_now("mask", 1, 1, reset=True)
    vectors.reset(1)
    vectors.write_now("pedestal", 8, 600)
    vectors.position = 0
    for _ in range(10):
        vectors.put_sample(*vectors.sample_raw())

    # clamping at both ends, extreme weights and thresholds
    vectors.port["min_pads"] = 0
    vectors.to_frame_start()
    for pad in range(PADS):
        vectors.write_now("pedestal", pad, 1023)
        vectors.write_now("weight", pad, (0, 1023, 511, 256)[pad % 4])
        vectors.write_now("threshold", pad, (0, 1023, 1, 20)[pad // 8])
    vectors.to_frame_start()
    for step in range(vectors.frame_length):
        raw = [rnd.randint(1, 60) for _ in range(PADS)]
        vectors.put_sample(raw, [True] * PADS)
    for pad in range(PADS):
        vectors.write_now("pedestal", pad, 0)
    vectors.to_frame_start()
    for step in range(vectors.frame_length):
        raw = [rnd.randint(960, 1022) for _ in range(PADS)]
        vectors.put_sample(raw, [True] * PADS)
    for pad in range(PADS):
        vectors.write_now("pedestal", pad, vectors.baseline[pad])
        vectors.write_now("weight", pad, 256)
        vectors.write_now("threshold", pad, 20)
    vectors.port["min_pads"] = 8
    vectors.to_frame_start()

    # random stress: any raw value, random valid bits, weights and settings
    for _ in range(12):
        vectors.port.update(min_pads=rnd.randint(0, 34), ped_shift=rnd.randint(0, 15),
                            learn_shift=rnd.randint(0, 15), learn_samples=rnd.randint(0, 6),
                            stuck_limit=rnd.randint(0, 6), neighbour_exclusion=rnd.randint(0, 1))
        vectors.to_frame_start()
        for _ in range(10):
            vectors.write_now(rnd.choice(("threshold", "weight", "mask", "pedestal")),
                              rnd.randrange(PADS), rnd.getrandbits(16))
        for _ in range(vectors.frame_length):
            raw = [rnd.choice((rnd.randint(0, 1023), 0, 1023, rnd.randint(0, 1023)))
                   for _ in range(PADS)]
            valid = [rnd.random() < 0.85 for _ in range(PADS)]
            vectors.put_sample(raw, valid, service_start=rnd.random() < 0.05)
    vectors.idle(60)


def build_long(vectors):
    """Hold one pad hit until its run saturates at 65535, then let it track."""
    vectors.idle(5)
    vectors.port.update(stuck_limit=65535, ped_shift=6, learn_samples=16, learn_shift=2)
    vectors.to_frame_start()
    vectors.put_sample(*vectors.sample_raw(), service_start=True)
    for _ in range(40):
        vectors.put_sample(*vectors.sample_raw())
    for _ in range(65535 + 400):
        vectors.put_sample(*vectors.sample_raw(stuck={5: 300.0}))
    vectors.idle(60)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected value")
    parser.add_argument("--neighbours", type=int, choices=(0, 1), default=1,
                        help="NEIGHBOUR_EXCLUSION outside the sections that switch it")
    parser.add_argument("--long", action="store_true",
                        help="saturate a hit run instead of the short scenario")
    args = parser.parse_args()
    vectors = Vectors(args.seed, args.neighbours)
    if args.long:
        build_long(vectors)
    else:
        build(vectors)
    vectors.write(args.out, corrupt=args.corrupt)
    counts = ", ".join(f"{name} {value}" for name, value in vectors.counts.items())
    print(f"{len(vectors.cycles)} cycles, {len(vectors.expected)} groups expected, {counts}")


if __name__ == "__main__":
    main()
