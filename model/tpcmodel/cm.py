from dataclasses import dataclass

import numpy as np

from .settings import Settings

PADS = 32
PEDESTAL_MAX = (1 << 24) - 1
HIT_RUN_MAX = (1 << 16) - 1
TABLES = ("threshold", "weight", "mask", "pedestal")
TABLE_MASKS = {"threshold": 0x3FF, "weight": 0x3FF, "mask": 0x1, "pedestal": 0x3FF}
LATCHED = ("min_pads", "neighbour_exclusion", "ped_shift", "learn_shift", "learn_samples", "stuck_limit")


def reciprocal(n):
    if n <= 0:
        return 0
    return (2 ** 15 + n // 2) // n


RECIPROCAL = np.array([reciprocal(n) for n in range(PADS + 1)], dtype=np.int64)


@dataclass
class CmResult:
    value: list
    hit: list
    saturated: list
    valid: list
    fallback: bool
    n: int
    c: int


class EngineBank:
    """Engines of several ASICs that share their settings and frame starts."""

    def __init__(self, settings, asics):
        self.settings = settings
        self.asics = list(asics)
        rows = len(self.asics)
        table = lambda name: np.array([getattr(settings, name)[PADS * asic:PADS * asic + PADS]
                                       for asic in self.asics], dtype=np.int64)
        self.threshold = table("threshold")
        self.weight = table("weight")
        self.mask = table("mask").astype(bool)
        self.active = {name: getattr(settings, name) for name in LATCHED}
        self.pedestal = np.zeros((rows, PADS), dtype=np.int64)
        self.hit_run = np.zeros((rows, PADS), dtype=np.int64)
        self.prev_hit = np.zeros((rows, PADS), dtype=bool)
        self.learning_left = np.zeros(rows, dtype=np.int64)
        self.pending = []

    def write_table(self, row, sel, pad, data):
        if sel not in TABLES:
            raise ValueError(f"unknown table {sel}")
        if not 0 <= pad < PADS:
            raise ValueError("pad out of range")
        self.pending.append((row, sel, pad, data & TABLE_MASKS[sel]))

    def frame_settings(self):
        """Table writes and latched settings that the next frame start takes, handed over."""
        taken = (self.pending, {name: getattr(self.settings, name) for name in LATCHED})
        self.pending = []
        return taken

    def _frame_start(self, taken=None):
        pending, active = taken if taken is not None else self.frame_settings()
        for row, sel, pad, data in pending:
            if sel == "threshold":
                self.threshold[row, pad] = data
            elif sel == "weight":
                self.weight[row, pad] = data
            elif sel == "mask":
                self.mask[row, pad] = bool(data)
            else:
                self.pedestal[row, pad] = data << 14
        self.active = active

    def process(self, raw, valid, service_start, frame_start=False, taken=None):
        """raw and valid are rows x 32, service_start one flag per row."""
        if frame_start:
            self._frame_start(taken)
        active = self.active
        self.learning_left = np.where(service_start, active["learn_samples"], self.learning_left)
        learning = self.learning_left > 0

        x = np.asarray(raw, dtype=np.int64)
        v = np.asarray(valid, dtype=bool)
        ped = (self.pedestal + (1 << 13)) >> 14
        e = x - ped
        saturated = (x == 0) | (x == 1023)
        usable = v & ~self.mask & ~saturated
        blocked = self.prev_hit.copy()
        if active["neighbour_exclusion"] & 1:
            blocked[:, 1:] |= self.prev_hit[:, :-1]
            blocked[:, :-1] |= self.prev_hit[:, 1:]
        include = usable & (learning[:, None] | ~blocked)
        n = include.sum(axis=1)
        fallback = n < active["min_pads"]
        include = np.where(fallback[:, None], usable, include)
        n = include.sum(axis=1)

        total = (e * include).sum(axis=1)
        c = np.where(n == 0, 0, (total * RECIPROCAL[n] + (1 << 10)) >> 11)
        y = e - ((self.weight * c[:, None] + (1 << 11)) >> 12)
        y = np.minimum(np.maximum(y, -2048), 2047)
        hit = v & ~self.mask & ((y >= self.threshold) | (x == 1023)) & ~learning[:, None]

        # The run counts down instead of clearing, so that a noise dip does not stop the
        # tracking of a stuck pad just above threshold.
        self.prev_hit = hit
        self.hit_run = np.where(hit, np.minimum(self.hit_run + 1, HIT_RUN_MAX),
                                np.maximum(self.hit_run - 1, 0))

        # pedestal follows the raw value
        shift = np.where(learning, active["learn_shift"], active["ped_shift"])
        update = v & ~saturated & (learning[:, None] | ~hit
                                   | (self.hit_run >= active["stuck_limit"]))
        moved = self.pedestal + (((x << 14) - self.pedestal) >> shift[:, None])
        moved = np.minimum(np.maximum(moved, 0), PEDESTAL_MAX)
        self.pedestal = np.where(update, moved, self.pedestal)

        self.learning_left = np.maximum(self.learning_left - 1, 0)
        return y, hit, saturated, v & ~self.mask, fallback, n, c


class CommonModeEngine:
    def __init__(self, settings=None, asic=0):
        self.settings = settings if settings is not None else Settings()
        self.asic = asic
        self.bank = EngineBank(self.settings, [asic])

    # STATE
    def _row(name, kind):
        def read(self):
            return [kind(value) for value in getattr(self.bank, name)[0]]

        def write(self, values):
            getattr(self.bank, name)[0] = np.array(values)
        return property(read, write)

    pedestal = _row("pedestal", int)
    hit_run = _row("hit_run", int)
    prev_hit = _row("prev_hit", bool)
    threshold = _row("threshold", int)
    weight = _row("weight", int)
    mask = _row("mask", bool)
    del _row

    @property
    def learning_left(self):
        return int(self.bank.learning_left[0])

    @learning_left.setter
    def learning_left(self, value):
        self.bank.learning_left[0] = value

    def write_table(self, sel, pad, data):
        self.bank.write_table(0, sel, pad, data)

    # ONE SAMPLE
    def process_arrays(self, raw, valid, service_start=False, frame_start=False):
        y, hit, saturated, valid, fallback, n, c = self.bank.process(
            np.asarray(raw)[None, :], np.asarray(valid)[None, :],
            np.array([bool(service_start)]), frame_start)
        return y[0], hit[0], saturated[0], valid[0], bool(fallback[0]), int(n[0]), int(c[0])

    def process(self, raw32, valid32, service_start=False, frame_start=False):
        y, hit, saturated, valid, fallback, n, c = self.process_arrays(
            raw32, valid32, service_start=service_start, frame_start=frame_start)
        return CmResult(value=[int(item) for item in y], hit=[bool(item) for item in hit],
                        saturated=[bool(item) for item in saturated],
                        valid=[bool(item) for item in valid], fallback=fallback, n=n, c=c)
