import bisect
from dataclasses import dataclass, field

import numpy as np

from . import packets
from .cm import EngineBank
from .owed import OwedRuns
from .ports import DERANDOMIZER_BYTES, TOKEN_CAPACITY, Packet, PortModel
from .settings import PACKET_BYTES, PACKET_WORDS, decode_address
from .zs import ZeroSuppressor

ASICS = 8
LANES = 4
SAMPLE_NS = 250.0
REFERENCE_NS = 25.0
DECISION_PASSES = 8              # a cluster closes eight passes after its last sample
TRAIN_MAX_SAMPLES = 400          # the specification's T_TRAIN_MAX, 100 us
LOSS_DETECT_NS = 275.0
RETURN_DETECT_NS = 100.0
REGISTER_LATENCY_NS = 2000.0
REGISTER_MARGIN_NS = 1000.0
WRITE_WINDOW_SAMPLES = 10
SYNC_LOSS_FRAMES = 4
SWITCH_SAMPLES = 7               # a clock switch takes the links out this many samples early
ZS_BUFFER_WORDS = 512
DERANDOMIZER_WORDS_PER_SAMPLE = 40   # 64 bits per core cycle, 20 cycles
MARGIN = 0.1                     # closer than this to a limit, overflow is not predicted
RECOVERY_BLOCK = 256             # samples per block of the recovery figure
RECOVERY_HITS = 0.05             # hit fraction of a block that has not recovered
PATTERN_SAMPLES = 64
SEND_BUSY_NS = 100000.0          # longest time a send can hold the packet memory
PORT_EVENT_GUARD_NS = 100000.0   # a port event this close to a send makes its ports unknown
MIN_FRAME_BYTES = 60

# DOMAIN_RESET bits
RESET_WORD_LEFT = 1 << 0
RESET_WORD_RIGHT = 1 << 1
RESET_CORE = 1 << 2
RESET_TX = 1 << 3
RESET_MARGIN_NS = 4000.0         # a frame handed or sent this close before a reset is not compared
RELEASE_MARGIN_NS = 1000.0       # a frame released this close after a reset is not compared
RELEASE_CHECK_NS = 57 * 256.0    # RELEASE_MARGIN, the release check ends this far before the deadline
MESSAGE_LEAD_NS = 61 * REFERENCE_NS   # start bit of a message ahead of its boundary
HEARTBEAT_LEAD = 4               # HEARTBEAT starts this many samples before an own boundary
STALE_SAMPLES = 4                # samples of a moved frame in which every link is invalid
SKEW_SLOTS = 64
TAG_SAMPLES = 128
FRAME_ENTRIES = 4                # descriptor entries of a frame besides one per packet
STORE_CROWDED_ENTRIES = 480      # the write side holds its entries while the TX store holds this many
STORE_MARGIN_ENTRIES = 64        # a frame this close to the crowded level may be on either side
WRITE_SIDE_ENTRIES = 512         # descriptor buffer of the write side
LOAD_LIMIT = WRITE_SIDE_ENTRIES - 5   # entries held when a frame or an owed count still goes in
QUEUE_CROWDED = 60               # frames waiting when the oldest one is dropped
DECISION_ENTRIES = 8             # a take-up this close to the limit is not predicted

LANE_GOOD = 0
LANE_CRC_ERROR = 1
LANE_BAD_SYNC = 2
LANE_DEAD = 3


@dataclass(eq=False)
class Frame:
    count: int
    start_pass: int
    start_sample: int
    flags: int = 0
    forced_empty: bool = False
    hold: bool = False
    gap: bool = False
    mask: int = 0
    end_pass: int = None
    clusters: list = field(default_factory=list)
    zs_overflow: bool = False
    derandomizer_overflow: bool = False
    open_time: float = 0.0
    data_bytes: int = 0
    payload_limit: int = 1472
    board_address: int = 0
    last_sample_time: float = 0.0
    released: bool = False
    release_time: float = None
    packets: list = field(default_factory=list)
    sent_packets: int = 0
    finish_time: float = None
    overflow: bool = False
    cancelled: bool = False
    free: bool = False
    marginal: bool = False
    kept_otherwise: bool = False     # dropped here, whole had its close decision gone the other way
    dropped_otherwise: bool = False  # whole here, dropped in that other outcome
    slack_ns: float = None
    whole: list = field(default_factory=list)   # payloads as if nothing overflowed
    period: int = 0
    offset: int = 0                  # stimulus sample of board sample 0
    dropped: bool = False            # lost in a core reset, sends nothing
    moved: bool = False              # first sample not numbered one above the sample before
    handed: bool = False             # given to the TX side
    sequence: int = 0                # place in the list of frames
    gaps: list = field(default_factory=list)   # gap frames that this frame's record carries
    taken_in: bool = False           # a port was given one of its packets
    owed_run: object = None          # the owed run it was dropped into
    owed_packet: object = None
    owed_written: bool = False       # its owed count reached the descriptor buffer
    refused: bool = False            # dropped with the run table full, sends nothing
    drop_unsure: bool = False        # dropped or taken up within the margin of the limit
    mask_unsure: bool = False        # written within the margin of a change of its run's flags
    own_packets: list = None         # what it sends when it is not dropped
    own_marginal: bool = False


@dataclass
class _Input:
    """Engine input of one board step, held until the tail of a later move is known."""
    step: int
    time: float
    sample: int
    position: int
    frame_start: bool
    raw: np.ndarray
    valid: np.ndarray
    service_start: np.ndarray
    injected: int
    taken: tuple


@dataclass
class Link:
    dead: bool = False
    in_service: bool = False
    lost: bool = False
    ready_at: float = 0
    boundaries_since_loss: int = 0
    bad_run: list = field(default_factory=lambda: [0] * LANES)
    waiting_since: int = None        # frame index from which entry waited only for readiness


@dataclass
class Statistics:
    samples: int = 0
    duration_ns: float = 0.0
    frames: int = 0
    overflow_frames: int = 0
    cancelled_frames: int = 0
    kept_samples: int = 0
    valid_samples: int = 0
    cluster_words: int = 0
    port_wire_bytes: list = field(default_factory=list)
    port_busy_ns: list = field(default_factory=list)
    port_packets: list = field(default_factory=list)
    derandomizer_peak: int = 0
    derandomizer_mean: float = 0.0
    zs_buffer_peak: int = 0
    min_slack_ns: float = None
    recovery: dict = field(default_factory=dict)

    @property
    def wire_gbps(self):
        return 8.0 * sum(self.port_wire_bytes) / self.duration_ns if self.duration_ns else 0.0

    @property
    def port_load(self):
        return [8.0 * value / self.duration_ns for value in self.port_wire_bytes] \
            if self.duration_ns else []

    @property
    def occupancy(self):
        return self.kept_samples / self.valid_samples if self.valid_samples else 0.0


class _Walk:
    """Write-side entries ahead of each frame whose packets wait for a port."""

    def __init__(self, sequences, levels, used, margin):
        self.sequences = sequences
        self.levels = levels
        self.used = used
        self.margin = margin

    def used_before(self, frame):
        place = bisect.bisect_left(self.sequences, frame.sequence)
        return self.levels[place] if place < len(self.levels) else self.used


class Board:
    def __init__(self, reset_settings):
        self.settings = reset_settings.copy()

    def run(self, scenario):
        run = _Run(self.settings.copy(), scenario)
        output, stats = run.execute()
        self.frames = run.frames
        self.sent = run.ports.sent
        self.replies_dropped = run.replies_dropped
        self.reset_log = run.reset_log
        self.stored = run.stored
        self.announced = run.announced
        return output, stats


def _signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class _Run:
    def __init__(self, settings, scenario):
        self.settings = settings
        self.scenario = scenario
        self.engines = EngineBank(settings, range(ASICS))
        self.suppressor = ZeroSuppressor(settings, asics=range(ASICS))
        self.waiting = []                # engine inputs not yet processed, oldest first
        self._latch_window()
        self.ports = PortModel(settings.port_share)
        self.ports.on_port_down = self._recheck_deadlines
        self.frames = []
        self.frame_starts = []
        self.next_release = 0
        self.highest_sent = None
        self.links = [Link(dead=bool(scenario.dead_links >> asic & 1)) for asic in range(ASICS)]
        for link in self.links:
            link.ready_at = float("inf") if link.dead else 0
        self.stats = Statistics()
        self.zs_queue = []
        self.zs_used = [0] * ASICS
        self.other_bytes = 0             # derandomizer bytes that the other outcome holds beyond ours
        self.other_wire = 0              # wire bytes that it has queued beyond ours
        self.uncertain_from = None
        self.writes = sorted(scenario.setup_writes + scenario.register_writes)
        self.training = False            # board-wide training time after a start or a switch
        self.boundaries = 0              # frame starts since the start or the switch
        self.training_forced = False
        self.on_oscillator = False
        self.next_switch_ns = None       # time at which the next clock switch is taken
        self.recovery_pads = {pad: {} for pad in scenario.watch_pads}
        self.pattern = [[None] * 32 for _ in range(PATTERN_SAMPLES)]
        self.packet = [None] * PACKET_WORDS
        self.inject_history = [(-(1 << 30), 0)]   # (first step, links injected)
        self.inject_in_force = 0
        self.last_send = None
        self.stored = []                 # (port, frame bytes ahead of the FCS)
        self.resets = sorted(scenario.resets)
        self.reset_log = []              # (request time, register, value, execution time)
        self.reset_settings = scenario.reset_settings
        self.sample_offset = 0
        self.restart_pending = False
        self.reset_end = None
        self.replies_dropped = 0
        self.announced = set()           # stimulus samples that a HEARTBEAT command marks
        self.queue = []                  # frame records in start order, gap frames aside
        self.queue_head = 0              # next record that the builder takes up
        self.owed = OwedRuns()
        self.runs = []                   # every owed run, also those a core reset ended
        self.unsure_loaded = []          # taken up within the margin, before any run to join
        self.near_run = None             # run that the last record taken up could have joined
        self.phantom_entries = 0         # entries of the counts a tx_clk reset voided
        self.phantom_mark = 0
        self.taken_mark = 0              # frames taken in when every port was last down
        self.reset_unsure = False        # a tx_clk reset left descriptors not yet drained
        self.reset_entries = 0
        for kind, port, time in scenario.phy_events:
            action = self.ports.port_down if kind == "down" else self.ports.port_up
            self.ports.schedule(time, action, port)

    # FRAMES
    def _frame_of_pass(self, number):
        return self.frames[bisect.bisect_right(self.frame_starts, number) - 1]

    def _open_frame(self, step, time, message):
        settings = self.settings
        current = self.frames[-1] if self.frames and not self.restart_pending else None
        extra = []
        restart = False
        if current is None:
            count = message
            sample = 0
        else:
            current.end_pass = step - 1
            expected = (current.count + 1) & 0xFFFFFFFF
            count = expected if message is None else message
            difference = _signed32(count - expected)
            if 0 < difference <= settings.gap_limit:
                for skipped in range(difference):
                    gap = Frame(count=(expected + skipped) & 0xFFFFFFFF, start_pass=step,
                                start_sample=0, gap=True, flags=packets.FLAG_GAP,
                                end_pass=step - 1, board_address=settings.board_address,
                                payload_limit=settings.payload_limit)
                    gap.last_sample_time = current.last_sample_time
                    extra.append(gap)
            elif abs(difference) > settings.gap_limit:
                restart = True
            sample = current.start_sample + current.period * _signed32(count - current.count)

        # register writes load at the boundary
        # The register block executes a request that writes in samples 1 to 10
        # of a processing frame, so it applies at the boundary after the frame
        # in which it arrived, or after the next one when it arrived late. A
        # write that arrives before the numbering starts waits for the first
        # frame, so the first frame always runs with the reset values.
        if current is None:
            window_end = float("-inf")
        else:
            window_end = current.open_time + (settings.skew_window + WRITE_WINDOW_SAMPLES) * SAMPLE_NS
        self.inject_in_force = settings.inject_enable
        while self.writes and self.writes[0][0] + REGISTER_LATENCY_NS <= window_end:
            written, address, data = self.writes.pop(0)
            if current is not None and window_end - (written + REGISTER_LATENCY_NS) < REGISTER_MARGIN_NS:
                self._uncertain(len(self.frames))
            self._apply_write(address, data, time)
        if settings.inject_enable != self.inject_history[-1][1]:
            self.inject_history.append((step, settings.inject_enable))

        frame = Frame(count=count, start_pass=step, start_sample=sample,
                      payload_limit=settings.payload_limit, board_address=settings.board_address,
                      offset=self.sample_offset)
        frame.open_time = time
        if restart:
            frame.flags |= packets.FLAG_RESTART
            self.highest_sent = None
        for gap in extra:
            self._hold_rule(gap)
            gap.sequence = len(self.frames)
            self.frames.append(gap)
            self.frame_starts.append(step)
        frame.gaps = extra
        frame.sequence = len(self.frames)
        self.frames.append(frame)
        self.frame_starts.append(step)
        self._hold_rule(frame)
        self.queue.append(frame)
        return frame

    def _hold_rule(self, frame):
        if self.highest_sent is not None and _signed32(frame.count - self.highest_sent) <= 0:
            frame.hold = True
        else:
            self.highest_sent = frame.count

    def _apply_write(self, address, data, time):
        decoded = decode_address(address)
        if decoded is None:
            return
        kind, name, pad = decoded
        if kind == "reset":
            return
        if kind in ("send", "packet") or name == "packet_length":
            self._check_send_done(time)
        if kind == "send":
            self._send(data & 7, time)
            return
        if kind == "pattern":
            # refused while injection is on, as written or in force
            if self.inject_in_force or self.settings.inject_enable:
                return
            row = self.pattern[pad // 16]
            row[2 * (pad % 16)] = data & 0x3FF
            row[2 * (pad % 16) + 1] = data >> 16 & 0x3FF
            return
        if kind == "packet":
            self.packet[pad] = data & 0xFFFFFFFF
            return
        if kind == "scalar":
            if name == "inject_enable":
                data &= 0xFF
            elif name == "inject_length":
                data = min(max(data, 1), PATTERN_SAMPLES)
            elif name == "packet_length":
                data = min(max(data, 1), PACKET_BYTES)
            setattr(self.settings, name, data)
            if name == "port_share":
                self.ports.share = data
            return
        self.engines.write_table(pad // 32, name, pad % 32, data)

    # TEST DATA
    def _check_send_done(self, time):
        if self.last_send is not None and time - self.last_send < SEND_BUSY_NS:
            raise ValueError("a packet write or send comes while the previous send may be under way")

    def _send(self, mask, time):
        if mask == 0:
            return
        self.last_send = time
        length = self.settings.packet_length
        words = self.packet[:(length + 3) // 4]
        if None in words:
            raise ValueError("a send uses packet words that were never written")
        body = b"".join(word.to_bytes(4, "big") for word in words)[:length]
        body += bytes(max(0, MIN_FRAME_BYTES - length))
        for kind, port, at in self.scenario.phy_events:
            if mask >> port & 1 and abs(at - time) < PORT_EVENT_GUARD_NS:
                raise ValueError(f"port {port} changes state too close to a send")
        for port in range(3):
            if mask >> port & 1 and self.ports.ports[port].up:
                self.stored.append((port, body))

    def _injected(self, step):
        """Links injected in the frame that holds this step."""
        for first, mask in reversed(self.inject_history):
            if first <= step:
                return mask
        return 0

    def _inject_ready(self, step, asic):
        # Readiness goes through the skew window, and a record holds the AND
        # over its sample period, so a change shows one or two samples later.
        window = self.settings.skew_window
        both = self._injected(step - window - 1) & self._injected(step - window - 2)
        return bool(both >> asic & 1)

    def _pattern_sample(self, position):
        row = self.pattern[position % self.settings.inject_length]
        if None in row:
            raise ValueError("injection reads pattern entries that were never written")
        return np.array(row, dtype=np.int16)

    def _latch_window(self):
        self.skew_window = self.settings.skew_window
        self.tail_depth = max(self.skew_window - STALE_SAMPLES, 0)

    def _uncertain(self, frame_index):
        if self.uncertain_from is None or frame_index < self.uncertain_from:
            self.uncertain_from = frame_index

    # LINKS
    def _service_at_boundary(self, step, frame_index):
        """Return the links that enter service at this boundary."""
        entering = []
        settings = self.settings
        for asic, link in enumerate(self.links):
            enabled = bool(settings.link_enable >> asic & 1)
            if not enabled:
                link.in_service = False
                continue
            if link.in_service:
                continue
            link.boundaries_since_loss += 1
            if self.training:
                continue
            if link.lost and link.boundaries_since_loss < settings.rejoin_heartbeats:
                continue
            injected = self._inject_ready(step, asic)
            if step < link.ready_at and not injected:
                if not link.dead and link.waiting_since is None:
                    link.waiting_since = frame_index
                continue
            if link.waiting_since is not None and not injected:
                self._uncertain(link.waiting_since)
            link.waiting_since = None
            link.in_service = True
            link.lost = False
            entering.append(asic)
        return entering

    def _lose_all_links(self, step):
        for link in self.links:
            link.in_service = False
            link.lost = False
            link.waiting_since = None
            if not link.dead:
                link.ready_at = step + TRAIN_MAX_SAMPLES

    def _check_sync(self, step, status):
        for asic, link in enumerate(self.links):
            bad = status[asic] == LANE_BAD_SYNC
            for lane in range(LANES):
                link.bad_run[lane] = link.bad_run[lane] + 1 if bad[lane] else 0
            if bad.any() and (link.lost or link.in_service) and not link.dead:
                link.ready_at = max(link.ready_at, step + 1 + TRAIN_MAX_SAMPLES)
            injected = self._inject_ready(step, asic)
            if link.in_service and max(link.bad_run) >= SYNC_LOSS_FRAMES and not injected:
                link.in_service = False
                link.lost = True
                link.boundaries_since_loss = 0
                link.ready_at = step + 1 + TRAIN_MAX_SAMPLES
            # A link held ready by injection alone leaves service when injection ends.
            if link.in_service and not injected and self._inject_ready(step - 1, asic) \
                    and step < link.ready_at:
                link.in_service = False
                link.lost = True
                link.boundaries_since_loss = 0

    def _before_switch(self, time, step_ns):
        """Whether a clock switch takes the links out of service at this sample already."""
        if self.next_switch_ns is None:
            return False
        window = min(SWITCH_SAMPLES, self.skew_window - 1)
        return time < self.next_switch_ns <= time + window * step_ns

    # DATA PATH
    # The engines run SKEW_WINDOW - STALE_SAMPLES steps behind the board step, so that a moved
    # boundary can still clear the valid bits of the samples before it (Moved boundaries). Frame
    # releases follow the processed step and keep their times.
    def _data(self, step, time, frame, position, sample, frame_start, entering, step_ns=SAMPLE_NS):
        scenario = self.scenario
        raw = scenario.raw_sample(sample + self.sample_offset)
        status = scenario.lane_status(sample + self.sample_offset)
        self._check_sync(step, status)
        in_service = np.array([link.in_service for link in self.links])
        if self._before_switch(time, step_ns):
            in_service[:] = False
            entering = []
        for asic in np.flatnonzero(~in_service):
            frame.mask |= 1 << int(asic)
        valid = np.repeat(status == LANE_GOOD, 8, axis=1) & in_service[:, None]
        if frame.moved and position < STALE_SAMPLES:
            valid[:] = False
        injected = self.settings.inject_enable
        if injected:
            raw = raw.copy()
            pattern = self._pattern_sample(position)
            for asic in range(ASICS):
                if injected >> asic & 1:
                    raw[asic] = pattern
                    valid[asic] = in_service[asic]
        service_start = np.zeros(ASICS, dtype=bool)
        service_start[list(entering)] = True
        taken = None
        if frame_start:
            taken = (self.engines.frame_settings(), self.suppressor.frame_settings())
        self.waiting.append(_Input(step, time, sample, position, frame_start, raw, valid,
                                   service_start, injected, taken))
        while len(self.waiting) > self.tail_depth:
            self._process(self.waiting.pop(0))

    def _process(self, item):
        engine_taken, suppressor_taken = item.taken if item.taken is not None else (None, None)
        result = self.engines.process(item.raw, item.valid, item.service_start, item.frame_start,
                                      taken=engine_taken)
        self.stats.valid_samples += int(result[3].sum())
        if self.recovery_pads:
            self._watch(result[1], item.sample)
        for cluster in self.suppressor.process(item.sample, item.frame_start, item.position,
                                               result, taken=suppressor_taken):
            self._queue_cluster(cluster.pad // 32, cluster)
        self._drain()
        self._release_ready(item.step, item.time)

    def _flush(self):
        while self.waiting:
            self._process(self.waiting.pop(0))

    def _blank_tail(self, first):
        """Clear the samples before a moved boundary whose slots the new numbering can take."""
        window = self.skew_window
        for back, item in enumerate(reversed(self.waiting), start=1):
            offset = (item.sample - first) % SKEW_SLOTS
            if STALE_SAMPLES - 1 <= offset <= window - back - 1:
                for asic in range(ASICS):
                    if not item.injected >> asic & 1:
                        item.valid[asic] = False

    def _watch(self, hits, sample):
        block = sample // RECOVERY_BLOCK
        for pad, counts in self.recovery_pads.items():
            seen, hit = counts.get(block, (0, 0))
            counts[block] = (seen + 1, hit + int(hits[pad // 32, pad % 32]))

    def _recovered(self, counts):
        """First sample after which no block of samples has more than the hit limit."""
        busy = [block for block, (seen, hit) in counts.items()
                if seen == RECOVERY_BLOCK and hit > RECOVERY_HITS * seen]
        return (max(busy) + 1) * RECOVERY_BLOCK if busy else 0

    def _queue_cluster(self, asic, cluster):
        frame = self._frame_of_pass(cluster.first_pass)
        frame.clusters.append(cluster)
        words = len(cluster.words32())
        self.stats.kept_samples += len(cluster.words)
        if self.zs_used[asic] + words > ZS_BUFFER_WORDS:
            frame.zs_overflow = True
            if frame.marginal:
                frame.kept_otherwise = True
                self.other_bytes += 4 * words
            return
        if self.zs_used[asic] + words > (1 - MARGIN) * ZS_BUFFER_WORDS:
            frame.marginal = True
        self.zs_used[asic] += words
        self.stats.zs_buffer_peak = max(self.stats.zs_buffer_peak, self.zs_used[asic])
        self.zs_queue.append([asic, words, frame])

    def _drain(self):
        self._other_drain()
        budget = DERANDOMIZER_WORDS_PER_SAMPLE
        while self.zs_queue and budget > 0:
            entry = self.zs_queue[0]
            moved = min(budget, entry[1])
            entry[1] -= moved
            budget -= moved
            self.zs_used[entry[0]] -= moved
            frame = entry[2]
            size = 4 * moved
            if frame.derandomizer_overflow or frame.zs_overflow:
                if frame.kept_otherwise:
                    self.other_bytes += size
            elif self.ports.derandomizer_used + size > DERANDOMIZER_BYTES:
                frame.derandomizer_overflow = True
                if frame.marginal:
                    frame.kept_otherwise = True
                    self.other_bytes += frame.data_bytes + size
                self.ports.derandomizer_used -= frame.data_bytes
                frame.data_bytes = 0
            else:
                used = self.ports.derandomizer_used + size
                if used > (1 - MARGIN) * DERANDOMIZER_BYTES:
                    frame.marginal = True
                if frame.dropped_otherwise:
                    self.other_bytes = max(0, self.other_bytes - size)
                elif self.other_bytes and used + self.other_bytes > DERANDOMIZER_BYTES:
                    frame.marginal = True
                    frame.dropped_otherwise = True
                    self.other_bytes = max(0, self.other_bytes - frame.data_bytes - size)
                self.ports.derandomizer_used = used
                frame.data_bytes += size
                self.ports.derandomizer_peak = max(self.ports.derandomizer_peak,
                                                   self.ports.derandomizer_used)
            if entry[1] == 0:
                self.zs_queue.pop(0)

    # OTHER OUTCOME
    # A close decision lets the testbench accept either outcome, but the outcome also sets the
    # room and port time left to the frames after it. The other outcome is followed as a surplus
    # of held and queued bytes, and a frame that the surplus would turn is close as well. The
    # surplus drains only through ports left idle here, at their token rate.
    def _other_drain(self):
        if not self.other_wire or self.ports.pending:
            return
        idle = sum(1 for port in self.ports.ports if port.up and not port.queue)
        sent = min(self.other_wire, idle * self.ports.refill * SAMPLE_NS)
        self.other_bytes = max(0, self.other_bytes - self.other_bytes * sent / self.other_wire)
        self.other_wire -= sent

    # RELEASE AND DEADLINE
    def _release_ready(self, step, time):
        while self.next_release < len(self.frames):
            frame = self.frames[self.next_release]
            if frame.dropped:
                self.next_release += 1
                continue
            if frame.end_pass is None or step < frame.end_pass + DECISION_PASSES:
                return
            if any(entry[2] is frame for entry in self.zs_queue):
                return
            self.next_release += 1
            frame.released = True
            frame.release_time = time + self.settings.skew_window * SAMPLE_NS
            self.ports.schedule(frame.release_time, self._release, frame)

    def _order(self, frame):
        return sorted(frame.clusters, key=lambda item: (item.last_pass, item.pad))

    def _free(self, frame):
        self.ports.derandomizer_used -= frame.data_bytes
        frame.data_bytes = 0

    def _release(self, frame):
        if frame.dropped:
            self._free(frame)
            return
        frame.handed = True
        empty = frame.forced_empty or frame.gap
        clusters = [] if empty else self._order(frame)
        frame.whole = packets.build_frame(frame.count, clusters, frame.flags, frame.mask,
                                          frame.payload_limit, frame.board_address)
        if frame.hold or empty:
            self._free(frame)
        if frame.hold:
            return
        overflow = frame.zs_overflow or frame.derandomizer_overflow
        wire = sum(packets.wire_bytes(len(payload)) for payload in frame.whole)
        queued = sum(packet.wire for packet in self.ports.pending)
        frame.slack_ns = self._slack(frame, queued + wire, RELEASE_CHECK_NS)
        if frame.slack_ns == float("-inf") and self._port_returns_before(frame):
            # The RTL releases a frame only when its entries reach the TX side, which can be
            # after a port is back, so the frame may still leave whole.
            frame.marginal = True
        close = MARGIN * self.settings.deadline_us * 1000.0
        if not overflow and -close < frame.slack_ns < 0:
            frame.kept_otherwise = True
        elif not overflow and frame.slack_ns >= 0 and not frame.dropped_otherwise and self.other_wire \
                and self._slack(frame, queued + wire + self.other_wire, RELEASE_CHECK_NS) < 0:
            frame.marginal = True
            frame.dropped_otherwise = True
            self.other_bytes = max(0, self.other_bytes - frame.data_bytes)
        surplus = wire - packets.wire_bytes(packets.HEADER_BYTES)
        if frame.kept_otherwise:
            self.other_bytes += frame.data_bytes
            self.other_wire += surplus
        elif frame.dropped_otherwise:
            self.other_wire = max(0, self.other_wire - surplus)
        if overflow:
            self._to_overflow(frame)
        elif frame.slack_ns < 0:
            self._to_overflow(frame, late=True)
        else:
            frame.packets = frame.whole
            self._enqueue(frame, frame.whole)

        # The efficiency figures report the slack to the deadline itself.
        deadline_slack = frame.slack_ns + RELEASE_CHECK_NS
        if self.stats.min_slack_ns is None or deadline_slack < self.stats.min_slack_ns:
            self.stats.min_slack_ns = deadline_slack

    def _port_returns_before(self, frame):
        deadline = frame.last_sample_time + self.settings.deadline_us * 1000.0
        return any(action == self.ports.port_up and time <= deadline
                   for time, _, action, _ in self.ports.events)

    def _slack(self, frame, backlog_wire, margin_ns=0.0):
        deadline = frame.last_sample_time + self.settings.deadline_us * 1000.0 - margin_ns
        slack = deadline - (self.ports.now + self.ports.time_needed(backlog_wire))
        if abs(slack) < MARGIN * self.settings.deadline_us * 1000.0:
            frame.marginal = True
        return slack

    def _to_overflow(self, frame, late=False):
        frame.overflow = True
        if late:
            # The deadline check discards a frame that is already written, so its space goes back
            # in write order.
            space = Packet(frame=frame, index=0, payload=b"", data_bytes=frame.data_bytes)
            self.ports.hold(space)
            self.ports.finish(space)
            frame.data_bytes = 0
        else:
            self._free(frame)
        flags = frame.flags | packets.FLAG_OVERFLOW
        frame.packets = packets.build_frame(frame.count, [], flags, frame.mask,
                                            frame.payload_limit, frame.board_address)
        self._enqueue(frame, frame.packets)

    def _enqueue(self, frame, payloads):
        remaining = frame.data_bytes
        for index, payload in enumerate(payloads):
            data = min(remaining, len(payload) - packets.HEADER_BYTES)
            remaining -= data
            packet = Packet(frame=frame, index=index, payload=payload, data_bytes=data)
            self.ports.pending.append(packet)
            self.ports.hold(packet)

    def _recheck_deadlines(self):
        backlog = 0
        position = 0
        pending = self.ports.pending
        while position < len(pending):
            frame = pending[position].frame
            while position < len(pending) and pending[position].frame is frame:
                backlog += pending[position].wire
                position += 1
            if frame.cancelled or frame.owed_run is not None or self._slack(frame, backlog) >= 0:
                continue
            dropped = [packet for packet in pending if packet.frame is frame]
            kept = [packet for packet in pending if packet.frame is not frame]
            for packet in dropped:
                self.ports.finish(packet)
                backlog -= packet.wire
            position -= len(dropped)
            frame.data_bytes = 0
            if frame.sent_packets == 0 and len(dropped) == len(frame.packets):
                self.ports.pending = kept
                frame.overflow = True
                flags = frame.flags | packets.FLAG_OVERFLOW
                frame.packets = packets.build_frame(frame.count, [], flags, frame.mask,
                                                    frame.payload_limit, frame.board_address)
                replacement = [Packet(frame=frame, index=0, payload=frame.packets[0],
                                      data_bytes=0)]
            else:
                frame.cancelled = True
                frame.free = True
                flags = frame.flags | packets.FLAG_OVERFLOW | packets.FLAG_CANCEL \
                    | packets.FLAG_LAST
                payload = packets.header_bytes(frame.count, len(frame.packets), flags,
                                               frame.mask, 0, 0, frame.board_address)
                replacement = [Packet(frame=frame, index=len(frame.packets), payload=payload,
                                      data_bytes=0)]
            kept[position:position] = replacement
            self.ports.pending = pending = kept
            backlog += replacement[0].wire
            position += 1

    # FRAME QUEUE AND OWED RUNS
    # The builder takes frame records up in start order. A record needs room for its four entries
    # in the write side's descriptor buffer, which holds what the TX store does not take once it
    # is crowded at 480 entries, and owed counts are written before it. While no port sends, the
    # store and the buffer fill, the records wait, and once 60 wait the oldest one is dropped and
    # owed. The model releases every frame as before and works out the room from the packets that
    # wait for a port, in the order in which their entries were written.
    def _take_up(self):
        walk = self._descriptor_walk()
        stalled = not any(port.up for port in self.ports.ports)
        newest = len(self.queue) - 1
        while self.queue_head < newest:
            frame = self.queue[self.queue_head]
            used = walk.used_before(frame)
            if used > LOAD_LIMIT:
                break
            # A record taken up close to the limit might have waited instead, and it is dropped
            # only if no room comes before 60 wait, which while every port is down it never does.
            waiting = newest - self.queue_head + 1
            self.queue_head += 1
            if used > LOAD_LIMIT - walk.margin and (stalled or 2 * waiting >= QUEUE_CROWDED):
                frame.drop_unsure = True
                if self.near_run is not None:
                    self.near_run.near.append(frame)
                else:
                    self.unsure_loaded.append(frame)
            else:
                self.near_run = None
        if newest - self.queue_head + 1 >= QUEUE_CROWDED:
            frame = self.queue[self.queue_head]
            self.queue_head += 1
            unsure = walk.used_before(frame) <= LOAD_LIMIT + walk.margin
            for item in frame.gaps + [frame]:
                self._drop(item, unsure, walk)

    def _descriptor_walk(self):
        ports = self.ports
        stalled = not any(port.up for port in ports.ports)
        if stalled:
            self.taken_mark = ports.frames_taken
        if self.phantom_entries and ports.frames_taken > self.phantom_mark:
            self.phantom_entries = 0
        margin = DECISION_ENTRIES + MARGIN * FRAME_ENTRIES * (ports.frames_taken - self.taken_mark)
        # After a tx_clk reset the split of the TX store is known to 64 entries, and once a port
        # is back the voided counts that the model does not send put it ahead of the board.
        if self.reset_unsure:
            margin += STORE_MARGIN_ENTRIES if stalled else self.reset_entries
        voided = self.phantom_entries // FRAME_ENTRIES
        store_frames = min(voided, -(-STORE_CROWDED_ENTRIES // FRAME_ENTRIES))
        store = FRAME_ENTRIES * store_frames
        used = FRAME_ENTRIES * (voided - store_frames)
        # Counts that a port took since the last walk were written before it.
        for frame in self.owed.unwritten():
            if not frame.owed_packet.handed:
                break
            self._write_owed(frame)
        sequences = []
        levels = []
        seen = set()
        active = False
        for packet in ports.pending:
            frame = packet.frame
            # Frames that a port was given are in the TX ring. Unless one of them is still being
            # handed out, the first of the others is taken in, and neither holds store entries.
            if frame.taken_in:
                active |= not packet.handed
            if id(frame) in seen:
                continue
            seen.add(id(frame))
            if frame.owed_run is not None and not frame.owed_written and used <= LOAD_LIMIT:
                self._write_owed(frame)
            if frame.taken_in:
                continue
            if not active:
                active = True
                continue
            if sequences and frame.sequence < sequences[-1]:
                raise RuntimeError("packets wait for a port out of frame order")
            sequences.append(frame.sequence)
            levels.append(used)
            entries = self._entries(frame)
            if store < STORE_CROWDED_ENTRIES:
                store += entries
            else:
                used += entries
        if not ports.pending:
            self.reset_unsure = False
        return _Walk(sequences, levels, used, margin)

    def _entries(self, frame):
        """Descriptor entries that the write side gives a frame."""
        if frame.owed_run is not None or frame.gap or frame.forced_empty or frame.zs_overflow \
                or frame.derandomizer_overflow or not frame.clusters:
            return FRAME_ENTRIES
        return FRAME_ENTRIES + len(frame.whole)

    def _drop(self, frame, unsure, walk):
        if frame.hold or frame.dropped:
            return
        if not frame.released or frame.taken_in:
            raise RuntimeError(f"count {frame.count} is dropped after it was handed out")
        previous = self.owed.newest
        before = (previous.mask, previous.local) if previous is not None else None
        flags = 0 if frame.gap else frame.flags
        run = self.owed.drop(frame, bool(flags & packets.FLAG_RESTART),
                             0 if frame.gap else frame.mask, bool(flags & packets.FLAG_LOCAL_CLOCK))
        frame.own_packets = list(frame.packets)
        frame.own_marginal = frame.marginal
        frame.drop_unsure = unsure
        pending = self.ports.pending
        places = [place for place, packet in enumerate(pending) if packet.frame is frame]
        for place in reversed(places):
            self.ports.finish(pending.pop(place))
        frame.data_bytes = 0
        if run is None:
            frame.refused = True
            frame.packets = []
            return
        if run.length == 1:
            self.runs.append(run)
            run.near.extend(self.unsure_loaded)
            self.unsure_loaded = []
        self.near_run = run
        frame.owed_run = run
        frame.overflow = True
        frame.owed_packet = Packet(frame=frame, index=0, payload=b"", data_bytes=0)
        pending.insert(places[0] if places else len(pending), frame.owed_packet)
        sending = any(port.up for port in self.ports.ports)
        if run is previous and before != (run.mask, run.local) and sending:
            # Counts written close to this drop may carry the flags from before it or after it.
            # While every port is down no count is written.
            for member in run.frames[:-1]:
                if abs(walk.used_before(member) - LOAD_LIMIT) <= walk.margin:
                    member.mask_unsure = True
        for member in run.frames:
            if not member.owed_written:
                self._owed_payload(member)

    def _owed_payload(self, frame):
        payload = self.owed.payload(frame.owed_run, frame)
        frame.packets = [payload]
        frame.owed_packet.payload = payload

    def _write_owed(self, frame):
        self.owed.write(frame.owed_run)
        frame.owed_written = True
        if frame.owed_packet.handed:
            frame.packets = [frame.owed_packet.payload]
        else:
            self._owed_payload(frame)

    def _settle_owed(self):
        """Owed counts whose payload the margins leave open are listed free."""
        for frame in self.frames:
            if frame.refused:
                frame.marginal = False
                frame.free |= frame.drop_unsure
        for frame in self.owed.unwritten():
            frame.mask_unsure |= frame.owed_run is self.owed.newest
        for frame in self.unsure_loaded:
            self._settle_near(frame, frame.mask, bool(frame.flags & packets.FLAG_LOCAL_CLOCK))
        for run in self.runs:
            certain = [frame for frame in run.frames if not frame.drop_unsure and not frame.gap]
            mask = 0
            local = False
            for frame in certain:
                mask |= frame.mask
                local |= bool(frame.flags & packets.FLAG_LOCAL_CLOCK)
            others = [frame for frame in run.frames + run.near
                      if frame.drop_unsure and not frame.gap]
            if any(frame.mask & ~mask or (frame.flags & packets.FLAG_LOCAL_CLOCK and not local)
                   for frame in others):
                for frame in run.frames + run.near:
                    frame.free = True
                continue
            for frame in run.frames:
                frame.marginal = False
                if frame.mask_unsure:
                    frame.free = True
                elif frame.drop_unsure and frame.own_marginal and not frame.gap:
                    frame.marginal = True
                elif frame.drop_unsure and frame.own_packets != frame.packets:
                    frame.free = True
            for frame in run.near:
                self._settle_near(frame, run.mask, run.local)

    def _settle_near(self, frame, mask, local):
        """A frame taken up that the builder may have dropped instead."""
        for gap in frame.gaps:
            if not gap.hold:
                gap.free = True
        if frame.hold:
            return
        flags = packets.FLAG_OVERFLOW | packets.FLAG_LAST
        if local:
            flags |= packets.FLAG_LOCAL_CLOCK
        if frame.flags & packets.FLAG_RESTART and not frame.gap:
            flags |= packets.FLAG_RESTART
        owed = packets.header_bytes(frame.count, 0, flags, mask | (0 if frame.gap else frame.mask),
                                    0, 0, frame.board_address)
        if frame.packets != [owed] and (frame.gap or not frame.marginal):
            frame.free = True

    # DOMAIN RESETS
    def _domain_reset(self, step, time, name, value, frame, position):
        if name == "link_reset":
            self._reset_links(step, [a for a in range(ASICS) if value >> a & 1], frame, position)
            return
        if value & RESET_WORD_LEFT:
            self._reset_links(step, range(0, 4), frame, position)
        if value & RESET_WORD_RIGHT:
            self._reset_links(step, range(4, 8), frame, position)
        if value & RESET_TX:
            self.ports.schedule(time, self._reset_tx)
        if value & RESET_CORE:
            self._reset_core(step, time, frame, position)

    def _reset_due(self, request_time, frame, position, time):
        """A reset executes at the start of the first write window after its request arrives."""
        window = self.settings.skew_window
        if time < request_time + REGISTER_LATENCY_NS:
            return False
        if not window + 1 <= position <= window + WRITE_WINDOW_SAMPLES:
            return False
        previous_end = time - (frame.period - WRITE_WINDOW_SAMPLES + 1) * SAMPLE_NS
        if position != window + 1 or request_time < previous_end:
            raise ValueError("a reset request must leave between two write windows")
        return True

    def _released_before(self, frame, time):
        """Whether the frame's release lies before the time, None when too close to tell."""
        release = frame.release_time
        if release is None:
            release = frame.last_sample_time + (DECISION_PASSES + self.settings.skew_window + 1) \
                * SAMPLE_NS
        if abs(release - time) < RELEASE_MARGIN_NS:
            return None
        return release < time

    def _reset_links(self, step, links, frame, position):
        for asic in links:
            link = self.links[asic]
            link.in_service = False
            link.lost = True
            link.boundaries_since_loss = 0
            link.waiting_since = None
            if not link.dead:
                link.ready_at = step + 1 + TRAIN_MAX_SAMPLES
        # The sample at which the links leave service is known to a few samples only.
        frame.free = True

    def _reset_tx(self):
        now = self.ports.now
        ports = self.ports
        for port in ports.ports:
            for packet in port.queue:
                packet.frame.free = True
            port.queue = []
            port.busy_until = None
            port.tokens = TOKEN_CAPACITY
            port.updated = now
        owed = self._write_side_frames()
        # Counts that the builder owes stay owed behind the frames taken over. The voided counts
        # that leave with the cancel flag are not modelled, but their entries are counted until
        # a port sends again.
        dropped = [packet for packet in ports.pending if packet.frame.owed_run is not None]
        voided = set()
        for packet in ports.pending:
            if packet.frame not in owed and packet.frame.owed_run is None:
                packet.frame.free = True
                voided.add(id(packet.frame))
        ports.pending = []
        ports.written.clear()
        ports.derandomizer_used = 0
        ports.turn = 0
        for frame in owed:
            frame.data_bytes = 0
            frame.overflow = True
            flags = frame.flags | packets.FLAG_OVERFLOW
            frame.packets = packets.build_frame(frame.count, [], flags, frame.mask,
                                                frame.payload_limit, frame.board_address)
            self._enqueue(frame, frame.packets)
        if dropped:
            ports.pending = sorted(ports.pending + dropped,
                                   key=lambda packet: packet.frame.sequence)
        self.phantom_entries = FRAME_ENTRIES * len(voided)
        self.phantom_mark = ports.frames_taken
        self.reset_entries = STORE_MARGIN_ENTRIES + self.phantom_entries
        self.reset_unsure = True
        for frame in self.frames:
            if frame.gap or frame.dropped:
                continue
            if frame.handed:
                recent = [moment for moment in (frame.release_time, frame.finish_time)
                          if moment is not None and moment > now - RESET_MARGIN_NS]
                if recent:
                    frame.free = True
                continue
            # The closed frame still being collected lost its words and goes out empty with
            # the overflow flag. The open frame has had at most a few clusters of its first
            # samples written, so it may go out whole or empty.
            if frame.end_pass is None:
                frame.marginal = True
                continue
            frame.derandomizer_overflow = True
            frame.data_bytes = 0
            if self._released_before(frame, now) is None:
                frame.free = True

    def _write_side_frames(self):
        """Frames whose descriptors wait on the write side behind a crowded TX store."""
        entries = 0
        owed = []
        seen = set()
        held = [packet for port in self.ports.ports for packet in port.queue]
        waiting = {id(packet) for packet in self.ports.pending}
        for packet in held + self.ports.pending:
            frame = packet.frame
            if frame.owed_run is not None:
                continue
            if id(frame) in seen:
                entries += 1
                continue
            seen.add(id(frame))
            if abs(entries - STORE_CROWDED_ENTRIES) < STORE_MARGIN_ENTRIES:
                frame.free = True
            elif entries > STORE_CROWDED_ENTRIES and id(packet) in waiting \
                    and frame.sent_packets == 0 and not frame.cancelled:
                owed.append(frame)
            # A frame sent as one header-only packet has no packet entry.
            entries += FRAME_ENTRIES + (len(packet.payload) > packets.HEADER_BYTES)
        return owed

    def _reset_core(self, step, time, frame, position):
        if self.on_oscillator:
            raise ValueError("the model has no core reset on the local oscillator")
        self._flush()
        for item in self.frames:
            if item.gap or item.dropped:
                continue
            if item.handed:
                if item.release_time > time - RESET_MARGIN_NS:
                    item.free = True
                continue
            if item.end_pass is not None and self._released_before(item, time) is None:
                item.free = True
            item.dropped = True
            self._free(item)
        frame.end_pass = step - 1
        self.zs_queue = []
        self.zs_used = [0] * ASICS
        # Owed counts not yet written send nothing. Which were written is known to the margin only.
        for item in self.owed.unwritten():
            item.free = True
            item.packets = []
            self.ports.pending = [packet for packet in self.ports.pending
                                  if packet is not item.owed_packet]
        self.owed = OwedRuns()
        self.queue_head = len(self.queue)
        self.near_run = None
        self.unsure_loaded = []
        for name, value in self.reset_settings.as_dict().items():
            if name != "board_address":
                setattr(self.settings, name, value)
        self.ports.share = self.settings.port_share
        self._latch_window()
        self.engines = EngineBank(self.settings, range(ASICS))
        self.suppressor = ZeroSuppressor(self.settings, asics=range(ASICS))
        self.inject_history.append((step, 0))
        self.writes = [write for write in self.writes if write[0] + REGISTER_LATENCY_NS > time]
        self.highest_sent = None
        for link in self.links:
            link.in_service = False
            link.lost = False
            link.waiting_since = None
        self.training = False
        self.training_forced = False
        self.restart_pending = True
        self.reset_end = time
        self.replies_dropped += 1

    def _restart_message(self, messages, time, step_ns):
        """The message that restarts the numbering after a core reset, once it is due."""
        while messages and messages[0][0] - MESSAGE_LEAD_NS < self.reset_end:
            if messages[0][0] - MESSAGE_LEAD_NS > self.reset_end - RESET_MARGIN_NS:
                raise ValueError("a core reset ends too close to a heartbeat message")
            messages.pop(0)
        if not messages:
            raise ValueError("no heartbeat message follows the core reset")
        if messages[0][0] - MESSAGE_LEAD_NS < self.reset_end + RESET_MARGIN_NS:
            raise ValueError("a core reset ends too close to a heartbeat message")
        if messages[0][0] >= time + step_ns / 2:
            return None
        return messages.pop(0)

    def _restart(self, step, count):
        last = self.frames[-1]
        self.sample_offset = last.offset + last.start_sample + last.period * _signed32(count - last.count)
        # The ASIC tags follow the board's sample number through SYNC, and the stimulus keeps
        # its own numbering, so the two may differ by whole tag periods only.
        if self.sample_offset % TAG_SAMPLES:
            raise ValueError("a core reset must restart the numbering on a multiple of 128 samples")
        self.suppressor.passes = step
        self._start_training()

    # MOVED BOUNDARIES
    # Until the SYNC takes effect the ASICs send the samples that follow the last one before
    # the move, so the lanes see other stimulus lines than the board's numbering gives. The
    # model takes lane faults from the board's numbering, so it refuses any fault on either
    # set of lines. A wrong CRC on a line of the new numbering is the one exception. Whether
    # or not the lanes receive that line, it only marks a blank sample invalid and moves no
    # slot, because a bad frame takes the slot of the expected tag.
    def _check_moved(self, frame, previous):
        lines = [(previous + 1 + index, False) for index in range(STALE_SAMPLES)]
        lines += [(frame.start_sample + index, True) for index in range(STALE_SAMPLES)]
        for line, crc_allowed in lines:
            status = self.scenario.lane_status(line + frame.offset)
            for asic, link in enumerate(self.links):
                faults = status[asic] != LANE_GOOD
                if crc_allowed:
                    faults &= status[asic] != LANE_CRC_ERROR
                if not link.dead and faults.any():
                    raise ValueError(f"a lane fault of link {asic} lies on sample "
                                     f"{line + frame.offset}, which the lanes may see in the "
                                     f"stale samples of the moved boundary of count "
                                     f"{frame.count}")

    # TRAINING TIME
    # The generator counts frame starts, cut frames included, from the start of the numbering
    # or from a clock switch, and ends the training time at the first frame start at which the
    # count reaches TRAIN_HEARTBEATS. It compares with the value in force, which a write loads
    # only at the processing boundary after the frame start.
    def _start_training(self):
        self.training = True
        self.boundaries = -1             # the frame that starts the numbering counts none

    def _count_boundary(self, train_heartbeats):
        if not self.training:
            return
        self.boundaries += 1
        if self.boundaries >= train_heartbeats:
            self.training = False
            self.training_forced = False

    # CLOCK SWITCHES
    def _switch(self, step, frame_index, to_oscillator):
        self.on_oscillator = to_oscillator
        self._lose_all_links(step)
        self.training = True
        self.boundaries = 0
        self.training_forced = True
        self._force(self.frames[frame_index])

    def _force(self, frame):
        frame.forced_empty = True
        frame.flags |= packets.FLAG_LOCAL_CLOCK
        frame.mask = 0xFF

    # MAIN LOOP
    def execute(self):
        scenario = self.scenario
        messages = sorted(scenario.messages)
        if not messages:
            raise ValueError("the scenario has no heartbeat message")
        first_time, first_count = messages.pop(0)
        stops = sorted(scenario.stops)
        starts = sorted(scenario.starts)
        oscillator_ns = SAMPLE_NS / (1.0 + scenario.osc_ppm * 1e-6)
        time = first_time
        origin = first_time
        previous = None                  # board sample of the step before
        back_time = None
        frame = None
        position = 0
        self._start_training()
        for link in self.links:
            link.in_service = False

        for step in range(scenario.steps):
            step_ns = oscillator_ns if self.on_oscillator else SAMPLE_NS

            # clock loss and return
            switch = None
            if not self.on_oscillator and stops and time >= stops[0] + LOSS_DETECT_NS:
                stops.pop(0)
                switch = "loss"
                step_ns = oscillator_ns
            elif self.on_oscillator and starts:
                if back_time is None:
                    back_time = starts[0] + self.settings.return_stable * REFERENCE_NS * (
                        1.0 - scenario.osc_ppm * 1e-6) + RETURN_DETECT_NS
                if time >= back_time:
                    starts.pop(0)
                    back_time = None
                    switch = "return"
                    step_ns = SAMPLE_NS
            if switch is None and not self.on_oscillator and stops:
                self.next_switch_ns = stops[0] + LOSS_DETECT_NS
            elif switch is None and self.on_oscillator and starts:
                self.next_switch_ns = back_time
            else:
                self.next_switch_ns = None

            # domain resets
            while self.resets and frame is not None and not self.restart_pending \
                    and self._reset_due(self.resets[0][0], frame, position, time):
                at, name, value = self.resets.pop(0)
                self.reset_log.append((at, name, value, time))
                self._domain_reset(step, time, name, value, frame, position)

            # heartbeat messages
            message = None
            if self.restart_pending:
                restart = self._restart_message(messages, time, step_ns)
                if restart is None:
                    self._release_ready(step, time)
                    self.ports.advance(time)
                    time += step_ns
                    continue
                time, message = restart
                self._restart(step, message)
            while messages and messages[0][0] < time - step_ns / 2:
                messages.pop(0)
            if self.restart_pending:
                pass
            elif frame is None:
                message = first_count
            elif messages and messages[0][0] < time + step_ns / 2 and not self.on_oscillator \
                    and switch != "loss":
                message_time, message = messages.pop(0)
                time = message_time
            frame_start = frame is None or message is not None or position >= frame.period
            if frame_start:
                restarted = self.restart_pending
                train_heartbeats = self.settings.train_heartbeats
                frame = self._open_frame(step, time, message)
                self._take_up()
                self.restart_pending = False
                frame.moved = previous is not None and not restarted \
                    and frame.start_sample != previous + 1
                if frame.moved:
                    self._check_moved(frame, previous)
                    self._blank_tail(frame.start_sample)
                frame.period = self.settings.hb_period
                position = 0
                index = len(self.frames) - 1
                entering = []
                self._count_boundary(train_heartbeats)
                if self.training_forced:
                    self._force(frame)
                if self.on_oscillator:
                    frame.flags |= packets.FLAG_LOCAL_CLOCK
                entering = self._service_at_boundary(step, index)
            else:
                entering = []
                index = len(self.frames) - 1

            if switch is not None:
                self._switch(step, index, switch == "loss")
                if switch == "loss":
                    frame.flags |= packets.FLAG_LOCAL_CLOCK

            sample = frame.start_sample + position
            previous = sample
            if position == frame.period - HEARTBEAT_LEAD:
                self.announced.add(frame.offset + frame.start_sample + frame.period)
            frame.last_sample_time = time
            self._data(step, time, frame, position, sample, frame_start, entering, step_ns)
            self.stats.samples += 1
            position += 1

            self.ports.advance(time)
            time += step_ns

        if self.resets:
            raise ValueError("a reset request is not executed within the case")
        self._flush()
        self.end_time = time
        self.ports.advance(time + 2e6)
        return self._finish(origin)

    def _finish(self, origin):
        stats = self.stats
        stats.duration_ns = self.end_time - origin
        ports = self.ports
        stats.port_wire_bytes = [port.wire_bytes for port in ports.ports]
        stats.port_busy_ns = [port.busy_ns for port in ports.ports]
        stats.port_packets = [port.packets for port in ports.ports]
        stats.derandomizer_peak = ports.derandomizer_peak
        stats.derandomizer_mean = ports.occupancy_area / max(ports.now - origin, 1.0)
        stats.frames = sum(1 for frame in self.frames if frame.released and not frame.hold)
        stats.overflow_frames = sum(1 for frame in self.frames if frame.overflow)
        stats.cancelled_frames = sum(1 for frame in self.frames if frame.cancelled)
        stats.cluster_words = sum(len(cluster.words32()) for frame in self.frames
                                  for cluster in frame.clusters)
        stats.recovery = {pad: self._recovered(counts)
                          for pad, counts in self.recovery_pads.items()}
        self._settle_owed()
        if self.uncertain_from is not None:
            for frame in self.frames[self.uncertain_from:]:
                frame.free = True
        self.result_frames = self.frames
        output = [(count, index, payload) for count, index, payload, _, _ in ports.sent]
        return output, stats
