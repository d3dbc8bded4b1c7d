import os
import re
from types import SimpleNamespace

from conftest import board, scenario  # noqa: F401  (puts the model on the path)
from tpcmodel import packets
from tpcmodel.ports import TOKEN_CAPACITY, Packet, PortModel
from tpcmodel.settings import Settings

SHARE = 205
PAYLOAD = 1472
RTL_PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "tpc_pkg.sv")


def packet(index):
    frame = SimpleNamespace(count=1000, sent_packets=0, finish_time=None)
    return Packet(frame=frame, index=index, payload=bytes(PAYLOAD), data_bytes=0)


def hand_out(model, count, until=0.0):
    # released as the board releases a frame, from an event
    model.schedule(0.0, model.pending.extend, [packet(index) for index in range(count)])
    model.advance(until)
    return {port.number: [item.index for item in port.queue] for port in model.ports}


# PORT CHOICE
def test_port_short_of_tokens_is_skipped():
    # Port 0 is next in turn but its bucket is empty, so the packet goes to port 1 at once
    # instead of waiting for port 0's tokens.
    model = PortModel(SHARE)
    model.ports[0].tokens = 0.0
    held = hand_out(model, 1)
    assert held == {0: [], 1: [0], 2: []}
    assert model.ports[1].busy_until is not None


def test_tokens_taken_when_a_packet_is_given():
    # Six packets fill the two places of every port at once, and each bucket loses both
    # wire lengths then, not as each packet starts.
    model = PortModel(SHARE)
    held = hand_out(model, 6)
    assert held == {0: [0, 3], 1: [1, 4], 2: [2, 5]}
    wire = packets.wire_bytes(PAYLOAD)
    for port in model.ports:
        assert port.tokens == TOKEN_CAPACITY - 2 * wire


def test_turn_follows_the_last_port_used():
    # Port 1 is next but short of tokens, so the packet goes to port 2, and the next one to
    # port 0, the port after the last one used.
    model = PortModel(SHARE)
    model.turn = 1
    model.ports[1].tokens = 0.0
    held = hand_out(model, 2)
    assert held == {0: [1], 1: [], 2: [0]}


# DEADLINE ESTIMATE
def test_held_packets_are_given_back_to_their_buckets():
    # Every port holds two packets of 1,538 wire bytes and has no tokens left, and a frame of
    # three such packets comes. The nine packets fit in 40 us at line rate on three ports, so
    # the estimate must not charge the held packets against the tokens a second time.
    model = PortModel(SHARE)
    held = hand_out(model, 6)
    assert all(len(queue) == 2 for queue in held.values())
    for port in model.ports:
        port.tokens = 0.0
        port.updated = model.now
    wire = packets.wire_bytes(PAYLOAD)
    assert wire == 1538
    needed = model.time_needed(3 * wire)
    assert needed <= 40_000.0
    assert needed == 9 * wire / 3 / 0.125


def test_estimate_without_held_packets_follows_the_tokens():
    # Nothing held and empty buckets: the ports send at the token rate alone.
    model = PortModel(SHARE)
    for port in model.ports:
        port.tokens = 0.0
    backlog = 3 * 4000
    expected = backlog / (3 * model.refill)
    assert abs(model.time_needed(backlog) - expected) < 1e-6


# DEFAULT SHARE
def test_default_share_keeps_the_average_load_under_80_percent():
    # A bucket fills by PORT_SHARE/256 byte per byte time, so under overload a port's average
    # load is the share. The model resets to the share of the RTL's package.
    with open(RTL_PACKAGE) as handle:
        found = re.search(r"8'd([0-9]+),\s*// port_share", handle.read())
    assert found, "no port_share default in rtl/tpc_pkg.sv"
    assert Settings().port_share == int(found.group(1))
    assert Settings().port_share / 256 < 0.80
