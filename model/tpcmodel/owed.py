from dataclasses import dataclass, field

from . import packets

RUN_TABLE = 16                   # older runs in distributed RAM, the newest one in registers
RUN_LIMIT = 1 << 24              # counts of one run


@dataclass(eq=False)
class Run:
    first: int
    restart: bool                    # opened by a frame with the count-restart flag
    frames: list = field(default_factory=list)   # frames and gap frames, in count order
    mask: int = 0
    local: bool = False
    written: int = 0                 # counts already written to the descriptor buffer
    near: list = field(default_factory=list)     # taken up within the margin next to the run

    @property
    def length(self):
        return len(self.frames)

    @property
    def open(self):
        return self.written < self.length

    def follows(self, count):
        return count == (self.first + self.length) & 0xFFFFFFFF

    def flags(self, first):
        value = packets.FLAG_OVERFLOW | packets.FLAG_LAST
        if self.local:
            value |= packets.FLAG_LOCAL_CLOCK
        if self.restart and first:
            value |= packets.FLAG_RESTART
        return value


class OwedRuns:
    def __init__(self, table=RUN_TABLE, limit=RUN_LIMIT):
        self.table_size = table
        self.limit = limit
        self.table = []              # sealed runs with counts still to write, oldest first
        self.newest = None
        self.runs = []               # every run opened

    def drop(self, frame, restart, mask, local):
        """Owe a dropped frame and return its run, or None when the table is full."""
        newest = self.newest
        if newest is not None and newest.open and not restart and newest.follows(frame.count):
            if newest.length >= self.limit:
                raise ValueError(f"owed run from count {newest.first} would exceed "
                                 f"{self.limit} counts")
            newest.frames.append(frame)
            newest.mask |= mask
            newest.local |= local
            return newest
        if newest is not None and newest.open:
            if len(self.table) == self.table_size:
                return None
            self.table.append(newest)
        run = Run(first=frame.count, restart=restart, frames=[frame], mask=mask, local=local)
        self.newest = run
        self.runs.append(run)
        return run

    def _order(self):
        return self.table + ([self.newest] if self.newest is not None and self.newest.open else [])

    def unwritten(self):
        """Counts still to write, in the order in which they are written."""
        return [frame for run in self._order() for frame in run.frames[run.written:]]

    def write(self, run):
        """The next count of a run is written, oldest run first."""
        if run.written >= run.length:
            raise RuntimeError("an owed run has no count left to write")
        order = self._order()
        if not order or order[0] is not run:
            raise RuntimeError("owed counts must be written oldest run first")
        run.written += 1
        if run is not self.newest and not run.open:
            self.table.pop(0)

    def payload(self, run, frame):
        flags = run.flags(frame is run.frames[0])
        return packets.header_bytes(frame.count, 0, flags, run.mask, 0, 0, frame.board_address)
