from types import SimpleNamespace

from conftest import board  # noqa: F401  (puts the model on the path)
from tpcmodel import packets
from tpcmodel.board import SAMPLE_NS, Frame, _Run
from tpcmodel.ports import Packet
from tpcmodel.settings import Settings


def quiet_run():
    case = SimpleNamespace(dead_links=0, register_writes=[], setup_writes=[], watch_pads=[], resets=[],
                           reset_settings=Settings.short(), phy_events=[])
    return _Run(Settings.short(), case)


def held_packet(count):
    frame = SimpleNamespace(count=count, sent_packets=0, finish_time=None)
    return Packet(frame=frame, index=0, payload=bytes(1472), data_bytes=0)


# SURPLUS OF QUEUED WIRE BYTES
def test_surplus_drains_through_idle_ports_at_their_token_rate():
    run = quiet_run()
    run.other_wire = 100_000.0
    run.other_bytes = 40_000.0
    run._other_drain()
    sent = 3 * run.ports.refill * SAMPLE_NS
    assert abs(run.other_wire - (100_000.0 - sent)) < 1e-6
    # the held bytes of the other outcome go down in proportion
    assert abs(run.other_bytes - 40_000.0 * (1.0 - sent / 100_000.0)) < 1e-6


def test_surplus_holds_while_packets_wait_or_ports_are_busy():
    run = quiet_run()
    run.other_wire = 100_000.0
    run.other_bytes = 40_000.0
    run.ports.pending.append(held_packet(1))
    run._other_drain()
    assert run.other_wire == 100_000.0
    run.ports.pending.clear()
    run.ports.ports[0].queue.append(held_packet(2))
    run.ports.ports[1].up = False
    run._other_drain()
    assert abs(run.other_wire - (100_000.0 - run.ports.refill * SAMPLE_NS)) < 1e-6


def test_surplus_never_goes_below_zero():
    run = quiet_run()
    run.other_wire = 10.0
    run.other_bytes = 5.0
    run._other_drain()
    assert run.other_wire == 0.0
    assert run.other_bytes == 0.0


def test_surplus_turns_a_frame_that_fits_on_its_own():
    # An empty frame fits by far on three idle ports, but with 200,000 wire bytes of the other
    # outcome queued ahead of it, 533 us at line rate, it would miss its 500 us deadline. The
    # model sends it and lists it as may overflow.
    run = quiet_run()
    frame = Frame(count=7, start_pass=0, start_sample=0, end_pass=10)
    frame.last_sample_time = 0.0
    run.other_wire = 200_000.0
    run._release(frame)
    assert not frame.overflow
    assert frame.marginal and frame.dropped_otherwise
    assert frame.slack_ns > 400_000.0
    assert frame.packets == frame.whole


def test_frame_without_surplus_is_not_listed():
    run = quiet_run()
    frame = Frame(count=8, start_pass=0, start_sample=0, end_pass=10)
    frame.last_sample_time = 0.0
    run._release(frame)
    assert not frame.overflow and not frame.marginal and not frame.dropped_otherwise


# TX RESET WITH ENTRIES ON THE WRITE SIDE
def test_tx_reset_sends_write_side_frames_empty_with_overflow():
    # 150 empty frames wait for a port while every port is down. Each is four entries, since a
    # header-only packet has no packet entry, so the first 120 fill the TX store to its crowded
    # level of 480 entries, and the next ones wait on the write side. After
    # a tx_clk reset the write-side frames clear of the crowded level leave as empty frames
    # with the overflow flag, and the frames near the level are not compared.
    run = quiet_run()
    for port in run.ports.ports:
        port.up = False
    frames = []
    for count in range(150):
        frame = Frame(count=2000 + count, start_pass=0, start_sample=0, end_pass=1)
        frame.mask = 0x10
        frame.released = frame.handed = True
        frame.packets = packets.build_frame(frame.count, [], packets.FLAG_OVERFLOW, frame.mask,
                                            1472, 0)
        run._enqueue(frame, frame.packets)
        frames.append(frame)
    run._reset_tx()
    owed = [frame.count for frame in frames if frame.overflow]
    free = [frame.count for frame in frames if frame.free]
    assert owed == list(range(2000 + 136, 2150))
    assert free == list(range(2000, 2136))
    assert [packet.frame.count for packet in run.ports.pending] == owed
    for packet in run.ports.pending:
        assert packet.payload[10] == packets.FLAG_OVERFLOW | packets.FLAG_LAST
        assert packet.payload[11] == 0x10
