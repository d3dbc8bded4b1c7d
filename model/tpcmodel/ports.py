import collections
import heapq
import itertools
from dataclasses import dataclass, field

from . import packets

PORTS = 3
LINE_BYTES_PER_NS = 0.125
TOKEN_CAPACITY = 80 * 1024
DERANDOMIZER_BYTES = 80 * 1024


def wire_time_ns(payload_length):
    ethernet_payload = max(payload_length + 28, 46)
    return (ethernet_payload + 38) * 8.0


@dataclass
class Packet:
    frame: object
    index: int
    payload: bytes
    data_bytes: int                        # cluster bytes held in the derandomizer
    sent: bool = False
    finished: bool = False                 # sent or dropped, its space may be released
    handed: bool = False                   # given to a port at least once

    @property
    def wire(self):
        return packets.wire_bytes(len(self.payload))


@dataclass
class Port:
    number: int
    up: bool = True
    tokens: float = TOKEN_CAPACITY
    updated: float = 0.0
    queue: list = field(default_factory=list)   # head is on the wire or waiting for tokens
    busy_until: float = None
    wire_bytes: int = 0
    busy_ns: float = 0.0
    packets: int = 0


class PortModel:
    def __init__(self, share):
        self.share = share
        self.ports = [Port(number) for number in range(PORTS)]
        self.pending = []
        self.turn = 0
        self.now = 0.0
        self.events = []
        self.order = itertools.count()
        self.derandomizer_used = 0
        self.derandomizer_peak = 0
        self.written = collections.deque()     # packets holding space, in the order written
        self.occupancy_area = 0.0
        self.sent = []
        self.on_port_down = None
        self.frames_taken = 0                  # frames of which a port was given a packet

    @property
    def refill(self):
        return self.share / 256.0 * LINE_BYTES_PER_NS

    # EVENTS
    def schedule(self, time, action, *arguments):
        heapq.heappush(self.events, (time, next(self.order), action, arguments))

    def _tokens(self, port, time):
        port.tokens = min(TOKEN_CAPACITY, port.tokens + self.refill * (time - port.updated))
        port.updated = time

    def _account(self, time):
        self.occupancy_area += self.derandomizer_used * (time - self.now)
        self.now = time

    def advance(self, until):
        while True:
            candidate = self._next_port_time()
            if self.events and (candidate is None or self.events[0][0] <= candidate):
                if self.events[0][0] > until:
                    break
                time, _, action, arguments = heapq.heappop(self.events)
                self._account(max(time, self.now))
                action(*arguments)
                self._dispatch()
                continue
            if candidate is None or candidate > until:
                break
            self._account(max(candidate, self.now))
            self._step_ports()
            self._dispatch()
        self._account(max(until, self.now))

    # PORTS
    # As in the specification, a packet is given to the first port in turn that is up, holds
    # fewer than two packets and has the packet's wire length in its bucket, and the length is
    # taken from the bucket then. A port sends what it holds back to back.
    def _next_port_time(self):
        best = self._token_time()
        for port in self.ports:
            if port.up and port.busy_until is not None and (best is None or port.busy_until < best):
                best = port.busy_until
        return best

    def _token_time(self):
        """Time at which a port with room will hold the wire length of the next packet."""
        if not self.pending:
            return None
        need = self.pending[0].wire
        best = None
        for port in self.ports:
            if not port.up or len(port.queue) >= 2:
                continue
            self._tokens(port, self.now)
            short = need - port.tokens
            time = self.now if short <= 1e-6 else self.now + short / self.refill
            if best is None or time < best:
                best = time
        return best

    def _step_ports(self):
        for port in self.ports:
            if not port.up or not port.queue:
                continue
            if port.busy_until is not None and port.busy_until <= self.now + 1e-6:
                packet = port.queue.pop(0)
                port.busy_until = None
                self._finish(port, packet)
            if port.busy_until is None and port.queue:
                duration = wire_time_ns(len(port.queue[0].payload))
                port.busy_until = self.now + duration
                port.busy_ns += duration

    def _finish(self, port, packet):
        packet.sent = True
        port.wire_bytes += packet.wire
        port.packets += 1
        self.finish(packet)
        frame = packet.frame
        frame.sent_packets += 1
        frame.finish_time = self.now
        self.sent.append((frame.count, packet.index, packet.payload, port.number, self.now))

    # DERANDOMIZER SPACE
    # Space is released in the order in which it was written, so a packet sent ahead of an older
    # one waits for it.
    def hold(self, packet):
        if packet.data_bytes:
            self.written.append(packet)

    def finish(self, packet):
        packet.finished = True
        while self.written and self.written[0].finished:
            self.derandomizer_used -= self.written.popleft().data_bytes

    def _dispatch(self):
        while self.pending:
            packet = self.pending[0]
            chosen = None
            for offset in range(PORTS):
                port = self.ports[(self.turn + offset) % PORTS]
                if not port.up or len(port.queue) >= 2:
                    continue
                self._tokens(port, self.now)
                if port.tokens + 1e-6 >= packet.wire:
                    chosen = port
                    break
            if chosen is None:
                return
            self.pending.pop(0)
            packet.handed = True
            if not getattr(packet.frame, "taken_in", False):
                packet.frame.taken_in = True
                self.frames_taken += 1
            chosen.tokens -= packet.wire
            chosen.queue.append(packet)
            self.turn = (chosen.number + 1) % PORTS
            self._step_ports()

    def port_down(self, number):
        port = self.ports[number]
        if not port.up:
            return
        port.up = False
        returned = port.queue
        port.queue = []
        if port.busy_until is not None:
            port.busy_ns -= max(0.0, port.busy_until - self.now)
        port.busy_until = None
        self.pending = returned + self.pending
        if self.on_port_down:
            self.on_port_down()

    def port_up(self, number):
        port = self.ports[number]
        if port.up:
            return
        self._tokens(port, self.now)
        port.up = True

    # DEADLINE ESTIMATE
    def time_needed(self, backlog):
        """Time in ns to send what the ports hold plus backlog wire bytes, on the ports up."""
        levels = []
        for port in self.ports:
            if not port.up:
                continue
            # held packets were charged when given, so their bytes go back to the bucket
            held = sum(packet.wire for packet in port.queue)
            backlog += held
            self._tokens(port, self.now)
            levels.append(port.tokens + held)
        if not levels:
            return float("inf")
        if backlog <= 0:
            return 0.0
        line = LINE_BYTES_PER_NS
        refill = self.refill
        # Each port sends min(line * x, tokens + refill * x) bytes by time x.
        corners = sorted(level / (line - refill) for level in levels)
        previous = 0.0
        for position, corner in enumerate(corners + [float("inf")]):
            fast = len(levels) - position
            slow_tokens = sum(sorted(levels)[:position])
            rate = fast * line + position * refill
            base = fast * line * previous + slow_tokens + position * refill * previous
            reach = base + rate * (corner - previous)
            if reach >= backlog or corner == float("inf"):
                return previous + (backlog - base) / rate
            previous = corner
        return float("inf")
