#!/usr/bin/env python3
import argparse
import random
import sys

from tpcmodel.settings import Settings
from tpcmodel.zs import ZeroSuppressor

ASIC = 5
PADS = 32
ZS_DATA, ZS_PASS, ZS_OVERFLOW = 0, 1, 2

READER_RANDOM, READER_GREEDY, READER_STALLS, READER_DRAIN, READER_HOLD = 0, 1, 2, 3, 4
SPACING_RANDOM, SPACING_TIGHT = 0, 1
GROUPS = 8


class Case:
    """One scenario: how hits, flags, settings and frames are drawn."""

    def __init__(self, samples, period=64, start=1000, reader=READER_RANDOM,
                 spacing=SPACING_RANDOM, overflow=False):
        self.samples = samples
        self.period = period
        self.start = start
        self.reader = reader
        self.spacing = spacing
        self.overflow = overflow
        self.settings = (2, 3, 64)
        self.resets = set()
        self.jumps = {}                      # sample index: frame cut and number jump
        self.lost = {}                       # sample index: order in which its groups arrive

    def hits(self, rng, index, sif):
        raise NotImplementedError

    def flags(self, rng, index):
        """valid, saturated lists and the fallback bit."""
        return [True] * PADS, [False] * PADS, False

    def settings_at(self, rng, index, sif, current):
        return current


class RandomHits(Case):
    def __init__(self, samples, rate, longest, invalid=0.0, saturated=0.0, fallback=0.0,
                 vary=False, **kwargs):
        super().__init__(samples, **kwargs)
        self.rate = rate
        self.longest = longest
        self.invalid = invalid
        self.saturated = saturated
        self.fallback = fallback
        self.vary = vary
        self.left = [0] * PADS

    def hits(self, rng, index, sif):
        out = []
        for pad in range(PADS):
            if self.left[pad] == 0 and rng.random() < self.rate:
                self.left[pad] = rng.randint(1, self.longest)
            out.append(self.left[pad] > 0)
            self.left[pad] = max(self.left[pad] - 1, 0)
        return out

    def flags(self, rng, index):
        valid = [rng.random() >= self.invalid for _ in range(PADS)]
        saturated = [rng.random() < self.saturated for _ in range(PADS)]
        return valid, saturated, rng.random() < self.fallback

    def settings_at(self, rng, index, sif, current):
        # The port changes at random points, and the suppressor must use the
        # value seen at each frame start only.
        if self.vary and rng.random() < 0.08:
            return (rng.randint(0, 7), rng.randint(0, 15), rng.choice([4, 7, 64, rng.randint(4, 64)]))
        return current


class LongRuns(RandomHits):
    def __init__(self, samples, **kwargs):
        super().__init__(samples, rate=0.0, longest=1, **kwargs)
        self.limits = [64, 17, 5, 64, 2, 1, 33]

    def hits(self, rng, index, sif):
        out = []
        for pad in range(PADS):
            if self.left[pad] == 0 and pad % 8 == 1 and rng.random() < 0.02:
                self.left[pad] = rng.randint(40, 300)
            out.append(self.left[pad] > 0)
            self.left[pad] = max(self.left[pad] - 1, 0)
        return out

    def settings_at(self, rng, index, sif, current):
        if sif == self.period - 3:
            return (rng.randint(0, 7), rng.randint(0, 15), rng.choice(self.limits))
        return current


class FrameEdges(RandomHits):
    def __init__(self, samples, **kwargs):
        super().__init__(samples, rate=0.0, longest=1, invalid=0.02, **kwargs)

    def hits(self, rng, index, sif):
        near = sif < 8 or sif >= self.period - 8
        return [near and rng.random() < 0.02 for _ in range(PADS)]

    def settings_at(self, rng, index, sif, current):
        if sif == self.period - 1:
            return rng.choice([(7, 15, 64), (0, 0, 64), (7, 0, 3), (0, 15, 5), (1, 1, 1)])
        return current


class FullHit(Case):
    def __init__(self, samples, first, length, settings, **kwargs):
        super().__init__(samples, **kwargs)
        self.first = first
        self.length = length
        self.settings = settings

    def hits(self, rng, index, sif):
        return [self.first <= index < self.first + self.length] * PADS


class Sparse(Case):
    # A single hit at each listed sample, so that one pass number comes back
    # after the 16-bit pass count wraps.
    def __init__(self, samples, hits, **kwargs):
        super().__init__(samples, **kwargs)
        self.hit_at = hits
        self.settings = (0, 0, 64)

    def hits(self, rng, index, sif):
        return [index in self.hit_at and pad == 3 for pad in range(PADS)]


class QuietFrames(Case):
    # Every pad is hit while the reader holds, so an owed run starts, and one pad is hit again
    # eight frames after the last dropped frame while the words are still owed.
    def __init__(self, samples, busy, late, **kwargs):
        super().__init__(samples, **kwargs)
        self.busy = busy
        self.late = late
        self.settings = (0, 0, 1)

    def hits(self, rng, index, sif):
        return [index in self.busy or (index == self.late and pad == 3) for pad in range(PADS)]


class SparseBehindFull(Case):
    # Four pads fill the buffer while the reader holds, and then one pad is hit once per frame,
    # so the passes of several frames queue behind a cluster that waits for room. When it ages
    # out, they are dropped a few cycles apart, each in a frame of its own.
    def __init__(self, samples, busy, sparse, **kwargs):
        super().__init__(samples, **kwargs)
        self.busy = busy
        self.sparse = sparse
        self.settings = (0, 0, 1)

    def hits(self, rng, index, sif):
        return [(index in self.busy and pad < 4) or (index in self.sparse and sif == 8 and pad == 5)
                for pad in range(PADS)]


def build_cases():
    cases = {}
    cases["random_low"] = RandomHits(3000, rate=0.006, longest=3)
    cases["random_mid"] = RandomHits(3000, rate=0.01, longest=6, invalid=0.03, saturated=0.02,
                                     fallback=0.05, vary=True)
    cases["random_high"] = RandomHits(2000, rate=0.05, longest=20, invalid=0.02,
                                      reader=READER_GREEDY)
    cases["long_runs"] = LongRuns(2500, period=128)
    cases["frame_edges"] = FrameEdges(2000, period=32)
    cases["settings"] = RandomHits(2500, rate=0.01, longest=8, vary=True, period=48)
    cases["settings"].jumps = {700: 5000, 1403: 20}
    cases["full_hit"] = FullHit(700, first=40, length=512, settings=(2, 3, 64), period=512,
                                spacing=SPACING_TIGHT)
    cases["invalid_flags"] = RandomHits(2000, rate=0.05, longest=10, invalid=0.3, saturated=0.2,
                                        fallback=0.3)
    cases["reset"] = RandomHits(2400, rate=0.04, longest=12)
    cases["reset"].resets = {300, 301, 950, 1700}
    cases["overflow"] = FullHit(1200, first=20, length=1000, settings=(0, 0, 1), period=256,
                                spacing=SPACING_TIGHT, reader=READER_STALLS, overflow=True)
    cases["stall_long"] = FullHit(1400, first=30, length=1300, settings=(2, 3, 64), period=512,
                                  spacing=SPACING_TIGHT, reader=READER_STALLS, overflow=True)
    cases["stall_short"] = FullHit(1200, first=20, length=1000, settings=(1, 1, 2), period=256,
                                   spacing=SPACING_TIGHT, reader=READER_STALLS, overflow=True)
    cases["pressure"] = FullHit(600, first=20, length=500, settings=(0, 0, 1), period=256,
                                spacing=SPACING_TIGHT, reader=READER_GREEDY, overflow=True)
    cases["drain"] = RandomHits(3000, rate=0.04, longest=16, reader=READER_DRAIN)
    cases["lost_group"] = RandomHits(3000, rate=0.05, longest=8, overflow=True)
    # group 3 missing, group 0 missing, group 7 missing, groups 3 and 4 swapped
    cases["lost_group"].lost = {200: [0, 1, 2, 4, 5, 6, 7], 900: [1, 2, 3, 4, 5, 6, 7],
                                1500: [0, 1, 2, 3, 4, 5, 6], 2200: [0, 1, 2, 4, 3, 5, 6, 7]}
    cases["owed_frames"] = FullHit(1500, first=20, length=1300, settings=(0, 0, 1), period=16,
                                   spacing=SPACING_TIGHT, reader=READER_STALLS, overflow=True)
    cases["owed_quiet"] = QuietFrames(400, busy=range(12, 80), late=200, period=16,
                                      spacing=SPACING_TIGHT, reader=READER_HOLD, overflow=True)
    cases["owed_sparse"] = SparseBehindFull(400, busy=range(12, 80), sparse=range(96, 250), period=16,
                                            spacing=SPACING_TIGHT, reader=READER_HOLD, overflow=True)
    cases["wrap"] = Sparse(65600, hits={10, 11, 11 + 65536}, period=4096, spacing=SPACING_TIGHT)
    return cases


# Cases added later take the next seeds, so the earlier cases keep their stimulus.
LATER_CASES = ["drain", "owed_frames", "lost_group", "owed_quiet", "owed_sparse"]


def seed_order(cases):
    return sorted(name for name in cases if name not in LATER_CASES) + LATER_CASES


def offsets(rng, spacing, after_reset):
    if spacing == SPACING_TIGHT:
        return 20, list(range(8))
    window = 20 + rng.randint(0, 6)
    if after_reset:
        return window, [0] + sorted(rng.sample(range(1, window), 7))
    return window, sorted(rng.sample(range(window), 8))


def generate(case, seed, stim, expect):
    rng = random.Random(seed)
    stim.write(f"M {case.reader} {int(case.overflow)} {seed}\n")
    port = case.settings
    model = None
    passes = 0
    words = 0
    sample = case.start
    frame_base = case.start

    def reset():
        nonlocal model, passes
        stim.write("R {} {} {}\n".format(*port))
        expect.write("R\n")
        model = ZeroSuppressor(Settings(pre_samples=port[0], post_samples=port[1],
                                        max_cluster=port[2]), asic=ASIC)
        passes = 0

    reset()
    restart_due = False                      # a lost group stops the input until a frame start
    for index in range(case.samples):
        if index in case.resets:
            reset()
        if index in case.jumps:
            sample += case.jumps[index]
            frame_base = sample
        sif = (sample - frame_base) % case.period
        port = case.settings_at(rng, index, sif, port)

        hits = case.hits(rng, index, sif)
        valid, saturated, fallback = case.flags(rng, index)
        values = [rng.randint(-2048, 2047) for _ in range(PADS)]
        window, slots = offsets(rng, case.spacing, index == 0 or index in case.resets)

        # The suppressor keeps the groups that arrive in turn and restarts at the first frame
        # start after the loss, so the model sees every later pad as invalid until then.
        seen_valid, seen_hits = list(valid), list(hits)
        if restart_due and sif == 0:
            restart_due = False
        kept_groups = 0 if restart_due else GROUPS
        if index in case.lost:
            order = case.lost[index]
            kept_groups = next((position for position, group in enumerate(order) if group != position),
                               len(order))
            slots = [slots[order.index(group)] if group in order else -1 for group in range(GROUPS)]
            restart_due = True
        for pad in range(4 * kept_groups, PADS):
            seen_valid[pad] = False
            seen_hits[pad] = False

        model.settings.pre_samples, model.settings.post_samples, model.settings.max_cluster = port
        closed = model.process(sample, sif == 0, sif, (values, seen_hits, saturated, seen_valid, fallback))

        pads = " ".join("{:04x}".format(valid[pad] << 15 | hits[pad] << 14 | saturated[pad] << 13
                                        | (values[pad] & 0xFFF)) for pad in range(PADS))
        stim.write("S {} {} {} {} {} {} {} {} {} {}\n".format(
            sample, int(sif == 0), sif, *port, int(fallback), window,
            " ".join(map(str, slots)), pads))

        if closed:
            last = {cluster.last_sample for cluster in closed}
            if len(last) != 1:
                sys.exit(f"clusters of one pass end at different samples: {sorted(last)}")
            expect.write(f"W {passes} {ZS_PASS} {last.pop():08x}\n")
            words += 1 + sum(len(cluster.words32()) for cluster in closed)
            for cluster in closed:
                for word in cluster.words32():
                    expect.write(f"W {passes} {ZS_DATA} {word:08x}\n")
        passes += 1
        sample += 1
    stim.write("E\n")
    expect.write(f"D {passes}\n")
    return words / max(case.samples, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()
    cases = build_cases()
    if args.case not in cases:
        sys.exit(f"unknown case {args.case}, known: {' '.join(cases)}")
    with open(args.stim, "w") as stim, open(args.expect, "w") as expect:
        rate = generate(cases[args.case], args.seed * 1000 + seed_order(cases).index(args.case), stim,
                        expect)
    print(f"{args.case}: {rate:.2f} words per sample")


if __name__ == "__main__":
    main()
