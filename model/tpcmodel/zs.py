from dataclasses import dataclass, field

import numpy as np

from .settings import Settings

PADS = 32
DECISION_DELAY = 7
RING = 32


def sample_word(value, hit, saturated, fallback):
    return (bool(saturated) << 15 | bool(hit) << 14 | bool(fallback) << 13
            | (int(value) & 0xFFF))


@dataclass
class Cluster:
    pad: int
    start: int
    words: list = field(default_factory=list)
    continued: bool = False
    saturated: bool = False
    fallback: bool = False
    last_sample: int = 0
    first_pass: int = field(default=0, compare=False)    # pass number of the first sample
    last_pass: int = field(default=0, compare=False)
    limit: int = field(default=64, compare=False)        # length limit in force

    def header(self):
        return ((self.pad & 0xFF) << 24 | (self.start & 0xFFF) << 12
                | (len(self.words) & 0xFF) << 4 | self.fallback << 2
                | self.saturated << 1 | int(self.continued))

    def words32(self):
        packed = [self.header()]
        for index in range(0, len(self.words), 2):
            pair = self.words[index:index + 2] + [0]
            packed.append(pair[0] << 16 | pair[1])
        return packed


class ZeroSuppressor:
    """Suppressor of one ASIC, or of several ASICs side by side when asics is given."""

    def __init__(self, settings=None, asic=0, asics=None):
        self.settings = settings if settings is not None else Settings()
        self.asics = [asic] if asics is None else list(asics)
        self.asic = self.asics[0]
        width = PADS * len(self.asics)
        self.global_pad = np.array([PADS * chip + pad for chip in self.asics
                                    for pad in range(PADS)])
        self.passes = 0
        self._latch()
        self.keep = np.zeros((RING, width), dtype=bool)
        self.valid = np.zeros((RING, width), dtype=bool)
        self.words = np.zeros((RING, width), dtype=np.int64)
        self.saturated = np.zeros((RING, width), dtype=bool)
        self.fallback = np.zeros((RING, width), dtype=bool)
        self.sample = [0] * RING
        self.sample_in_frame = [0] * RING
        self.frame_start = [False] * RING
        self.limit = [64] * RING
        self.open = {}
        self.prev_kept = np.zeros(width, dtype=bool)

    def frame_settings(self):
        return self.settings.pre_samples, self.settings.post_samples, self.settings.max_cluster

    def _latch(self, taken=None):
        self.pre, self.post, self.max_cluster = taken if taken is not None else self.frame_settings()

    def process(self, sample, frame_start, sample_in_frame, result, taken=None):
        if isinstance(result, tuple):
            value, hit, saturated, valid, fallback = result[:5]
        else:
            value, hit, saturated, valid, fallback = (result.value, result.hit, result.saturated,
                                                      result.valid, result.fallback)
        rows = len(self.asics)
        value = np.asarray(value, dtype=np.int64).reshape(-1)
        hit = np.asarray(hit, dtype=bool).reshape(-1)
        saturated = np.asarray(saturated, dtype=bool).reshape(-1)
        valid = np.asarray(valid, dtype=bool).reshape(-1)
        fallback = np.repeat(np.asarray(fallback, dtype=bool).reshape(rows), PADS)

        current = self.passes
        self.passes += 1
        if frame_start:
            self._latch(taken)

        # STORE THIS SAMPLE
        slot = current % RING
        self.valid[slot] = valid
        self.saturated[slot] = saturated
        self.fallback[slot] = fallback
        self.words[slot] = ((saturated.astype(np.int64) << 15) | (hit.astype(np.int64) << 14)
                            | (fallback.astype(np.int64) << 13) | (value & 0xFFF))
        self.sample[slot] = sample
        self.sample_in_frame[slot] = sample_in_frame
        self.frame_start[slot] = bool(frame_start)
        self.limit[slot] = self.max_cluster

        # EXTEND HITS
        if hit.any():
            first = max(current - self.pre, 0)
            for marked in range(first, current + self.post + 1):
                self.keep[marked % RING] |= hit

        # DECIDE THE SAMPLE SEVEN PASSES BACK
        decided = current - DECISION_DELAY
        if decided < 0:
            return []
        slot = decided % RING
        kept = self.keep[slot] & self.valid[slot]
        self.keep[slot] = False
        candidates = set(np.flatnonzero(kept).tolist()) | set(self.open)
        closed = []
        for pad in sorted(candidates):
            cluster = self.open.get(pad)
            if cluster is not None and (not kept[pad] or self.frame_start[slot]
                                        or len(cluster.words) >= cluster.limit):
                closed.append(cluster)
                del self.open[pad]
                cluster = None
            if kept[pad]:
                if cluster is None:
                    cluster = Cluster(pad=int(self.global_pad[pad]),
                                      start=self.sample_in_frame[slot],
                                      continued=bool(self.prev_kept[pad]),
                                      first_pass=decided, limit=self.limit[slot])
                    self.open[pad] = cluster
                cluster.words.append(int(self.words[slot, pad]))
                cluster.saturated |= bool(self.saturated[slot, pad])
                cluster.fallback |= bool(self.fallback[slot, pad])
                cluster.last_sample = self.sample[slot]
                cluster.last_pass = decided
        self.prev_kept = kept
        return closed
